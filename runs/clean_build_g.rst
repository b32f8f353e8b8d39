..
   ==========================================================================
   clean_build_g.rst
   Ninth pass: clean build G on the derated slice views
   ==========================================================================

=====================================================================
Run: clean build G, slice sign-off 12, top sign-offs 11 to 14
=====================================================================

1 What was run
==============

- **Clean build G** is ``make -j2 signoff`` in a fresh clone of 6ceb5d1
  with an empty build folder, under ``env -i`` with ``PATH``, ``HOME`` (a
  folder of its own), ``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT``. It
  is the first clean build with the slice's mirroring stage (a7adc80), its
  input anchors (4ee570f, dde54dd) and the derated slice views (994daba,
  491dd2b).
- It was stopped during the slice's detailed routing and begun again at
  6a9eb94 (the top's global routing keeps its repaired route,
  ``runs/top_global_route_keep.rst``), before any top stage after
  synthesis had run. Every finished stage kept its result by checksum.
- The top's repair round stopped it (section 4). It was begun again at
  81dd23f, at 2518edf (section 5) and at 6983cc4 (section 6), each time
  from the round, and at 2c91e80 (section 7) from the touch-up's result.
- **Slice sign-off 12** is the slice's ``signoff`` step of these makes
  (``signoff run signoff/isq_slice.toml -j 6 --out
  build/signoff/isq_slice``, no ``--record``); the make runs the step every
  time, and each run read the same. **Top sign-off 11** is the top's step
  of the make begun at 81dd23f, which was stopped once its electrical check
  had failed; **top sign-off 12** that of the make begun at 2518edf, and
  **top sign-off 13** that of the make begun at 6983cc4, stopped once its
  slack check had failed, and **top sign-off 14** that of the make begun at
  2c91e80.

2 The slice
===========

The slice's repair round and touch-up gave, tool lines::

    eco before     setup    -7.4 ps  tns    -10.6 ps  hold    6.4 ps  slew misses 37  cap misses 0
    eco flavours   setup    -0.1 ps  tns     -0.1 ps  hold    6.4 ps  slew misses 37  cap misses 0
    eco routed     setup     1.0 ps  tns      0.0 ps  hold   11.7 ps  slew misses 0  cap misses 0
    eco leaf 1: clkbuf_leaf_31_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, setup 1.0 to 1.0 ps, hold 8.8 to 7.9 ps, kept
    eco leaf 2: clkbuf_leaf_7_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, setup 1.0 to 5.8 ps, hold 7.9 to 7.1 ps, kept
    eco final      setup     5.8 ps  tns      0.0 ps  hold    7.1 ps  slew misses 0  cap misses 0

These differ from clean build F's (+8.1 and +11.3 ps), since the anchors
and the mirroring stage change the placement and the tree. Slice sign-off
12 reads::

    SIGNOFF PASS isq_slice: 27 passed; not applicable: lock, frozen,
    macros, antenna, rebuilt, levels, faults

with setup +5.833 ps at SS, hold +7.078 ps at FF, 12.35 mW, cell area
4,342 um2 and 249,380 um of wire (its ``figures:`` line). Its record item
passed (19 of 19) against slice sign-off 11's figures.

3 The top's global routing
==========================

The stage kept its incremental route (``route_global: no overflow after the
repair, incremental route kept``). Its repair inserted 66 buffers on 63
slew misses and closed setup from its start to +10.050 ps, and hold repair
inserted 78 buffers. Its reports, with the slice scan inputs set aside:

=============================================== ===========================
Report                                          Clean build G
=============================================== ===========================
SS setup before the repair                      -41.8 ps
SS setup after, route kept                      +4.5 ps
FF hold after                                   -1.3 ps
Slew misses at SS (flow SDC)                    13, worst
                                                ``u_slice_3/bc_in_tag[3]``
                                                at 150.0 ps (limit 50)
=============================================== ===========================

In clean build F the same stage, routing again from scratch, read -54.1 ps
with 28 slew misses. Detailed routing then ended with no violation.

4 The top's repair round, first attempt
=======================================

The round gave, tool lines::

    eco_before         setup   -45.7 ps  tns   -214.1 ps  hold   -2.2 ps  slew misses 85  cap misses 0
    eco: 167 detour buffers removed; 72 scan outputs and 72 scan inputs rebuilt
    eco_flavours       setup    14.6 ps  tns      0.0 ps  hold   -2.2 ps  slew misses 3  cap misses 0
    eco_repaired       setup    14.6 ps  tns      0.0 ps  hold   10.0 ps  slew misses 3  cap misses 0
    eco: 560 cells added, 1048 nets changed, 321 wires removed

