..
   ==========================================================================
   clean_rebuild_pass.rst
   Fifth pass: the top on the signed-off slice, and a build from empty
   ==========================================================================

=====================================================================
Run: top route 6 and top sign-off 6, and clean builds A and B
=====================================================================

1 What was run
==============

Four things ran side by side in this pass.

- **Slice repair round 10, rebuilt.** ``make slice-final`` at commit 7814686
  in the working build folder ran the whole repair round again (extraction,
  round, touch-up, views and final reports), since the round's script had
  changed. Its ``5_4_eco.odb`` and ``final.def`` are byte-identical to those
  of round 10 (md5 5d16dce8 and 37495ea3), and its three Liberty views equal
  the earlier ones. The round-10 database is therefore what commit 7814686
  writes from round 10's routed slice.
- **Top route 6** ran the top from its clock tree to GDS on those views
  (commit 7814686 for the top's scripts), and **top sign-off 6** is
  ``signoff run signoff/isq_top.toml -j 6`` on it (its own ``--out``, no
  ``--record``).
- **Clean build A** is ``make signoff`` in a fresh clone of 7814686 with an
  empty build folder. Its slice left round 10 at the clock tree (section 2),
  its repair round stopped on a pin without access, and it was continued at
  73ecbd9 and 7a867e0 (section 3). Its top stopped in detailed placement
  (section 6).
- **Clean build B** continues clean build A's folder at commits 855a3ea and
  a381fdd, which change the slice's repair round and the top's legalization
  (sections 3 to 6).

2 The slice does not repeat from an empty folder
=================================================

Clean build A's slice is identical to the working build's up to placement:
the DEF of ``3_4_place_repair.odb`` is the same (the databases differ in
bytes that the DEF does not show). Its clock tree is not: two of its buffers
have the other orientation.

.. code-block:: text

   working build (round 10):  clkbuf_regs_0_clk  ... PLACED ( 36018 54810 ) FS
                              delaybuf_7_clk     ... PLACED ( 36396 44010 ) S
   clean build A:             clkbuf_regs_0_clk  ... PLACED ( 36018 54810 ) S
                              delaybuf_7_clk     ... PLACED ( 36396 44010 ) FS

The clock tree stage was run a third time, by hand, on the working build's
own ``placed.odb`` (the file that round 10's tree was built from, unchanged
since) with the same script, settings and 8 threads. It gave clean build A's
orientations. The stage's inputs, its script and the thread count were the
same for all three runs, so the tree stage (or the detailed placement and
mirroring inside it) does not repeat exactly from run to run. Every later
stage differs from there on. The cause inside the tools was not found.

Round 10's result therefore cannot be rebuilt from the committed files, and
slice sign-off 5 stands for a database that only the working build holds.
The release has to be made from one clean build, whose slice must close on
its own.

3 The slice's repair round on clean build A
============================================

The round's detailed routing stopped on its first attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin entry_ctl\[277\]$_DFF_P_/SI does not have access point

Its retry looked only for the router's warning form of this message
(DRT-0073), so the stage failed. Commit 73ecbd9 parses both forms. On the
next run, attempt 1 stopped on the same cell, its wires and its neighbours'
(17 more) were removed, and attempt 2 routed clean.

The round then ended at -9.7 ps at SS (TNS -108.7 ps, functional SDC, final
report), where round 10 had +2.9 ps. The round's own session read -5.5 ps at
its end. The 4.2 ps between the two is the reference arrival of the port
budgets. The SDC measures them from the clock pin of mean arrival, which
``at_mean_arrival`` picks when the SDC is read. The round read the SDC before
the SPEF, so the pin was picked on placement estimates. A session of each
kind on clean build A's final database, with the SPEF of its final report:

.. code-block:: text

   SDC read before the SPEF:  worst  -5.5 ps  g_entry[7].u_entry.ready[1]
   SDC read after the SPEF:   worst  -9.7 ps  g_entry[7].u_entry.ready[1]
   final report (one corner): worst  -9.7 ps

The fourth pass had put this offset (3.8 ps there) down to the two corners
loaded in the round's session. That was wrong: with the SPEF read first, the
two-corner session gives the final report's figure.

Commit 855a3ea reads the SDC after the extracted wires in the round and in
its touch-up. The touch-up's leaf step had stopped at its first undone swap
(three of four kept on clean build A); it now skips a leaf once tried and
goes on to the next path, with up to 24 tries. Commit a381fdd moves the
round's settings into ``flow/slice/eco_settings.tcl``, read by the round
alone: with them in ``settings.tcl``, which every slice stage reads, the new
try count had started the slice again from its floorplan (stopped after
three stages, whose databases came out identical).

Clean build B ran the round with these changes. Its result is in section 7.
In its folder, the signature of ``settings.tcl`` was set by hand to
a381fdd's checksum, dated before the folder's first stage: the stages before
the round had been built from 7814686's ``settings.tcl``, which differs from
a381fdd's only in the round's section, now in ``eco_settings.tcl``, and no
stage before the round reads a variable of that section. The three stages
that had started again (floorplan, pins, taps) wrote databases whose
checksums equal the earlier ones. Clean build B's folder is therefore not a
build of one commit from empty; its top was begun at a381fdd and started
again at 2d23724 before its clock tree had written anything.

4 The top on the signed-off slice (top route 6, top sign-off 6)
================================================================

Top route 6 routed with no violation, and its repair round read (flow SDC,
its own session):

.. code-block:: text

   eco before     setup  -199.4 ps  tns  -1341.6 ps  hold    2.0 ps  slew misses 119
   eco rebuilt    setup   -27.0 ps  tns    -76.3 ps  hold   -6.3 ps  slew misses 99
   eco repaired   setup   -28.5 ps  tns   -127.0 ps  hold   10.1 ps  slew misses 0

The setup misses left are scan inputs into the slices' scan pins, which the
flow SDC times at the functional period and the functional SDC holds false.

Top sign-off 6 gave SIGNOFF FAIL with 24 checks passing. Its figures:

=============================== ==========================================================
Item                            Top sign-off 6
=============================== ==========================================================
setup, func, SS                 +7.0 ps (``scan_in[64]`` to ``lane_op[486]`` SI)
output setup, func, SS          +9.7 ps (``iss_op[215]``)
hold, worst corner              +5.3 ps
clock-pin slew, TT              48.6 ps (at most 60)
port skew, clk, SS              21.4 ps (at most 58.8)
static drop at 18.51 mW         VDD 0.93%, VSS 1.02% (at most 1.4%)
DRC, LVS, routing, placement    pass
slew, func and shift, SS        1 pin: 336.7 ps at ``_14522_/Y`` (at most 320)
=============================== ==========================================================

Its failures:

- **slew**: ``_14522_`` is an INVx1 that drives ``u_steer_7.op_q[85]`` over
  104 um to ``u_slice_7/wr_op[85]``. The repair round routed this net again
  (a cell on it changed), and its extracted capacitance went from 19.0 fF
  before the round to 24.9 fF after it. The round had judged it on its old
  wire.
- **sdc**: the functional mode gave ``scan_out`` an output delay of 0, and
  sign-off holds every output to a budget above 0.
- **pending rows**: eight rows in ``signoff/pending`` had nothing failing
  under them (setup, output setup, clock-pin slew, and slew at TT and FF).
- **levels**: the slice's GDS had been streamed again by the rebuild, so
  no slice run had judged that file.
- **record**: the figures differ from ``runs/signoff.csv``, which holds the
  first outline's (no ``--record`` run).

Fixes, committed for the next build:

- An electrical touch-up after the repair round (``5_4_electrical.odb``,
  ``ELECTRICAL_ONLY`` in ``flow/top/eco.tcl``): the round's routed database
  is extracted in a session of its own, slew and capacitance are repaired on
  that SPEF, and only the nets that changed are routed again. Run by hand on
  top route 6's round: see section 7.
- ``scan_out`` in the functional mode keeps the share of the period that the
  tester's strobe takes in the shift mode, 600 ps of 10 ns: 71 ps of
  ``clk`` and 150 ps of ``hclk`` (``doc/constraints.rst``). On top route 6
  the scan outputs had 356.3 ps of slack at SS with no output delay.
- The stale pending rows are removed; the slew rows name the one pin left.
- The top's repair round reads its SDC after the SPEF, as the slice's does.

5 Flat timing on top sign-off 6
===============================

``make -j4 flat-timing`` on the netlists and SPEF of top sign-off 6 and
slice sign-off 5 (the round-10 slice, which the top's views came from):

.. code-block:: text

   flat_timing: SS    func  setup worst     -15.9 ps  TNS  -131.1 ps  failing endpoints 37
   flat_timing: worst broadcast -9.0 ps from u_slice_0 to u_slice_7
   flat_timing: FF    func  hold  worst      -3.1 ps  TNS    -5.4 ps  failing endpoints 2
   flat_timing: FF    shift hold  worst      -3.1 ps  TNS    -5.4 ps  failing endpoints 2
   flat_timing: SS    shift setup worst     549.5 ps  TNS     0.0 ps  failing endpoints 0

The worst setup path runs from ``u_slice_0``'s select register through the
spine into ``u_slice_7``'s broadcast tree, with a launch clock of 417.4 ps
against a capture clock of 365.3 ps. The top on the slice views reads the
same crossing with setup met (+7.0 ps). The worst hold path runs from
``u_slice_7``'s select control into the issue register ``op_q[343]`` at the
east end. Why flat timing and the views differ by up to 23 ps was not
analysed in this pass.

6 The top's legalization on clean build A
==========================================

Clean build A's top placement stopped in legalization:

.. code-block:: text

   [INFO DPL-0035]  wire9191
   [ERROR DPL-0036] Detailed placement failed.

Repair had put the long-wire buffer ``wire9191`` at (191.6, 218.7) um,
inside ``u_slice_2``, 25 um from the nearest channel, beyond the legalizer's
default reach of 500 sites and 100 rows (27 um). Commit 41e3d55 gives every
top legalization a reach of 45 um across and 125 um up (``legalize`` in
``flow/top/common.tcl``); on the same database the buffer went 27 um west
into the channel and legalization passed. The reach is given in microns: the
first attempt gave ``{1000 450}``, which the legalizer read as microns
(18,518 sites).

7 Results
=========

Clean build B's slice, repair round at a381fdd, functional SDC, final
reports (one corner a session):

=============================== ============ ============ ============
Figure                          Round 10     Clean A      Clean B
=============================== ============ ============ ============
setup, SS                       +2.9 ps      -9.7 ps      -8.8 ps
setup TNS, SS                   0            -108.7 ps    -60.0 ps
hold, FF                        +6.6 ps      +8.1 ps      +6.9 ps
clock-pin slew, TT              40.4 ps      56.6 ps      55.6 ps
=============================== ============ ============ ============

Clean build B's round now read its own paths as sign-off does. Before the
touch-up it read -14.3 ps (TNS -182.9 ps); the flavour passes swapped 114
cells and left the worst path where it was, all SLVT; the leaf step kept
three leaves (-14.3 to -10.9 ps in its session) and undid fourteen, whose
swaps did not move the worst path, before no path within 5 ps had a leaf
left. The final report then read -8.8 ps: once the leaves are slower, the
SDC picks another clock pin of mean arrival when it is read again.

The repair round does not close this slice. Its worst paths are the
broadcast paths into the entries' ready and early flops, all SLVT. On clean
build A's worst path the input budget counts from a clock arrival of
245.2 ps (the reference pin, late) and the capture register's clock arrives
at 215.5 ps (early): the 5% derates on a clock of about 240 ps insertion
take some 24 ps of the broadcast budget before any logic. A session on
clean build B's final database (SS, its own SPEF, functional SDC; late
arrivals at the register clock pins) read:

.. code-block:: text

   mean_clock_arrival clk                225.8 ps
   entry ready and early flops, 144      mean 251.0 ps  (235.6 to 270.1)
   other entry registers, 960            mean 244.4 ps
   other registers, 1,556                mean 243.9 ps
   entry clock gates' CLK pins, 24       mean 116.0 ps

The slice's clock insertion delay is therefore one lever: with 5% late
and 5% early, every 10 ps taken off it gives about 1 ps of broadcast budget
back. The entries' ready and early flops already sit later than the other
registers, which helps them. The broadcast tree's root wire (73 ps on clean build A's worst path) is the
other part of that path. The next step is there, not more of this round.

