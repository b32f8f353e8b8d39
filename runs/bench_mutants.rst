..
   ==========================================================================
   bench_mutants.rst
   Testbench, mutant and coverage runs at the top
   ==========================================================================

==========================================
Run: testbench, mutants and coverage
==========================================

1 Testbench
===========

``signoff run signoff/isq_top.toml --only lock,design,bench,mutants`` was run
at commit 9f37fa0 with ENTRIES at 24. All twelve runs passed, and the storm
run gave the figures below.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 54 s
   figures: bench_ops_per_cycle=6.0019 bench_issue_latency=7 bench_window_start_ns=101.72 bench_window_end_ns=2571.3

The ``traces`` run replays the nine traces of the reference model and matched
every output bit in every cycle. The bench's own cycle predictor matched the
RTL's ``iss_*`` and ``wake_*`` over the 20,000 ops of the random run.

2 Mutants
=========

The first mutant run, at commit f0df61e, caught 21 of 30 mutants over all
modules, against a bar of 26. Most survivors were in the grandparent match
and the age matrix, whose faults only delay an issue and so passed the
bench's rules, which bound issue times from below.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 767 s
         fail all: 70 % (at least 85), 21 of 30 caught

The bench then gained a cycle predictor of wakeup, select and lane cycles, so
that every issue and broadcast is checked to the exact cycle, and runs that
fill every slice with entry positions out of age order. The run at commit
9f37fa0 caught 28 of 30 and all 20 control mutants.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 389 s
         survivor 1 (all): rtl/isq_select.sv:126: u_slice_3.u_select.pending_cancel[1] stuck at 1
         survivor 20 (all): rtl/isq_select.sv:71: u_slice_2.u_select.select_cancel stuck at 0

The two survivors are weaknesses of the bench that legal traffic cannot show.

- ``select_cancel`` stuck at 0 gives a multi-cycle broadcast ``cancel=0``.
  Only a consumer woken early could be confirmed by it, and rename disables
  early wakeup for every consumer of a multi-cycle op (Durgan-ISQ Interface
  Specification, section 4, rule 6). The cancel flag is not visible at the
  top's ports.
- ``pending_cancel[1]`` stuck at 1 gives a single-cycle broadcast that was
  moved by two lane cycles ``cancel=1``. Such a broadcast comes after the
  speculative window of every early-woken consumer has closed, so it never
  confirms anyone.

3 Coverage
==========

``signoff run signoff/isq_top.toml --only coverage`` at commit f0df61e gave
100% of lines (305 of 305) and 97.9% of branches (93 of 95). The two branches
not taken are the ``test_mode`` bypasses of the reset synchronizer and of each
slice's reset register, which no functional run selects.

4 Slice mutants
===============

The slice's own draw, in the first full sign-off run of the slice (see
``slice_signoff_1.rst``), caught 28 of 30 mutants over all modules and 18 of
20 in control logic, with four survivors.

.. code-block:: text

   survivor 1 (all): rtl/isq_slice.sv:46: rst_n stuck at 0 in 'test_mode ? rst_n : rst_n_q'
   survivor 24 (all): rtl/isq_entry.sv:130: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of g_entry[20].u_entry.early_first
   survivor 92 (control): rtl/isq_select.sv:71: u_select.select_cancel stuck at 0
   survivor 98 (control): rtl/isq_select.sv:81: 'grant_lat != 2'd0' stuck at 0, in the logic of u_select.select_cancel

The first is the ``test_mode`` bypass of the slice's reset register, which no
functional run selects. The second resets an early-window flag of an empty
entry to 1, and every write clears that flag before the entry can request.
The last two are the multi-cycle cancel flag of section 2. All four are
weaknesses of the bench that legal functional traffic does not reach.

5 Test Mode
===========

``test_mode`` is a static pin. With it at 1 and ``scan_en`` at 0 the block
must work as in function, with ``rst_n`` reaching the core through the bypass
of the reset synchronizer and of every slice's reset register (Durgan-ISQ
Interface Specification, section 8). The bench tied ``test_mode`` to 0, so no
run selected the bypass. Survivor 1 of the slice draw holds ``g_entry[0]`` of
the slice in reset whenever ``test_mode`` is 1, which no functional run can
see.

The ``core_reset`` run now ends with traffic in test mode. Once the block has
drained, the bench raises ``test_mode``, sends a chain of eight single-cycle
ops across the slices with early wakeup, then 400 random ops, waits for them
to drain and lowers ``test_mode`` again. The predictor and the scoreboard judge
every issue, broadcast and credit as in function. The case is part of an
existing run, because the bench already has the twelve runs that sign-off
allows. On the RTL the run issued 2,225 ops and compared 1,168 cycles with the
model (1,817 and 926 before).