Its detailed routing, which kept every untouched wire, stopped in its second
optimisation iteration::

    [ERROR DRT-1231] Pin u_steer_2.op_q\[147\]$_DFF_P_/SI does not have access point

The round now removes every signal wire after its incremental global route
and routes the whole top again from the guides, which every routed net of
the routed top keeps in the database (25,410 of 25,509 signal nets; the
others have no wire either). That is 81dd23f.

5 The second attempt and top sign-off 11
========================================

The round repeated its figures to the line, removed 24,443 signal wires and
routed with no violation in 19 min 34 s. The touch-up gave::

    electrical_before  setup     3.6 ps  tns      0.0 ps  hold    5.7 ps  slew misses 5  cap misses 0
    electrical: no larger cell for wire17992 (BUFx16f_ASAP7_75t_R) at wire3838/A
    electrical: no larger cell for wire17994 (BUFx16f_ASAP7_75t_R) at wire3892/A
    eco flavour pass 1: 4 endpoints under 10.0 ps, 22 cells to LVT, setup 10.5 ps
    electrical_repaired setup    10.5 ps  tns      0.0 ps  hold    5.7 ps  slew misses 2  cap misses 0

Flat timing run by hand on the round's routed top (its ``5_3_eco.spef``)
and on the touch-up's (extracted by ``flow/top/eco.tcl``), with slice
sign-off 12's netlist and SPEF, both in the functional mode:

=============================================== =========== ===========
Flat timing                                     Round       Touch-up
=============================================== =========== ===========
SS setup                                        -2.3 ps     +1.6 ps
SS failing endpoints                            2           0
FF hold                                         +5.7 ps     +5.5 ps
=============================================== =========== ===========

The round's two misses were the top outputs ``iss_op[198]`` and
``iss_op[206]`` from ``u_issue_out``, whose budget is taken at the clock's
mean arrival: 430.3 ps at a slice flop in flat timing, against 437.2 ps at
a top flop on the views. The touch-up's flavour pass took them to LVT.

Top sign-off 11 failed on its electrical check only, up to the point where
it was stopped (DRC, mutants and the record had not run; every other check
had passed, slack 30 of 30)::

    fail slew/func/SS: 3 pins over; worst wire3838/A 0.4446 ns (at most 0.32), wire3892/A 0.3863 ns (at most 0.32)

and the same two pins at TT and FF, in both modes. The summary names two
of the three pins at SS. The touch-up's database, extracted by
``flow/top/eco.tcl`` for the flat timing above and read at SS with the flow
SDC, gives the third: ``wire3807/A`` at 321.07 ps (at most 320), besides
``wire3838/A`` at 444.60 ps and ``wire3892/A`` at 386.26 ps; no slice pin
was over its 50 ps, and three (``u_slice_0/wr_op[124]``,
``u_slice_1/wr_op[130]``, ``u_slice_2/wr_op[129]``) were within 5 ps of it.
Read on the touch-up's
database: the port ``scan_in[3]`` stands at (242.640, 289.740) um, the
mouth of the east channel of the north row. The first cell on its net,
``wire3838``, a long-wire buffer of an earlier repair, stood at
(163.350, 205.740) um in the centre channel. The round's scan-path rebuild
took the first cell on a scan input's net to be its port buffer and left
it, rebuilt the path from it up the east channel, and its repair then put
``wire17992`` beside the port: that net (``net17991``, guides over x 163.0
to 244.5 um and y 165.9 to 259.9 um) runs down the east channel, along the
spine and up the centre channel, about 200 um, too long for a BUFx16f.
``scan_in[1]`` and ``wire3892`` are the same, and ``wire3807``, in the
centre channel and driving the rebuilt path of another scan input, is of the
same kind. Commit 2518edf removes a
long-wire buffer that stands first on a scan input's net like any other
detour buffer and rebuilds the path from the port.

6 The third attempt and top sign-off 12
=======================================

The round begun at 2518edf::

    eco: 231 detour buffers removed; 72 scan outputs and 72 scan inputs rebuilt, 64 of the inputs from the port

