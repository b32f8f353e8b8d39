..
   ==========================================================================
   rtl_repairs.rst
   In-flight grandparents and the counter run level
   ==========================================================================

==========================================================
Run: in-flight grandparents and the counter run level
==========================================================

1 Grandparents Seen in Flight
=============================

A chain of single-cycle ops sent one per cycle (A to F, each reading the one
before, grandparent fields set by rule 6) issued C two cycles after B. A was
selected in u+3 and broadcast in u+4, while C, presented in u+2, was at the
write port. The entry cleared its seen bits when written and set them only
from matches while valid, and the in-flight stages matched parent tags alone,
so C never saw its grandparent and woke through the parent match on B's
broadcast. The same loss happens for a grandparent on the bus in any cycle
from u-1 to u+2 of the consumer's presentation.

The ``chain`` run now sends six-link chains one link per cycle, over six
slices and within one slice, with early wakeup on and off, and the predictor
and the reference model match grandparent tags in flight. On the RTL of
870f105 the run fails where the fault is, the third link a cycle late:

.. code-block:: text

   BENCH FAIL: cycle 128: model: slice 2 shows iss_valid 0 iss_op 0000000000000, the model gives 1 191f2fec20787
   BENCH FAIL: cycle 129: model: slice 3 shows iss_valid 0 iss_op 0000000000000, the model gives 1 1b8fe156c383e
   BENCH FAIL: cycle 130: model: slice 4 shows iss_valid 0 iss_op 0000000000000, the model gives 1 1aa15208ff0b9

The ``random``, ``core_reset``, ``fabric_reset`` and ``traces`` runs fail on
that RTL too, since their traffic has grandparents broadcast in flight. Of
the model's traces only ``mid_reset`` changed (13 cycles, in which six ops
issue a cycle earlier and five behind them later).

The repair went through three forms of the RTL, each with the same behaviour
in the bench. The layout decided between them.

============ ========================================== ============= ========== ===========================
Commit       Where the grandparents are matched         Slice synth.  Top synth. Layout
============ ========================================== ============= ========== ===========================
8448e61      slice: lanes of u-1 to u+2, three copies   3,851 um2     --         stopped at placement
e188914      dispatch: u-1, u; slice: u+1, live u+2     3,605 um2     21,705     slice round at -56.1 ps
d4de672      dispatch: u-1, u; slice: u+1, u+2 from     3,695 um2     21,705     clean build J
             registers, taken in the entry's first
             valid cycle
============ ========================================== ============= ========== ===========================

The first form added 256 comparators and 216 flops to each slice (28,436
cells against 24,448), which would have put the routed slice near 58% of the
frozen outline net of its keep-out, outside the floorplan check's 0.52
within 0.04. In the second, the dispatch register matches the lanes of u-1
and u, which it already holds for the parent match, and applies rule 6 again
with them, so the write-port op carries the result in its grandparent fields
and the slice ports stay as they are. Its slice reached the repair round at
-56.1 ps at SS (TNS -4.8 ns), against -7.4 ps at the same point of clean
build G, on this path:

.. code-block:: text

   650.0  898.4 v input external delay (bc_in_tag[31])
    48.2  972.2 v bcast_branch_bc_in_tag_31_0_0/Y (BUFx12f_ASAP7_75t_SL)
    26.1 1059.5 v _31687_/Y (AO22x2_ASAP7_75t_SL)        write-port compare
    52.6 1112.0 v _31689_/Y (OR5x1_ASAP7_75t_SL)
    26.9 1226.7 ^ _31711_/Y (NAND3x2_ASAP7_75t_SL)       window of the written source
    45.1 1297.8 ^ _31720_/Y (AND3x4_ASAP7_75t_SL)        to all 24 entries
    19.7 1383.2 ^ _38156_/Y (OA21x2_ASAP7_75t_SL)
                -56.1   slack (VIOLATED) at g_entry[21].u_entry.early_first[0]