The bench was first built against the mutated slice of the sign-off draw and
run with ``+test=core_reset +signoff_mutant=1``. It failed in the chain,
because the op written to entry 0 of ``u_slice_0`` never issued. With no
mutant selected the same build passed.

.. code-block:: text

   BENCH FAIL: cycle 1081: model: slice 0 shows iss_valid 0 iss_op 0000000000000, the model gives 1 1cfe2c106238b
   BENCH FAIL: cycle 1161: op ctl 06238b (slice 0, lat 1, dispatched in 1076) has waited 80 cycles with its sources available
   BENCH FAIL: cycle 6802: watchdog expired after 8000 ns

``make mutants THREADS=4`` was then run in a clean clone of commit be28e62
with the new bench and the Makefile of section 6, which runs both draws side
by side (the top at ``-j 4``, the slice at ``-j 2``). Both passed, and the
slice draw caught mutant 1 in ``test=core_reset``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 322 s
         note: survivor 24 (all): rtl/isq_entry.sv:130: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of g_entry[20].u_entry.early_first (Yosys's $mux, pin A, bit 1 of 2)
         note: survivor 92 (control): rtl/isq_select.sv:71: u_select.select_cancel stuck at 0
         note: survivor 98 (control): rtl/isq_select.sv:81: 'grant_lat != 2'd0' stuck at 0, in the logic of u_select.select_cancel

The top draw took 676 s and passed with the survivors of section 2. The draws
of the continuous-integration run at commit be28e62 (before) and of this run
(after) are compared in the following table.

=================== ========== ==========
Draw                Before     After
=================== ========== ==========
isq_slice, all      28 of 30   29 of 30
isq_slice, control  18 of 20   18 of 20
isq_top, all        28 of 30   28 of 30
isq_top, control    20 of 20   20 of 20
=================== ========== ==========

The other survivors stay, for the reasons given in sections 2 and 4. No test
reaches them with traffic that keeps the dispatch rules.

The coverage run of the continuous-integration run of section 6 now takes
both ``test_mode`` arms, which section 3 lists as not taken.

.. code-block:: text

   lines 100 % (at least 90), 305 of 305 covered
   branches 100 % (at least 90), 95 of 95 covered

6 Continuous Integration
========================

``make check``, which ``.ci/run`` calls with ``THREADS=7``, ran the function
checks and the slice flow side by side in two make slots. One slot ran both
mutant draws in turn, and the other ran the two benches, coverage and only
then the slice flow, whose placement repair alone takes about seven minutes.
The four-state check waited for all of it.

``make check`` now builds both netlists first and then runs two halves at
once. The flow half (``make -j 3 check-flow four-state``) keeps normal
priority, and the four-state check starts beside the slice flow. The function
half (``nice -n 10 make -j 3 check-function``) runs the mutant draws of both
levels side by side, the slice draw on half the threads, next to coverage and
the benches. The target fails when either half fails, and no check was taken
out.

Both runs below were made in a fresh clone under an empty ``HOME`` with
``env -i PATH="$PATH" HOME= bash -c 'time .ci/run'``, the first of commit
be28e62 as committed and the second with the changes of this record. Both
passed. Other jobs ran on the machine during both runs (load average 4 to 15),
so the times carry some noise. The parts are compared in the following
table, each by its start, in seconds from the start of ``.ci/run``, and its
length in seconds.

=========================== =========== =========== =========== ===========
Part                        Start,      Length,     Start,      Length,
                            before      before      after       after
=========================== =========== =========== =========== ===========
slice synthesis             333         44          1           39
mutants, isq_top            0           460         40          494
mutants, isq_slice          464         204         40          284
benches and coverage        0           328         40          222
four-state                  1231        143         40          153
slice global placement      534         143         120         175
slice placement repair      678         426         296         517
early sign-off of the slice 1152        78          874         102
whole run                   0           1374        0           976
=========================== =========== =========== =========== ===========

The run now takes 16.3 minutes, against 22.9 minutes before. Its length is
set by the slice flow, whose placement repair took 517 s against 426 s
before, since it shared the cores with the function half for most of that
time. The mutant draws of this run gave the same verdicts and survivors as
the run of section 5.

7 Cancel Flag Cases
===================

The survivors of sections 2 and 4 were left because rename in the bench
applied rule 6 of the dispatch rules to every op. That rule is rename's own
choice. The Durgan-ISQ Interface Specification states in section 4 that
grandparent tags affect only when an op issues, never whether the issue is
correct, and sections 5.4 and 5.5 define the slice for any grandparent tags.
A consumer whose early window covers a multi-cycle broadcast or a moved
single-cycle broadcast is therefore legal traffic, and the reading of
sections 2 and 4 that no legal traffic reaches these mutants was wrong. A
request of the rename model may now name an op whose ``dest`` is given as
both grandparent tags of source 0 in place of rule 6. Only the two cases
below use it.

The ``squash`` run adds a chain of H, G and P on three slices, with G waiting
on H and P on G, and a consumer C of P on a fourth slice whose grandparent
tags name G, the real outstanding parent of P. P has latency *L* of 2 to 4
and wakes early from H. All four are presented in cycle *u*. H issues in
*u+5*, G in *u+7* and P in *u+8* after one squash (section 5.5). G broadcasts
in *u+6*, so C is speculatively ready in *u+7* and *u+8* (section 5.4). P's
broadcast carries cancel=1 (section 5.2) and confirms nobody, so every early
select of C is squashed and C issues exactly *L* cycles after P (section 5.3).
The case runs with P on each of the eight slices at each latency, and its
cycles are given in the following table.

====== ================ ================== ================== ==========
*L*    Lane cycle of P  P on ``wake_tag``  Early selects of C C issues
====== ================ ================== ================== ==========
2      u+7              u+8                u+7                u+10
3      u+8              u+9                u+7, u+8           u+11
4      u+9              u+10               u+7, u+8           u+12
====== ================ ================== ================== ==========

At latencies 2 and 3 the early select in P's lane cycle is decided by the
cancel flag alone. With cancel=0 it would be confirmed, and C would issue one
cycle early. At latency 4 the window closes before P broadcasts.

The ``lanes`` run adds, on each slice *s*, the latency-4 ops A and B presented
to *s* in cycle *u*, and the single-cycle op O for *s* with its consumer C on
slice *s+3* in *u+1*. C's grandparent tags name B. A and B are selected in
*u+3* and *u+4* and own the lane cycles *u+6* and *u+7*. O is selected in
*u+5*, wants *u+6* and takes *u+8*, so its broadcast moves by two cycles
(section 5.3). B broadcasts in *u+7*, which makes C speculatively ready in
*u+8* and *u+9*. C is selected in *u+8*, and O's moved broadcast keeps
cancel=0 and confirms it. The expected cycles are listed below.

=============== ========== ===================
Op              Issues     On ``wake_tag``
=============== ========== ===================
A               u+5        u+7
B               u+6        u+8
O               u+7        u+9
C               u+10       --
=============== ========== ===================

A moved broadcast with cancel=1 would squash C, which would then issue in
*u+11*. The cycle predictor models both flags from the latency and agreed
with the RTL in every cycle of both runs.

``make bench`` at commit d98715e passed at both levels, the top first.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 49 s
   PASS  bench        15 of 15 items passed, 48 s

The two runs changed as shown in the following table. The earlier figures
come from the bench of the previous commit, built outside sign-off with a
behavioural model of the kit's clock gate. All twelve runs took 5.4 s of RTL
simulation at the top and 6.3 s at the slice, against the 40 s allowed.

=========== ============ ============ ================ ================
Run         Ops, before  Ops, after   Cycles compared, Cycles compared,
                                      before           after
=========== ============ ============ ================ ================
squash      7            103          76               868
lanes       79           111          490              842
=========== ============ ============ ================ ================

Both draws were then run at the same commit, one at a time with ``-j 3``.
The slice draw took 122 s and the top draw 593 s, and both passed with no
survivor.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 593 s
         note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Each of the four former survivors now fails the run named below, on the
directed expectation of the new case. Slice mutants 92 and 98 fail in the same
cycle.

.. code-block:: text

   slice 92 (test=squash): BENCH FAIL: cycle 100: early consumer of latency-2 parent P on slice 0 issued in cycle 77, expected 78
   slice 98 (test=squash): BENCH FAIL: cycle 100: early consumer of latency-2 parent P on slice 0 issued in cycle 77, expected 78
   top 20 (test=squash):   BENCH FAIL: cycle 298: early consumer of latency-2 parent P on slice 2 issued in cycle 275, expected 276
   top 1 (test=lanes):     BENCH FAIL: cycle 482: early consumer of single-cycle op O on slice 3 issued in cycle 449, expected 448

The predictor reports the same cycles, and in the ``squash`` run the
scoreboard's dependency check also fails on C.
The draws before (section 5) and after are compared in the following table.

=================== ========== ==========
Draw                Before     After
=================== ========== ==========
isq_slice, all      29 of 30   30 of 30
isq_slice, control  18 of 20   20 of 20
isq_top, all        28 of 30   30 of 30
isq_top, control    20 of 20   20 of 20
=================== ========== ==========

Slice mutant 24, the reset value of ``early_first``, was not caught but proved
equivalent in this run and replaced, where the proof had stopped undecided
before. The bench was not changed for it. The top draw proved mutants 2, 3
and 30 equivalent and set mutant 8 aside under the clock gates' test-pin
rule. Coverage and the gate-level runs were not repeated with the new cases,
and random traffic still follows rule 6 throughout.