so 64 of the 72 rebuilt scan inputs had a long-wire buffer first on their
port's net. The round's other lines::

    eco_rebuilt        setup   -45.7 ps  tns   -213.2 ps  hold   -2.2 ps  slew misses 62  cap misses 0
    eco_flavours       setup    14.6 ps  tns      0.0 ps  hold   -2.2 ps  slew misses 3  cap misses 0
    eco_repaired       setup    14.6 ps  tns      0.0 ps  hold   10.0 ps  slew misses 3  cap misses 0
    eco: 490 cells added, 1036 nets changed, 315 wires removed
    eco: 24385 signal wires removed for detailed routing

Detailed routing ended with no violation in 18 min 11 s. Flat timing by hand
on this routed round (as in section 5) read SS setup -3.7 ps on one
endpoint, ``iss_op[198]`` again (clock mean arrival 431.2 ps at a slice
flop), and FF hold +7.4 ps. The touch-up gave::

    electrical_before  setup     0.9 ps  tns      0.0 ps  hold    7.4 ps  slew misses 5  cap misses 0
    electrical: _17499_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L for the slew at u_slice_2/wr_op[125]
    eco flavour pass 1: 8 endpoints under 10.0 ps, 38 cells to LVT, setup 11.0 ps
    electrical_repaired setup    11.0 ps  tns      0.0 ps  hold    7.4 ps  slew misses 0  cap misses 0
    eco: 19 cells added, 40 nets changed, 21 wires removed

Detailed routing of the touch-up ended with no violation. Top sign-off 12
read::

    SIGNOFF FAIL isq_top (not signed off): 28 passed; failed: structure; not applicable: lock, frozen, antenna, rebuilt, faults
    fail unread_input: 64 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[10], ...
    fail undriven: 64 undriven nets and pins not listed under [[allow]] what = "undriven": eco_scan_in_0_c17583.A, ...

and ``make shift-sim`` failed the same way (``shift_sim: 10 of 74 chains
shift end to end``). 2518edf removed the long-wire buffer and inserted the
rebuilt path's first buffer on the port's own net; the new buffers' inputs
were left on a net of their own, with no driver. Every other check of top
sign-off 12 passed, electrical among them (13 of 13) and the record (19 of
19): setup +12.0 ps at SS and hold +7.7 ps at FF on the slice views,
117.82 mW, drop 0.80% (5.57 mV), clock slew 40.0 ps, DRC and LVS. Flat
timing on the same build (stopped once its four sessions had printed their
verdicts) read SS func setup +6.1 ps, FF func hold +7.7 ps, SS shift setup
+578.4 ps and FF shift hold +7.7 ps, each with no failing endpoint, and
the combined drop passed (1.377% VDD at ``u_slice_0``, 1.100% VSS at
``u_slice_2``). With the scan inputs cut, these figures stand for that
database only.

Commit 6983cc4 moves such a buffer beside its port instead, where it serves
as the port buffer of the rebuilt path. The round's first stage, run by hand
on this build's routed top with a copy of ``flow/top/eco.tcl`` that stops
after the scan paths and counts, found every scan input read and every input
pin driven: ``eco: 64 long-wire buffers first on a scan input moved beside
their port``, ``scan_in[1]`` and ``scan_in[3]`` driven by ``wire3892`` and
``wire3838`` at y 286.6 um, 3 um inside the die from their ports.

7 The fourth attempt
====================

``make -j2 signoff`` begun again at 6983cc4, from the round. The round::

    eco_flavours       setup    14.6 ps  tns      0.0 ps  hold   -2.2 ps  slew misses 8  cap misses 0
    eco_repaired       setup    14.6 ps  tns      0.0 ps  hold   10.0 ps  slew misses 8  cap misses 0
    eco: 554 cells added, 1100 nets changed, 379 wires removed

Five of the eight slew misses are the inputs of moved port buffers
(``wire3838/A`` 437.1 ps, ``wire3784/A``, ``wire3875/A``, ``wire3892/A``,
``wire3807/A``). Their nets are the port nets, which keep their names, so
the round reads them with the extracted wire of the routed top, from before
the move, as the round's comment on renamed nets describes for nets whose
pins change. This is a weakness of the round: its repair sees those nets as
long, and it added 64 cells more than the third attempt, which matches the
64 moved buffers; where those cells stand was not read. The touch-up reads
the round's own extraction.

The touch-up gave::

    electrical_before  setup     1.1 ps  tns      0.0 ps  hold    7.4 ps  slew misses 2  cap misses 0
    eco flavour pass 1: 5 endpoints under 10.0 ps, 27 cells to LVT, setup 10.1 ps
    electrical_repaired setup    10.1 ps  tns      0.0 ps  hold    7.4 ps  slew misses 0  cap misses 0

