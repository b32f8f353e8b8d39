..
   ==========================================================================
   clean_build_e.rst
   Seventh pass: the top's repair round on the extracted clock branch
   ==========================================================================

=====================================================================
Run: clean build E, slice sign-off 7 and top sign-off 8
=====================================================================

1 What was run
==============

- **Clean build E** is ``make -j2 signoff`` in a fresh clone of a0e7d71 with
  an empty build folder and a ``HOME`` of its own, on a new machine of the
  same kind (15 cores). The top's global placement stopped it
  (section 4); the slice's stages had run on. It was begun again at 1aea54b
  (the ``signoff`` target of the ``Makefile`` only) and at 678e5b4 (the top's
  global placement), and every stage before kept its result by checksum.
- **Slice sign-off 7** is the slice's ``signoff`` step of that ``make
  signoff`` (``signoff run signoff/isq_slice.toml -j 6 --out
  build/signoff/isq_slice``, no ``--record``), which now runs beside the
  top's flow.
- **Top sign-off 8** is the top's step of the same ``make signoff``.
- **Slice round trial** (section 5) is the slice's repair round, round
  extraction and touch-up of commit b582668, run by hand in a build folder
  of its own on clean build E's routed slice (``5_3_routed.odb`` and its
  SPEF), at the stage's 8 threads.

2 Diagnosis of top sign-off 7
=============================

Top sign-off 7 failed setup at SS by 20.0 ps on three broadcast endpoints
from ``u_slice_0`` into ``u_slice_7``, hold at FF by 0.5 ps on one endpoint,
and two slice pins over the views' 50 ps of slew. Each was traced on clean
build C's routed top with the round's own SPEF, which gives the sign-off
figure to 0.01 ps (-20.04 against -20.05 ps).

- **The round timed the wrong paths.** Its ``repair_timing`` ran on the flow
  SDC, whose worst paths were scan inputs into the slices (-191 ps), false in
  the functional mode and timed at 10 ns in the shift mode, and it ended with
  the broadcast from ``u_slice_0`` to ``u_slice_7`` as it found it.
- **The slice clock branch lost its balance on the extracted wires.** The
  branch is balanced at the tree stage on estimated wires. Routed, the west
  slices (0, 1, 4, 5) were clocked about 18 ps later than the east ones at
  SS: ``clk_slices_west`` carries 32.6 fF of wire against 22.3 fF for
  ``clk_slices_east`` on nearly equal lengths of M6 and M7, and the slew at
  the slice buffers is 75 ps against 45 ps. A broadcast launched in a west
  slice and captured in an east one loses that skew, and the paths the other
  way gain it. The top's registers read a mean routed insertion of 400.7 ps
  (436.3 ps at the tree's estimate); the west slices' pins read 17 to 19 ps
  after them and the east ones about level.
- **The repeaters of the long broadcast are slow.** Eight top repeaters,
  six of them RVT, take 405 ps across the die from ``u_slice_0`` to
  ``u_slice_7``.
- **The slew misses come from a weak driver behind a slow input.** At
  ``u_slice_3/wr_op[5]`` an INVx1 behind a flop output with 268 ps of slew
  drives 0.9 fF at 53.5 ps; ``repair_design`` buffers long nets but leaves
  such a driver. An INVx2 in its place gives the pin less than 50 ps.
- **Flat timing reads 7.5 ps worse than the views.** In flat timing the
  capture flops in ``u_slice_7`` are clocked 167 ps after the slice's clock
  pin, while the view's insertion for its broadcast inputs is 220 ps: the
  slice's earliest capture registers, which its own sign-off times, are not
  the ones that the view's single latency stands for. That part is the
  view's and is left to flat timing as the judge of paths across the
  boundary.

3 Changes and the trial
=======================

Commit 38de3aa adds ``flow/top/eco_timing.tcl`` and changes the round
(``flow/top/eco.tcl``):

- ``balance_slice_clocks``: each buffer of the slice branch, the two side
  buffers first, is swapped from LVT to RVT where that narrows the spread of
  slice pin arrival plus the slice's own insertion at SS, and swapped back
  where it does not. A flavour keeps the cell's outline, so no wire moves.
- Slice scan-input setup is set aside in the round's session
  (``set_false_path -setup -to u_slice_*/scan_in*``). Those paths are false
  in the functional mode and timed at 10 ns in the shift mode of the
  sign-off SDC, which is not changed.
- ``swap_flavours``: every RVT cell outside the clock tree on the worst path
  to each endpoint within 15 ps of a setup miss is given LVT, pass by pass,
  before ``repair_timing``.
- The electrical touch-up upsizes the driver of each net still over a slew
  limit (``upsize_slew_drivers``), makes a flavour pass at 10 ps and repairs
  hold to a 5 ps margin.

The trial ran these scripts by hand on clean build C's routed top (top
sign-off 7, ``runs/clean_build_c.rst``) in a session of its own. Clean build
C's folder and logs did not survive the machine it was on, so its figures
are those read off the session's output at the time (its SPEF, flow SDC
with the scan inputs set aside, ps):