The live compare also loaded every bus tag bit, and the slice's older bus
paths lost 20 to 30 ps (``ready`` -35.7, ``seen_a`` -27.3, ``confirm_ok``
-26.7 ps). In the third form the slice matches the lanes of u+1 in the write
cycle and those of u+2 in the entry's first valid cycle, both from its
registered copy of the bus, with the write-port grandparent tags registered
too, and no grandparent compare hangs on ``bc_in``. The round's flavour swap
also met an input anchor on that path for the first time and stopped on its
dont_touch (ODB-0368); it now leaves dont_touch cells alone.

2 Counter Run Level
===================

COUNT_EN and COUNT_CLEAR crossed to ``clk`` in two synchronizers and were
combined again in ``isq_counters``, which cleared on the one and otherwise
added on the other. A first stage that resolves a metastable sample a cycle
late can show COUNT_CLEAR at 0 with COUNT_EN still 1 after ``CTRL`` goes
from 0x7 to 0x1, or after a fabric reset returns it to 0x1, and the counters
then count one or two cycles. ``isq_csr`` now registers a run level
(COUNT_EN and not COUNT_CLEAR) on ``hclk``, ``u_count_run_sync`` carries it
in place of ``u_count_en_sync``, and the counters add only on it.

A zero-delay simulation moves both bits at one edge, and the sign-off bench
may not reach inside the design, so ``make crossing-bench`` runs a bench of
its own (``tb/isq_crossing_tb.sv``) at the rated periods that holds the
first stage of the synchronizer that lets the counters add one ``clk`` edge
behind its input. On the RTL of 870f105, with that synchronizer named
``u_count_en_sync`` (``make crossing-bench CROSSING_SYNC=dut.u_count_en_sync``),
it fails:

.. code-block:: text

   CROSSING FAIL: 264.682 ns: CYCLES reads 1 after CTRL went from 7 to 1, expected 0
   CROSSING FAIL: 362.182 ns: IDLE_CYCLES reads 1 after CTRL went from 7 to 1, expected 0
   CROSSING FAIL: 492.182 ns: CYCLES reads 1 after a fabric reset with CTRL at 7, expected 0
   CROSSING FAIL: 592.182 ns: IDLE_CYCLES reads 1 after a fabric reset with CTRL at 7, expected 0

On the repaired RTL it passes, with every counter at zero in both cases and
CYCLES at 44 after a window with ``CTRL`` at 0x3. The ``counters`` run of the
sign-off bench has the same two sequences without the delay, which pass on
both RTLs.

The other crossings were read for the same fault, a group of bits that
crosses in separate synchronizers and is combined again on the other side.
EARLY_EN and the core reset state are single levels read alone. The counter
index and the holding register are held stable from before their qualifying
level rises until after it is seen, and the request and acknowledge are
single levels of one handshake. None of them is combined with another
crossing bit.

3 Mutant Draws
==============

The draw follows each expression's text, so the repaired RTL drew new
mutants. With the bench of 1418a9d (the chain and counter cases above) the
top draw on d4de672 caught 21 of 30, below the bar of 26: the survivors were
grandparent matches in deep entries (entries 8 and 14 of slices 1, 3 and
4), the write-port seen and window bits of entries written from a given
port, the dispatch register's compare of the lanes of cycle u-1 for one
lane and source, and the slice's compares of the lanes of cycles u+1 and
u+2 for given lanes. None of them is equivalent: each loses a sighting that
changes an issue cycle in the right traffic. The chain run now plans its
ops cycle by cycle and sweeps those comparisons by lane, port, source,
field, sighting cycle and broadcasting slice, with slices filled so that the
consumer lands in deep entries (a996c91).

============================ ============== ==============
Draw on d4de672              Bench 1418a9d  Bench a996c91
============================ ============== ==============
top, all                     21 of 30       29 of 30
top, control                 19 of 20       20 of 20
slice, all                   28 of 30       30 of 30
slice, control               20 of 20       20 of 20
============================ ============== ==============

The one survivor left holds bit 1 of ``write_seen_b`` of entry 1 of slice 3
at 0 on a write, so the second grandparent field of source 1 seen in cycle
u+1 is lost for an op written into that entry. It is listed in the README
and has no test yet.
