..
   ==========================================================================
   clean_build_f.rst
   Eighth pass: clean build F, the slice signed off
   ==========================================================================

=====================================================================
Run: clean build F, slice sign-offs 8 and 9, top sign-off 9
=====================================================================

1 What was run
==============

- **Clean build F** is ``make -j2 signoff`` in a fresh clone of 2f6f3a2
  with an empty build folder, under ``env -i`` with ``PATH``, ``HOME`` (a
  folder of its own), ``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT``. The
  top's global routing stopped it (section 3). It was begun again at
  93ca61e, whose changes after 2f6f3a2 are the flat-timing report
  (6191f87), the top's global routing and the slice's pending rows; every
  stage before the top's global routing kept its result by checksum.
- **Slice sign-off 8** is the slice's ``signoff`` step of the first make,
  **slice sign-off 9** that of the second and **slice sign-off 10** that
  of the third (``signoff run signoff/isq_slice.toml -j 6 --out
  build/signoff/isq_slice``, no ``--record``). The make runs the step
  every time; 9 and 10 read the same.
- The third make was begun at f05fe23 (section 4), which redoes the top from
  its repair round.

2 The slice
===========

The slice's repair round and touch-up gave, tool lines::

    eco before     setup    -4.6 ps  tns     -4.6 ps  hold    5.5 ps  slew misses 32  cap misses 0
    eco routed     setup    -1.8 ps  tns     -1.8 ps  hold   12.0 ps  slew misses 0  cap misses 0
    eco leaf 1: clkbuf_leaf_31_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, setup -1.8 to 8.1 ps, hold 12.0 to 11.3 ps, kept
    eco final      setup     8.1 ps  tns      0.0 ps  hold   11.3 ps  slew misses 0  cap misses 0

These are the figures of the round trial of b582668 on clean build E's
routed slice (``runs/clean_build_e.rst``, section 5), to the line: the
round's start and its 129 added cells repeat clean build E, whose tree was
built in the same way on this machine (``runs/build_repeatability.rst``).
The final reports read setup +8.3 ps at SS, hold +11.3 ps at FF and
clock-pin slew 54.3 ps at TT.

Slice sign-off 8 failed on its electrical check only, and there only on
the two pending rows of clean build E's slew misses: "nothing fails under
the pending row isq_slice:electrical:slew/func/FF: remove the row", and
the same for shift. Commit 93ca61e removes them. Slice sign-off 9, on the
same build, reads::

    SIGNOFF PASS isq_slice: 27 passed; not applicable: lock, frozen,
    macros, antenna, rebuilt, levels, faults

Its figures (``report.json``):

=============================================== ===========================
Figure                                          Slice sign-off 9
=============================================== ===========================
Setup slack at SS, func and shift               +8.336 ps, +8,832.3 ps
Hold slack at FF, func and shift                +11.3 ps
Clock-pin slew at TT, skew, insertion at SS     54.29 ps, 36.6 ps, 226.9 ps
Power (storm run)                               12.317 mW: clock 0.651,
                                                registers 1.323, logic
                                                10.344, leakage 0.129
Static drop                                     0.43% (3.00 mV)
Cell area, utilization                          4,341.3 um2, 50.5%
Placed cells, routed DRC, router violations     30,079; 0; 0
Mutants, in control                             96.7%, 90.0%
Lines, branches                                 100%, 100%
=============================================== ===========================

The lock item is not applicable in a clone outside the project's own
folder, where the command finds no locked copies to compare.

3 The top's global routing
==========================

The first make stopped in the top's global routing::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route_global.tcl, 47 GRT-0232

The first route had reached no overflow after 30 extra iterations (24.96%
of the derated resources used). The repair that follows it, on the global
route's parasitics, started from -63.5 ps at ``u_slice_4/scan_in[2]`` with
a start-point TNS of -46,596 ps over 68 endpoints, the slice scan inputs
that the flow SDC times against the functional period. The router, updating
the repaired nets inside that repair, left one gcell over: vertical, at
x 2.28 to 2.85 um and y 120.27 to 120.84 um by the die's west edge, with a
capacity of 4 and a usage of 5, on two repair nets and one other, and
stopped the stage.

Commit 93ca61e sets the slice scan inputs aside from setup repair there, as
the repair round does, allows congestion while the repair updates its nets,
and routes the design again from scratch under the first route's rule. In
the second make the stage passed: the final route has no overflow after 34
extra iterations, with the repair at 56 slew buffers, 29 resized cells and
64 hold buffers. Its reports (flow SDC, scan inputs aside, global-route
parasitics) read SS setup -54.1 ps and FF hold +5.4 ps, against -46.6 ps
and +0.2 ps before the repair with the scan inputs timed, and 28 slew
misses up to 872.9 ps. The worst slews are scan buffers at the north edge
(``place13337`` at 159, 287 um, fed by a BUFx16f 84 um east of it), whose
second route runs round the north slices; the repair round rebuilds the
scan buffers of the spine and channels. The route from scratch discards the
routes that the repair was timed on, which is why it leaves misses that the
repair had closed; a route that keeps them and still clears the overflow is
the better fix, and was not tried.