=============================================== =========== ===========
Item                                            Before      After
=============================================== =========== ===========
Spread of slice clock arrival at SS             19.6        6.1
Setup at SS (one flavour pass, 144 cells)       -20.0       +15.1
Hold at FF                                      --          +4.5
=============================================== =========== ===========

The balance swapped ``clkbuf_slices_east`` to RVT; the other buffers it
tried were swapped back.

4 Clean build E
===============

**Repeatability.** The slice's ``placed.odb`` gives the same DEF as clean
builds B and C (md5 942765d5), but its ``4_1_cts.odb`` does not (3e546283
against ef9d18c7), so on this machine the clock tree, and everything after
it, differs from clean build C's. The tree stage had repeated in clean
builds A to C on the earlier machine; its cause inside the tools was not
found.

**The top's global placement stopped.** The placer's timing-driven repair
ended the run with ``[CRITICAL RSZ-2008] buffering pin _13096_/Y: wire step
options empty`` in its rebuffering pass, on the net from an INVx1 into
``u_slice_6/wr_valid[0]``. In this build's early slice view that pin is
11.8 fF under a 50 ps slew limit: the slice's repair gave the input a
BUFx16f as its port buffer. Eight data inputs of the view are above 4 fF
(4.5 to 11.8 fF), and so is the clock pin (11.5 fF); every other pin is at
most 3.9 fF. Commit 678e5b4 keeps the nets into those pins (72 pins, 65
nets, the clock net into all eight slices; that build's message counted
pins, and the script now keeps and counts each net once) out of the
placer's repair with ``set_dont_touch`` and
releases them before the database is written, so that the placement repair
stage repairs them. Run by hand on the scan database, the stage completed
(timing-driven area +16.0%); in the make, the placement repair after it
found 171 slew misses and ended with setup +1.8 ps on the flow SDC.

**Slice.** The round and touch-up, tool lines (flow SDC for the round, the
functional SDC for the touch-up)::

    eco before     setup    -4.6 ps  tns     -4.6 ps  hold    5.5 ps  slew misses 32  cap misses 0
    eco flavours   setup    -0.4 ps  tns     -0.4 ps  hold    5.5 ps  slew misses 32  cap misses 0
    eco: 92 cells added, 94 cells new, moved or of a new footprint, 333 beside them, 1093 nets changed or beside a change, 1001 wires removed
    eco routed     setup     0.3 ps  tns      0.0 ps  hold   11.9 ps  slew misses 5  cap misses 0
    eco leaf 1: clkbuf_leaf_31_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, setup 0.3 to 8.9 ps, hold 11.9 to 11.3 ps, kept
    eco final      setup     8.9 ps  tns      0.0 ps  hold   11.3 ps  slew misses 5  cap misses 0

The final reports read setup +9.1 ps at SS, hold +11.3 ps at FF and
clock-pin slew 54.7 ps at TT. Slice sign-off 7's verdict line::

    SIGNOFF FAIL isq_slice (not signed off): 26 passed; failed: electrical;
    not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

    fail slew/func/FF: 5 pins over; worst _27180_/A 0.3255 ns (at most 0.32),
         _27913_/A 0.3253 ns (at most 0.32)
    fail slew/shift/FF: the same 5 pins

Its figures: setup_slack_ns 0.009106, hold_slack_ns 0.011303, power_mw
12.303, cell_area_um2 4335.5, ir_drop_pct 0.47, clock_slew_ps 54.7; mutants
29 of 30 and 18 of 20 in control caught. The five pins are loads of one net,
``net8010``: the repair buffer ``wire8010`` (BUFx16f) at y = 37 um in the
slice drives 23 AND2 and AO21 inputs up to 119 um above it through 35.6 fF
of wire, and the far loads see 313 ps at SS and 325.5 ps at FF. The round
repairs slew to 10% inside the limit on the estimates of the nets it routes
again (288 ps), and the routed net came out 13% over that; the touch-up
changes flavours only and does not repair slew.

5 Slice round trial
===================

Commit b582668 repairs slew in the round to 20% inside the limits. The
trial ran the round, its extraction and the touch-up of that commit on clean
build E's routed slice:

=============================================== =========== ===========
Item (tool lines, ps)                           10% (make)  20% (trial)
=============================================== =========== ===========
Round, cells added                              92          129
Round routed: setup, hold, slew misses          +0.3, +11.9 -1.8, +12.0
                                                5           0
Touch-up end: setup, hold, slew misses          +8.9, +11.3 +8.1, +11.3
                                                5           0
=============================================== =========== ===========