so the round's five port-buffer misses were not there once the round's own
routing was extracted. ``make shift-sim`` passed (``shift_sim: 74 of 74
chains shift end to end``). Flat timing by hand on the touch-up's database
(as in section 5) read SS func setup +8.4 ps and FF func hold +7.9 ps, with
no failing endpoint.

Top sign-off 13 was stopped after 22 of its checks had run (DRC, mutants,
levels, goals and the record had not). All passed but one, structure and
electrical (13 of 13) among them::

    FAIL  slack        29 of 30 items passed, 267 s
            fail setup/func/SS: -0.00205 ns (at least 0), u_slice_7/bc_out_tag[4] to u_slice_4/bc_in_tag[60]; 1 of 7775 endpoints miss, by 0.00205 ns in all

The touch-up had read +10.1 ps before it routed the whole top again from its
guides (81dd23f), and no repair follows that route. Commit 2c91e80 adds a
stage after the touch-up (``flow/top/eco_swap.tcl``): on the touch-up's own
extraction it swaps the RVT cells on every path within 10 ps of a setup miss
at SS to LVT of the same footprint, and places and routes nothing. Run by
hand on this database with the extraction above, at 4 threads, it read::

    SS   setup  worst slack       -2.0 ps      (before)
    eco flavour pass 1: 3 endpoints under 10.0 ps, 11 cells to LVT, setup 14.3 ps
    eco_swap: 11 cells swapped to LVT, slack after:
    SS   setup  worst slack       14.3 ps

with hold unchanged at every corner (+8.1 ps at FF). The make was begun again
at 2c91e80 from that stage.

8 Top sign-off 14, flat timing and the release runs
===================================================

The stage at 2c91e80 repeated the trial at the make's 8 threads::

    eco flavour pass 1: 3 endpoints under 10.0 ps, 11 cells to LVT, setup 14.3 ps

The make then ended with ``MAKE_EXIT=0``, every step passing: slice sign-off
12 again (SIGNOFF PASS), top sign-off 14, shift simulation (74 of 74
chains), four-state simulation, the slice and top floorplan checks, the
clock-gate check, flat timing and the combined drop. Top sign-off 14 reads::

    SIGNOFF PASS isq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing (``make -j4 flat-timing`` in the make)::

    flat_timing: SS    shift setup worst     577.3 ps  TNS        0.0 ps  failing endpoints 0
    flat_timing: SS    func  setup worst       8.4 ps  TNS        0.0 ps  failing endpoints 0
    flat_timing: FF    shift hold  worst       7.9 ps  TNS        0.0 ps  failing endpoints 0
    flat_timing: FF    func  hold  worst       7.9 ps  TNS        0.0 ps  failing endpoints 0

``signoff run signoff/isq_top.toml --release -j 5 --out
build/signoff/release_top`` and ``signoff run signoff/isq_slice.toml
--release -j 3 --out build/signoff/release_slice`` were run on the same
build at 2c91e80, beside the make's own top sign-off and flat timing (they
began once the top's GDS and the slice's sign-off were written), and ``make
handoff`` (20 lines in ``manifest.csv``) and ``make ir-results`` after them
on the same build. Both release runs read SIGNOFF PASS:

=============================================== =========== ===========
Figure (release runs)                           isq_slice   isq_top
=============================================== =========== ===========
Setup slack at SS                               +5.833 ps   +14.253 ps
Hold slack at FF                                +7.078 ps   +8.088 ps
Storm power at TT                               12.35 mW    117.81 mW
Static drop, worse rail                         0.46%       0.80%
Clock-pin slew at TT                            54.8 ps     37.6 ps
Cell area                                       4,342 um2   3,470 um2
Mutants, control mutants                        29/30,      28/30,
                                                18/20       20/20
=============================================== =========== ===========

``make ir-results`` on the make's sign-off folders (the drop maps are
``runs/isq_top_VDD_drop.png``, ``runs/isq_top_VSS_drop.png``,
``runs/isq_slice_VDD_drop.png`` and ``runs/isq_slice_VSS_drop.png``, written
by ``scripts/ir_results.py``)::

    Power at the storm run, as the sign-off power check gives it (mW; leakage is part of the groups)
    level         total clock tree registers    logic   slices internal switching  leakage  check
    isq_top     117.810      2.602     5.776   10.635   98.797    8.415    10.585   0.0130  pass
    isq_slice    12.350      0.650     1.323   10.376    0.000    6.962     5.258   0.1298  pass