4 The top's repair round, first attempt
=======================================

The round and touch-up of the second make (flow SDC, scan inputs aside, the
round's own SPEF), tool lines::

    eco_before         setup   -51.5 ps  tns  -1736.7 ps  hold    0.7 ps  slew misses 111  cap misses 0
    eco: 163 detour buffers removed; 71 scan outputs and 71 scan inputs rebuilt
    eco_balanced       setup   -51.5 ps  tns  -1907.2 ps  hold   -7.4 ps  slew misses 91  cap misses 0
    eco_flavours       setup   -67.9 ps  tns   -168.7 ps  hold   -7.4 ps  slew misses 3  cap misses 0
    eco_repaired       setup    15.4 ps  tns      0.0 ps  hold   10.0 ps  slew misses 3  cap misses 0
    electrical_before  setup     8.6 ps  tns      0.0 ps  hold    8.8 ps  slew misses 5  cap misses 0
    electrical: no larger cell for wire14834 (BUFx24_ASAP7_75t_R) at wire14833/A
    electrical_repaired setup     8.6 ps  tns      0.0 ps  hold    8.8 ps  slew misses 1  cap misses 0

The slew miss left is on ``scan_in[69]``. Its path, read from the routed
database before the round: port buffer ``input14049`` at (245, 288) um, a
repair buffer ``wire14834`` in the east channel at (243, 263), a second,
``wire14833``, 48 um up the centre channel at (164, 217), and the scan
register ``u_issue_out.op_q[36]`` at (160, 169.56), 0.54 um above the
spine's north edge (169.02 um) at the foot of the centre channel. The round
rebuilds a scan path only if its far end lies in the spine, so this path,
alone of the 72 inputs of the core-clock chains, kept its two repair
buffers and their 124 um net (half-perimeter), which runs round the north
slices. The neighbouring inputs ``scan_in[68]`` and ``[70]``, which end in
the spine, were rebuilt.

Commit f05fe23 lets the round treat a far end less than 10 um above the
spine as one in it. On the routed database of this attempt no other scan
input's far end lies in that band. The make was stopped at the start of
top sign-off and begun again at f05fe23, which redoes the top from its
repair round.

5 The top, second attempt, and top sign-off 9
=============================================

At f05fe23 the round rebuilt 72 scan inputs and 72 scan outputs (168 detour
buffers removed), and reached the same figures as the first attempt up to
its repair (setup +15.4 ps, hold +10.0 ps, 2 slew misses). The touch-up,
tool lines::

    electrical: _16742_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L for the slew at u_slice_3/wr_op[5]
    electrical_repaired setup     9.8 ps  tns      0.0 ps  hold    8.8 ps  slew misses 0  cap misses 0

Top sign-off 9 is the top's ``signoff`` step of that make (``-j 6``, no
``--record``)::

    SIGNOFF FAIL isq_top (not signed off): 28 passed; failed: record;
    not applicable: lock, frozen, antenna, rebuilt, faults

    fail power_mw: 117.44, recorded as 18.914 (within 0.378)
    fail setup_slack_ns: 0.010397, recorded as -0.020048 (within 0.0235)

Every check but the record passed, levels, DRC and LVS among them. The
record holds top sign-off 7's figures, from before the power check counted
the slices. Its figures (``report.json``):

=============================================== ===========================
Figure                                          Top sign-off 9
=============================================== ===========================
Setup slack at SS, func and shift (slice views) +10.4 ps, +560.1 ps
Hold slack at FF                                +8.8 ps
Clock-pin slew at TT, skew, insertion           36.5 ps, 54.8 ps, 393.5 ps
Power (storm run)                               117.44 mW, of which the
                                                slices 98.54; the top's
                                                own: clock 2.56, registers
                                                5.75, logic 10.59, leakage
                                                0.013
