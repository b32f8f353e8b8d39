..
   ==========================================================================
   clean_build_g.rst
   Ninth pass: clean build G on the derated slice views
   ==========================================================================

=====================================================================
Run: clean build G, slice sign-off 12, top sign-offs 11 to 13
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
  from the round.
- **Slice sign-off 12** is the slice's ``signoff`` step of these makes
  (``signoff run signoff/isq_slice.toml -j 6 --out
  build/signoff/isq_slice``, no ``--record``); the make runs the step every
  time, and each run read the same. **Top sign-off 11** is the top's step
  of the make begun at 81dd23f, which was stopped once its electrical check
  had failed; **top sign-off 12** that of the make begun at 2518edf, and
  **top sign-off 13** that of the make begun at 6983cc4.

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

The rest of this make was not known when this record was written.