The electrical touch-up was run by hand on top route 6's repaired database
(commit 7e51cc9's ``flow/top/eco.tcl`` with ``ELECTRICAL_ONLY``, in a folder
of its own). Its session read:

.. code-block:: text

   electrical_before   setup   -48.6 ps  tns   -439.3 ps  hold    5.3 ps  slew misses 1  cap misses 0
   electrical_repaired setup   -48.6 ps  tns   -439.3 ps  hold    5.3 ps  slew misses 0  cap misses 0
   eco: 34 cells added, 58 nets changed, 24 wires removed

(flow SDC; the setup figure is the scan inputs into the slices' scan pins,
as in the round). Detailed routing of the changed nets ended with no
violation and no antenna violation. Its first run stopped with a
segmentation fault in ``global_route -end_incremental``, since incremental
global routing is started in the round's path rebuild, which the touch-up
skips; the touch-up now starts it itself.

Its result was extracted in a session of its own and timed with the
functional SDC, SS, TT and FF loaded (a session written for this check, not
kept):

.. code-block:: text

   slew misses 0
   lane_op[486]$_DFF_P_/SI  (SS)    7.57 (MET)
   iss_op[215] (output)     (SS)    8.79 (MET)
   u_steer_4.op_q[117]$_DFF_P_/SI   5.31 (MET, hold)

against 336.7 ps at ``_14522_/Y``, +7.0 ps and +9.7 ps in top sign-off 6.
Sign-off has not run on it, and no build has yet run the touch-up as a make
stage.

Clean build B's top, begun again at 2d23724, reached global route at
this pass's stop: with the flow SDC, setup -60.8 ps at SS (the scan inputs
into the slices' scan pins, timed at the functional period) and hold
+10.1 ps at FF after its repair, with the same 20 extra iterations of the
global router as top route 6. Its detailed routing was stopped with the
pass.