Static drop, bumps to slice pins                0.79% (5.53 mV)
Cell area (top's own), utilization              3,459.5 um2, 81.6%
Placed cells, all levels                        24,861; 203,633
Routed DRC, router violations                   0; 0
Mutants, in control                             93.3%, 100%
=============================================== ===========================

The make's other steps: shift simulation, four-state, the top and slice
floorplan checks, the clock-gate check and combined drop passed (worst
instance 1.331% VDD at ``u_slice_0`` and 1.099% VSS at ``u_slice_2`` at
1.25 times the storm power, against 3%; 0.814% and 0.718% at the cells next
to their keep-outs). Flat timing failed::

    flat_timing: SS    func  setup worst     -24.9 ps  TNS     -585.6 ps  failing endpoints 50
    flat_timing: SS    shift setup worst     560.1 ps  TNS        0.0 ps  failing endpoints 0
    flat_timing: FF    func  hold  worst       8.8 ps  TNS        0.0 ps  failing endpoints 0
    flat_timing: FF    shift hold  worst       8.8 ps  TNS        0.0 ps  failing endpoints 0

The worst broadcast, from ``u_slice_0`` into ``u_slice_7``, reads +15.5 ps
flat. The functional SS and FF sessions, run by hand on the touch-up's
database with its own extraction before the make reached them, gave the
same figures.

6 Flat timing: the views leave out the derates
==============================================

Each of the 50 failing endpoints starts at the top's ``early_en`` register
and ends in ``u_select`` of ``u_slice_3`` or ``u_slice_7`` through
``cfg_early_en`` (the report's boundary lines, commit 6191f87). The worst,
flat (ps):

=============================================== ===========
Item                                            Time
=============================================== ===========
Clock at ``early_en``                           419.6
Top: register, six cells to the slice pin       754.6 (slew
                                                20.8 at the
                                                pin)
Slice: pin to ``u_select.select_slot[2]``       1,505.2
Clock at that register, less uncertainty        1,508.4
Setup                                           28.1
Slack                                           -24.9
=============================================== ===========

The top on the slice views (OpenSTA, the same top netlist and extraction,
the functional SDC) reads the same top path to 0.4 ps and captures at
``u_slice_3/clk`` at 184.5 ps with the view's setup constraint of 560.9 ps:
slack +10.4 ps. Timed alone with the views' SDC and 50 ps at the pin, the
slice needs 758.1 ps from the pin and 28.1 ps of setup against 179.8 ps of
clock, a constraint of 606.4 ps; the same path without the SDC's 5% derates
gives 722 + 28.1 - 189.3 = 560.8 ps, the view's figure. ``write_timing_model``
leaves the derates out, and the top's derates act on the model's delay arcs
but not on its constraints. The slice's own extraction and sign-off's read
the same (both SPEFs give +19.0 ps on that path alone).

Commit 994daba times each input's setup and hold constraints again in the
view's session with the derates (input delay 0 and no uncertainty) and
raises the model's value where the timed one is larger. On clean build F's
routed slice all 1,048 constraints of each view rose: setup by 15.0 to
45.6 ps at SS and 8.1 to 26.4 ps at FF, hold by 14.4 to 24.9 ps at SS and
8.0 to 15.1 ps at FF; ``cfg_early_en`` goes from 560.9 to 606.5 ps. With
the new slow view the top of this build reads -35.2 ps into ``u_slice_3``
and -33.7 ps into ``u_slice_7`` (flat: -24.9 and -23.0 ps; the view takes
50 ps at the pin where the top gives 20.8 ps). The top's repair, which works
on the views, can then see these paths. The change takes effect in the next
build, which redoes the slice's views and the top from its clock tree.

7 Records and what is left
==========================

- Slice sign-off 11 is ``signoff run signoff/isq_slice.toml -j 6
  --record`` on this build at 93ca61e's slice (SIGNOFF PASS, figures as
  slice sign-off 9, recorded in dfadcf1). A ``--release`` run on the same
  build at dfadcf1 also reads SIGNOFF PASS. The release is not made: the
  slice's views, which are part of what it hands over, carried the
  constraints that section 6 corrects.
- Top sign-off 10 is ``signoff run signoff/isq_top.toml -j 10 --record`` on
  the same build, at dfadcf1::

      SIGNOFF PASS isq_top: 28 passed; not applicable: lock, frozen,
      antenna, rebuilt, faults, record

  with the figures of top sign-off 9 (setup +10.4 ps, power 117.44 mW),
  now in ``runs/signoff.csv``. It times the top on the slice views, which
  section 6 shows to be optimistic on the paths into the slices; flat
  timing, the project's own check of those paths, fails.
- Flat timing stays in ``signoff/pending`` with the figure of this build.
- Commits after the build that it did not use: 994daba and 491dd2b (the
  views), a7adc80 (the slice's mirroring stage,
  ``runs/build_repeatability.rst``) and 4ee570f (the slice input anchors,
  ``runs/slice_input_anchors.rst``).

8 Trial: the top's tree and global routing on the corrected views
=================================================================

The slow, typical and fast views of commit 491dd2b, written by hand from
clean build F's routed slice, were given to the top's tree, tree repair
and global-route stages of f05fe23, run by hand from that build's placed
top (``3_4_detail.odb``) in a folder of their own at 8 threads. Tool lines
and the stages' reports (flow SDC):

=============================================== =========== ===========
Item                                            Clean F     Trial
=============================================== =========== ===========
Tree repair, SS setup after repair (ps)         -20.7       -38.2
Global route, repair start and end (ps)         -10.0,      -11.8,
                                                +10.1       +10.2
Global route, report after the route from       -54.1,      -39.3,
scratch: SS setup, FF hold (ps)                 +5.4        +7.9
=============================================== =========== ===========

Both repairs at global route start with the slice scan inputs set aside
(clean build F's second make). With the derated views the repair starts
from -11.8 ps and closes to +10.2 ps on its incremental routes; whether the
paths from ``early_en`` are among those it repaired, and which paths the
route from scratch leaves short, was not read. No detailed routing
or sign-off was run on the trial.