The trial's router stopped once on a flop's scan-enable pin without access
(DRT-1231) and the round's second attempt, with 16 more wires removed,
completed. The trial is no sign-off; the fix takes effect in the next
build, which redoes the slice from its round and the top from its clock
tree.

6 The top of clean build E
==========================

The top ran on the slice views of clean build E at a0e7d71's slice flow
(the 10% margin), with the round of 38de3aa. Flow figures:

=============================================== ===========================
Stage                                           Figure
=============================================== ===========================
Placement repair (flow SDC)                     171 slew misses repaired,
                                                setup +1.8 ps
Clock tree repair (SS setup, FF hold)           -22.2 ps, +6.6 ps
Global route after repair                       -22.0 ps, +9.3 ps
Round start, flow SDC, scan inputs aside        -54.8 ps (TNS -2,132.8),
                                                hold +4.6 ps, 85 slew misses
Slice clock spread at SS                        10.3 ps to 6.3 ps
                                                (``clkbuf_slices_east`` to
                                                RVT)
After the flavour passes (250 cells to LVT)     -1.8 ps, 2 slew misses
After repair                                    setup +15.2 ps, hold
                                                +10.0 ps, 2 slew misses
Electrical touch-up start (its own SPEF)       setup +2.4 ps, hold +9.7 ps,
                                                3 slew misses
Electrical touch-up after repair                setup +11.2 ps, hold
                                                +9.7 ps, no slew miss
                                                (two INVx1 drivers of
                                                ``u_slice_3/wr_op[8]`` and
                                                ``u_slice_4/wr_op[83]`` to
                                                INVx2)
=============================================== ===========================

The round's figures are on the flow SDC with the slice scan inputs set
aside, and the touch-up's before its own routing of the two resized cells.
Top sign-off 8 began once the top's ``final.gds`` was written. Its slack
and electrical checks, read off its log and its timing reports:

- setup at SS in func: worst +11.0 ps (``scan_in[65]`` into
  ``u_steer_0.op_q[0]``), then +12.4 ps from ``u_slice_3`` into
  ``u_slice_5`` and +13.6 ps from ``u_slice_0`` into ``u_slice_7``, the
  path that missed by 20.0 ps in top sign-off 7;
- hold at FF: +9.7 ps in func and shift (``u_steer_1.op_q[93]`` into
  ``u_steer_1.op_q[57]``);
- setup at SS in shift: +554.8 ps; no slew pin over a limit at SS or FF;
- the slack and electrical checks failed only on their pending rows, with
  "nothing fails under the pending row ...: remove the row" for the top's
  rows of setup, hold and slew, which were then removed.

Its verdict line, with the rows above still in ``signoff/pending`` when it
ran::

    SIGNOFF FAIL isq_top (not signed off): 25 passed; failed: slack,
    electrical, levels, record; not applicable: lock, frozen, antenna,
    rebuilt, faults

The levels item failed because slice sign-off 7 failed. The record item
failed on two figures against top sign-off 7's recorded ones: setup_slack_ns
0.011019 against -0.020048 and power_mw 117.29 against 18.914 (the power
check now counts each slice with the 12.3 mW of its own run). DRC and LVS
passed.

The make's other steps: shift simulation, four-state, top and slice
floorplan checks, clock-gate check and combined drop passed (worst instance
1.386% VDD at ``u_slice_0`` and 1.120% VSS at ``u_slice_2``, at 1.25 times
the storm power). Flat timing failed:

======================= ============ ========= ====================
Session                 Worst (ps)   TNS (ps)  Failing endpoints
======================= ============ ========= ====================
SS func setup           -8.0         -81.2     25
SS shift setup          +554.8       0         0
FF func hold            +9.7         0         0
FF shift hold           +9.7         0         0
======================= ============ ========= ====================

The broadcast from ``u_slice_0`` to ``u_slice_7`` reads +8.3 ps flat
(-21.5 ps on clean build C); the 25 failing endpoints were not analysed.
The routed top picture ``runs/isq_top_route.png`` is drawn from this
build's ``final.odb``.

7 What is left
==============

- The slice's slew at FF: five pins over 320 ps in slice sign-off 7. The
  fix (b582668) was run only as a trial; the next clean build redoes the
  slice from its round and the top from its clock tree on the new views.
- Flat timing of clean build E: -8.0 ps at SS on 25 endpoints, not
  analysed. The top's timing on the views passes with the slice of this
  build, whose own sign-off fails on the slew pins, so the top is to be
  signed off again on the next build's slice, with ``--record``.
- The slice gives a few inputs a BUFx16f port buffer, so the slice view
  shows pins of up to 11.8 fF. The top now keeps their nets out of its
  placer's repair (678e5b4); a port buffer of bounded size in the slice
  would be the fix at the cause, and was not made in this pass.
- The clock tree did not repeat clean build C's on this machine (section
  4); its cause was not found.