::

    Worst static drop at the storm run's power and at 1.25 times it
    level      rail supply V      mV      % x1.25 mV x1.25 %      x um     y um  pin of, where
    isq_slice  VDD     0.700    3.24  0.463     4.05   0.578     8.991    1.350  input4728, 120.5 um from the keep-out
    isq_slice  VSS     0.700    2.25  0.321     2.81   0.401    30.456   36.180  wire15, 79.8 um from the keep-out
    isq_top    VDD     0.700    5.29  0.755     6.61   0.944   117.126  168.210  place11862, spine, in the u_slice_1/u_slice_5 column
    isq_top    VSS     0.700    5.58  0.798     6.98   0.997   122.148  122.040  place11297, spine, in the u_slice_1/u_slice_5 column

Combined drop of each instance::

    rail instance    top mV slice mV x1.25 mV      %  result
    VDD  u_slice_0     4.47     3.24     9.64  1.377  pass
    VDD  u_slice_1     4.31     3.24     9.43  1.348  pass
    VDD  u_slice_2     4.27     3.24     9.39  1.341  pass
    VDD  u_slice_3     4.23     3.24     9.33  1.333  pass
    VDD  u_slice_4     2.62     3.24     7.33  1.047  pass
    VDD  u_slice_5     4.29     3.24     9.41  1.344  pass
    VDD  u_slice_6     4.30     3.24     9.42  1.346  pass
    VDD  u_slice_7     4.00     3.24     9.05  1.293  pass
    VSS  u_slice_0     2.89     2.25     6.42  0.917  pass
    VSS  u_slice_1     3.91     2.25     7.69  1.099  pass
    VSS  u_slice_2     3.92     2.25     7.70  1.100  pass
    VSS  u_slice_3     2.69     2.25     6.16  0.880  pass
    VSS  u_slice_4     3.42     2.25     7.08  1.012  pass
    VSS  u_slice_5     3.25     2.25     6.87  0.981  pass
    VSS  u_slice_6     3.33     2.25     6.97  0.995  pass
    VSS  u_slice_7     3.31     2.25     6.94  0.992  pass
    combined_drop: worst VDD at u_slice_0: 1.377% of 0.700 V (pass, limit 3.0%)
    combined_drop: worst VSS at u_slice_2: 1.100% of 0.700 V (pass, limit 3.0%)

Cells next to the keep-out corners::

    rail instance   orient corner cell                      x um     y um  top mV cell mV x1.25 mV      %
    VDD  u_slice_0  N      FILLER_436_1113                61.236  288.090    4.47   0.102     5.72  0.817
    VDD  u_slice_1  N      FILLER_436_1113               144.612  288.090    4.31   0.102     5.51  0.787
    VDD  u_slice_2  N      FILLER_436_1113               227.988  288.090    4.27   0.102     5.46  0.781
    VDD  u_slice_3  N      FILLER_436_1113               311.364  288.090    4.23   0.102     5.41  0.773
    VDD  u_slice_4  FS     FILLER_436_1113                61.236    1.890    2.62   0.102     3.40  0.486
    VDD  u_slice_5  FS     FILLER_436_1113               144.612    1.890    4.29   0.102     5.49  0.784
    VDD  u_slice_6  FS     FILLER_436_1113               227.988    1.890    4.30   0.102     5.50  0.786
    VDD  u_slice_7  FS     FILLER_436_1113               311.364    1.890    4.00   0.102     5.13  0.733
    VDD  1578 cells next to the corner, the worst at (61.236, 119.070) um in the slice
    VSS  u_slice_0  N      FILLER_435_1112                61.182  287.820    2.89   0.111     3.75  0.536
    VSS  u_slice_1  N      FILLER_435_1112               144.558  287.820    3.91   0.111     5.02  0.718
    VSS  u_slice_2  N      FILLER_435_1112               227.934  287.820    3.92   0.111     5.04  0.719
    VSS  u_slice_3  N      FILLER_435_1112               311.310  287.820    2.69   0.111     3.49  0.499
    VSS  u_slice_4  FS     FILLER_435_1112                61.182    2.160    3.42   0.111     4.42  0.631
    VSS  u_slice_5  FS     FILLER_435_1112               144.558    2.160    3.25   0.111     4.20  0.600
    VSS  u_slice_6  FS     FILLER_435_1112               227.934    2.160    3.33   0.111     4.30  0.614
    VSS  u_slice_7  FS     FILLER_435_1112               311.310    2.160    3.31   0.111     4.28  0.611
