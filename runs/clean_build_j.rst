..
   ==========================================================================
   clean_build_j.rst
   Layout of the in-flight grandparent and run level repairs
   ==========================================================================

=============================================
Clean Build J, Repaired RTL
=============================================

Clean build J is the layout of the RTL of d4de672 (``rtl_repairs.rst``). It
began as one ``make -j2 signoff`` from an empty build folder, in a clone of
d4de672 under ``env -i`` with its own ``HOME``, at 04:22. The slice failed
its sign-off, and the stages added for it (7f651b9, 0ac111f, d48e0de) were
run by ``make -j2 signoff`` again in the same folder after each commit, so
that only the stages whose inputs changed were redone. The slice signs off.
The top does not: at d48e0de its global route read -197.6 ps at SS before
its repair and -120.4 ps after it, where clean build I read +6.7 ps, and the
incremental route after that repair stopped the stage (GRT-0228).

1 Slice Stages
==============

The slice's synthesis grew from 24,448 to 27,220 cells (3,335 to 3,695 um2)
and from 2,660 to 2,844 flops. The stages read as follows, at SS on the flow
SDC, the round and touch-ups in their own sessions.

=================================== ===================================
Stage                               Figure
=================================== ===================================
placement repair, final             -3.3 ps
clock tree repair                   -12.6 ps, TNS -62.9 ps
global route, after its repair      +1.7 ps, overflow 0
detailed route                      0 violations
round 1 before / flavours / routed  -25.2 / -5.5 / -4.1 ps
touch-up 1                          +1.1 ps, 6 slew misses
round 2 before / routed             +0.7 / -2.8 ps, 39 cells added
touch-up 2                          +2.5 ps, 17 slew misses
split                               2 nets, 22 of 42 loads moved
sign-off touch-up, SS alone         +2.8 ps, no slew miss, no swap
=================================== ===================================

The slew misses of the touch-ups are counted against the round's 20%
margin. Three slice sign-offs failed on the way. At d4de672 the slice
failed on setup (-2.9 ps at ``g_entry[4].u_entry.early_first[0]``), which
the two-corner touch-up had read at +1.1 ps, and on six pins of ``net9674``
over the kit's 320 ps slew limit. At 7f651b9 the sign-off touch-up mended
setup and the slew at SS but not at FF (325.7 ps), and the stream was the
earlier one, so LVS failed as well. At 0ac111f the second round left two
nets over the limit, ``net9870`` up to 362.7 ps. The split stage of d48e0de
mended both.

2 Slice Sign-off
================

Slice sign-off at d48e0de, from the clone, read::

    SIGNOFF FAIL isq_slice (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every check of the slice passed. The record check compares the figures with
``runs/signoff.csv``, which holds those of release 1.0.1, and fails on the
figures that the repairs moved:

.. code-block:: text

   fail cell_area_um2: 4838.3, recorded as 4342 (within 86.8)
   fail power_mw: 13.916, recorded as 12.35 (within 0.247)
   fail synth_cells: 27220, recorded as 24448 (within 489)
   fail timed_endpoints: 11564, recorded as 10828 (within 217)
   fail wire_length_um: 2.7389e+05, recorded as 2.4938e+05 (within 4.99e+03)

No record run was made for this build. The figures are listed in the
following table against slice sign-off 14 of clean build I.

======================== ==================== ====================
Figure                   Build I (6d4f7ef)    Build J (d48e0de)
======================== ==================== ====================
setup, SS                +5.833 ps            +2.822 ps
hold, FF                 +7.078 ps            +8.950 ps
storm power, TT          12.35 mW             13.92 mW
drop, worse rail         0.46% (3.24 mV)      0.48% (3.34 mV)
clock-pin slew, TT       54.8 ps              37.9 ps
mutants, all / control   30 of 30, 18 of 20   28 of 30, 20 of 20
cell area                4,342 um2            4,838 um2
======================== ==================== ====================

The storm run gives 6.0019 ops per cycle and a latency of 7 cycles, as
before. ``scripts/check_floorplan.py`` run by hand on the routed slice fails
on utilization: 0.570 net of the keep-out (4,877 of 8,554 um2) against 0.52
within 0.04, with SLVT at 9,837 of 35,211 cells (27.9%), signal wires up to
M6 and 8 chains of 355 or 356 flops. The check of ``make signoff`` and CI,
on the placed slice, passes. The routed slice is drawn in
``isq_slice_routed_j.png`` (``flow/slice/image.tcl`` on its ``final.odb``).

3 Top
=====

The top's synthesis grew from 16,458 to 21,705 cells, most of it the
grandparent compare of the dispatch register. Its stages up to detailed
placement were made once, at d4de672. Each change of the slice's final views
redid the top from its clock tree. At d48e0de the clock tree repair read
-4.9 ps at SS and the global route, with 0 overflow and 27.6% of its
resources used, -178.3 ps before its repair (the repair's own count gave
-197.6 ps at ``bus_tag_d1[37]`` on its scan enable pin, 2,322 endpoints) and
-120.4 ps after it, at ``u_csr.snapshot_q[6]``, again a scan enable pin.
The incremental global route that follows the repair then stopped the stage
at 08:45, and the make with it (exit 2)::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (285, 493) usage=65535 limit=3300

4 Top Global Route Read Again
=============================

The stage's route was made again by hand on the build's
``4_2_cts_repair.odb``, with the stage's views, flow SDC, layer adjustment
and router options at 8 threads (12 min 49 s), and read at SS on the global
route's parasitics, the slice scan inputs set aside as in the stage. It
reproduced the stage: 0 overflow, 596,906 um of wire, worst slack
-178.27 ps. Of the 2,135 endpoints under zero, 1,746 start at ``scan_en``
and 329 at ``test_mode``; 60 are functional, the worst of them as follows.

=============================================== ============================== =========
Endpoint                                        Startpoint                     Slack
=============================================== ============================== =========
``iss_op[88]`` (29 issue outputs)               ``iss_valid[1]``               -35.5 ps
``u_steer_4.op_q[70]`` (22 steering registers)  ``bus_tag_d1[13]``             -33.4 ps
``u_slice_4/bc_in_valid[3]`` (8 slice inputs)   ``u_slice_3/bc_out_valid``     -13.9 ps
=============================================== ============================== =========

The ``scan_en`` path runs from the port (170 ps of slew into 53.8 fF)
through eleven buffers along the spine, about 700 ps in all, to the scan
enables at the west end, where the flow SDC timed it against one ``clk``
period. Both controls are constant in every sign-off mode. The slice's flow
SDC gives them four periods of setup; the top's did not, so the stage's
repair spent itself on them and left the functional paths. The steering
paths start at the dispatch register's bus copies, which the grandparent
compare added. Commit 0023712 gives the top's flow SDC the slice's
multicycle (and a four-period bound to the ``hclk`` registers, which the
crossing bound would otherwise take), and lets the global-route stage route
from scratch when the incremental update stops on a wrapped usage count
(GRT-0228 or GRT-0229 with 65535), as it did here.

The build was continued in the same folder at 0023712 from 14:30, with the
slice's repair scripts of d48e0de kept (``flow/slice.mk`` and
``flow/slice/eco*.tcl``), since cacf385 reorganised them into shared
procedures with the same databases, and checking them out would have redone
the slice's repair stages. The top was redone from placement.

5 Top at 0023712 and e478173
============================

At 0023712 the top's clock tree repair read +3.3 ps at SS and +8.7 ps of
hold at FF (flow SDC). The global route closed with no overflow and read
-69.6 ps at SS over all paths, -29.0 ps over the functional ones
(``iss_valid[1]`` to ``iss_op[94]``; then a slice output into
``u_steer_4.op_q[168]`` at -23.9 ps and ``bus_tag_d1[48]`` into
``u_steer_4.op_q[64]`` at -16.1 ps), the rest being the slice scan inputs
that the repair sets aside. The repair then stopped the stage in its first
batch of buffers::

    [ERROR GRT-0183] Net net19512: heap underflow during 3D maze routing.

``net19512`` is not in the stage's input database (its highest such name is
``net19471``), so the repair had made it. Three trials of the stage's script
on the same ``4_2_cts_repair.odb`` at 7 threads each read as follows.

================================================ ============================ ==========================
Trial                                            Route, SS setup              Repair
================================================ ============================ ==========================
repair without ``-start_incremental``, then      -69.6 ps                     GRT-0183 on ``net19512``
route from scratch
clock roots' non-default rules taken off (7      -78.4 ps                     GRT-0183 on ``net19476``
nets)
route without ``-resistance_aware``              -390.0 ps (FF hold -12.9 ps) stopped by hand
================================================ ============================ ==========================

Commit e478173 therefore takes the repair out of the global-route stage:
the route is kept as it closes, and repair waits for the round after
detailed routing, which times extracted wires. The build was continued at
e478173 from 15:38 and stopped by hand at 17:25, in the detailed routing of
the touch-up (``5_4_electrical``). Its global route read -29.0 ps at SS and
+3.8 ps of hold at FF with no overflow; detailed routing ended with 0
violations at 16:20. The round's and the touch-up's own lines, at SS on the
flow SDC, were::

    eco_before         setup  -172.2 ps  tns -11009.8 ps  hold    3.1 ps  slew misses 261  cap misses 0
    eco_rebuilt        setup   -83.5 ps  tns -11154.4 ps  hold    0.4 ps  slew misses 209  cap misses 0
    eco_flavours       setup    15.1 ps  tns      0.0 ps  hold    0.4 ps  slew misses 65  cap misses 0
    eco_repaired       setup    15.1 ps  tns      0.0 ps  hold   10.0 ps  slew misses 65  cap misses 0
    electrical_before  setup   -16.4 ps  tns    -19.8 ps  hold    2.5 ps  slew misses 63  cap misses 0
    electrical_repaired setup    10.3 ps  tns      0.0 ps  hold    5.7 ps  slew misses 22  cap misses 0

The round added 655 cells. Before it, the worst path was the scan input
``scan_in[64]`` (-172.2 ps), then the dispatch register's bus copies into
the steering registers (``bus_tag_d1[36]`` to ``u_steer_6.op_q[152]``,
-83.5 ps). After the round's routing, its extraction read -16.4 ps, and
most slew misses were slice ``wr_op`` inputs against their 50 ps limit.
``isq_top_route_j.png`` draws the routed top after the round
(``5_3_eco.odb``). The touch-up's routing, the swap, fill, stream and
sign-off were not reached.

6 Top at 9cd7421
================

The build was continued in the same folder at 9cd7421 from 19:48 on
2026-12-24, with the slice's repair scripts of d48e0de kept as before. The
top was redone from placement, since d71cc99 changed comments in three of its
stage scripts. It repeated the stages of section 5 to the figure: global
route -29.0 ps at SS, the round's and the touch-up's lines as listed there.
The touch-up's routing ended, and the flavour swap swapped 17 cells to LVT,
for +11.6 ps at SS, +5.4 ps of hold at FF and +11.3 ps at TT on the flow SDC.
Fill and stream followed.

Top sign-off was stopped by hand at 22:11, during its DRC and mutant runs.
By then 24 checks had passed, slack among them (30 of 30 items), and one had
failed, electrical::

    fail slew/func/SS: 25 pins over; worst load_slew4194/A 0.593 ns (at most 0.32), u_csr.snapshot_q[13]$_DFFE_PP_/SE 0.5927 ns (at most 0.32)

The same misses stood in every mode and corner. All but three are on the
scan enable and test mode trees and on two scan data nets; the three others
are slice data inputs (``u_slice_0/wr_op[38]`` at 51.7 ps against the
slice view's 50 ps). The tree nets run between two channels, which the
router must reach along the spine, since the slices block M1 to M7:
``net4317``, from a buffer in the east channel to one in the middle channel
80 um west, both near the north edge, had about 300 um of wire on M2 and
M3. The touch-up had upsized both to BUFx16f, the largest, and
``repair_design``, which times a straight estimate, left them. Before
e478173 the global route's repair timed these nets on the global route's
wires.

A trial of the touch-up's repair on the round's database and extraction
(4 threads, no routing) with the change below left no slew miss on its
estimates. The change (65f3e18) gives the touch-up two
steps, in ``flow/top/eco_timing.tcl``:

- a slice data input over 45 ps counts as a miss for the upsizing passes,
  a tenth inside the view's 50 ps, which the touch-up's own route had eaten;
- each net still over a limit after the upsizing passes whose driver is a
  port or at its largest size, or whose worst load is over 400 ps, is split:
  its farther half of loads goes to a chain of BUFx4f buffers at most 50 um
  apart along the path through the spine. On the round's result it split
  six nets (``net4317``, ``net4279``, ``test_mode``, ``net4197``, the scan
  data nets ``eco_net_129`` and ``net17145``) with 41 buffers.

7 Top at 65f3e18 and 23366c3
============================

The build was continued with the files of 65f3e18 from 22:11; the round was
redone, since its script changed, and gave the figures of section 5 again.
The touch-up split six nets with 41 buffers and read, on its estimates::

    electrical_repaired setup    10.3 ps  tns      0.0 ps  hold    5.7 ps  slew misses 0  cap misses 0

The swap swapped 21 cells to LVT (+10.7 ps at SS, +5.4 ps of hold at FF on
the flow SDC). The swapped database, read by hand on the touch-up's
extraction with the functional SDC at SS, still had nine pins over their
limit: ``u_csr.snapshot_q[31]/SE`` at 455.9 ps, ``wire4279/A`` at 442.1 ps,
``u_reset_sync.stage1_q/SI`` at 381.8 ps, ``_29446_/A`` at 377.7 ps and
``u_slice_0/wr_op[38]`` at 58.4 ps among them. The split had moved the
farther half of each net's loads, but both loads of ``net4317`` lay 80 um
from its driver, and the one left behind, ``wire4279/A``, stayed on the long
wire. The snapshot scan enables spread 80 um from the end of their chain.
And the 45 ps target had upsized ``_29446_``, the INV before
``u_slice_0/wr_op[38]``, to INVx4, whose input, fed over 68 um from
``u_steer_0.op_q[38]``, then slowed to 378 ps, so that the slice input read
58.4 ps where it had read 51.7 ps. The top sign-off begun by the make was
stopped, and 23366c3 changes the split: every load more than 50 um from the
driver goes to the chain, the chain's last buffer is split again when its
loads spread farther than that, a chain between two points of the spine
runs straight along it, and the net into the driver of each slice input over
45 ps whose own input is over 150 ps is split instead of the driver being
upsized. A trial of the touch-up's repair on the round's database (6 threads,
no routing) split 17 nets with 65 buffers, 11 of them feeds of slice inputs,
and left five with every load within 50 um; the worst setup slack into the
slice ``wr_op`` inputs stayed at +30.7 ps. The build was continued at
23366c3 from 23:38.

The build continued at 23366c3 redid the round (the figures of section 5
again). The touch-up split the same 17 nets with 65 buffers and added 108
cells in all, read +10.3 ps at SS and +5.6 ps of hold at FF with no slew miss on its
estimates, and its detailed route ended with 0 violations. Its extraction,
read by hand with the functional SDC at SS on the swapped database, had two
pins over their limit, both slice data inputs: ``u_slice_6/wr_op[146]`` at
50.8 ps behind a BUFx5 in RVT, and ``u_slice_4/wr_op[62]`` at 50.2 ps behind
an INVx1 in LVT, fed by ``u_steer_4.op_q[62]`` (174.6 ps at the INV's input).
The make's top sign-off was stopped before it read them. Commit 19cfc0b
gives the swap stage a slew pass that needs no routing: LVT to the RVT
driver of such a pin and to the RVT cells feeding it, then SLVT to the LVT
cells feeding the driver. A trial session on the swapped database read
52.2 ps with the INV in SLVT and 47.3 ps with its feeding flop in SLVT. The
build was continued at 19cfc0b from 01:17 on 2026-12-25: the swap gave
``place12341`` LVT and ``u_steer_4.op_q[62]`` SLVT, swapped nothing for
setup, and read +10.1 ps at SS and +5.5 ps of hold at FF on the flow SDC
with no slew or capacitance miss at SS, TT or FF. Fill and stream followed.

8 Slice Utilization
===================

The specification asks for a tile at 52% utilization net of its keep-out,
and ``scripts/check_floorplan.py`` holds the slice to 0.52 within 0.04. Run
by hand on the routed slice of this build (``final.odb``, slice at d48e0de)
on 2026-12-24, it fails on that item alone::

    utilization net of keep-out  0.570 (4877/8554 um2)    FAIL  (0.52 within 0.04)

Release 1.0.1 routed the slice at 0.512 (4,381 of 8,554 um2). The check of
``make signoff`` and CI reads the placed slice and adds the 4% clock-tree
allowance, and it passes. The miss is listed in ``signoff/pending``
(``slice-utilization``) and in the README's table of targets.

``scripts/cell_area.tcl`` on the same database (``slice_cell_area_j.txt``)
gives 4,876.9 um2 of cells without fill, of which 1,041.5 um2 are scan
flops and 998.0 um2 buffers: 234.3 um2 from placement repair, 199.4 um2
from rebuffering for setup, 225.7 um2 in the broadcast trees and 120.0 um2
of hold buffers, 1,183 of whose loads are scan inputs. Synthesis grew from
3,335 to 3,695 um2 with the repairs (section 1), and the rest follows the
larger netlist through scan, repair and the trees.

Attempts, both on 2026-12-24:

- ``repair_timing -recover_power 100`` (the resizer's downsizing of cells
  with slack) on ``final.odb`` at SS, once on its extraction and once on
  placement estimates, 4 threads each: both stopped with a segmentation
  fault in the first iteration, so no area figure came out of it.
- An outline derived again at 52% from the repaired netlist, as the
  specification derives it in section 9.1, was not made: it needs both
  levels laid out again, and the locked outline goals (slice die area 9,000
  to 9,093 um2, top die at most 94,330 um2) changed to match, which a
  project file cannot do.

9 Sign-off of the Repaired RTL
==============================

The record and release runs were made from the project's checkout, where the
lock is compared, with its build folder linked to this build's. The slice's
record run (22:36 on 2026-12-24, after 55a9ed0's pending row was written)
wrote the slice's figures to ``runs/signoff.csv`` and failed only on the
pending row ``isq_slice:record``, under which nothing failed any more, so the
row was removed. A first slice release run was stopped at 23:38 when
processes of the stopped make were killed by name and took some of its own
with them; it was begun again at 00:21 and read::

    SIGNOFF PASS isq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A top record run begun at 01:07 on the top of 23366c3 was stopped with the
make at 01:10 (section 7). The top's record run begun at 01:23 on the top
of 19cfc0b read::

    SIGNOFF PASS isq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

======================== ==================== ====================
Figure                   Slice release run    Top record run
======================== ==================== ====================
setup, SS                +2.822 ps            +10.133 ps
hold, FF                 +8.950 ps            +5.490 ps
shift setup, SS          +8,826.8 ps          +565.5 ps
storm power, TT          13.92 mW             133.65 mW
drop, worse rail         0.48% (3.34 mV)      0.85% (5.94 mV)
clock-pin slew, TT       37.9 ps              46.3 ps
mutants, all             30 of 30             29 of 30
mutants, control         20 of 20             20 of 20
cell area                4,838 um2            4,213 um2
======================== ==================== ====================

The top's worst setup path is the broadcast from ``u_slice_1`` to
``u_slice_7``; its ``hclk`` group reads +725.5 ps, from ``hresetn`` to
``count_select[2]``. The surviving top mutant is mutant 0 of the earlier
draw, bit 1 of ``write_seen_b`` of ``u_slice_3`` entry 1 held at 0 on a
write (``rtl_repairs.rst``, section 3).

The project checks of the make continued at 19cfc0b read as follows. That
make's own sign-off runs read the clone's ``signoff/pending`` and
``runs/signoff.csv`` of 9cd7421: its slice run was open on the record check
and its top run failed on it alone (cell area 4,213 against 3,466.8 um2,
133.65 against 117.76 mW, 21,697 against 16,450 synthesized cells, wire
529,950 against 469,620 um), so the make exited 1 after every step.

================ ==========================================================
Check            Result
================ ==========================================================
shift simulation 8 of 8 slice chains, 74 of 74 top chains
four-state       0 unknown bit-cycles, RTL and netlist
top floorplan    pass, SLVT 1 of 37,587 top cells
slice floorplan  pass on the placed slice (0.550 with the tree; SLVT 6,219
                 of 32,250); fails by hand on the routed slice (section 8)
clock gates      24 of 24, test enable on ``scan_en``
flat timing      SS func +6.8 ps, FF func hold +5.5 ps, SS shift +565.5 ps,
                 FF shift hold +5.5 ps, no failing endpoint
combined drop    1.496% VDD at ``u_slice_0``, 1.222% VSS at ``u_slice_1``;
                 0.920% and 0.806% next to the keep-outs
================ ==========================================================

A top release run, begun at 02:10 on the same build, read::

    SIGNOFF FAIL isq_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

Its record check passed on the figures that the record run had written. The
levels check reads the slice's sign-off folder of the build, which then held
the make's own slice run, open on the clone's older pending rows; a release
needs the slice's run there to pass. The slice's sign-off was not run again
into that folder from the project's checkout, for lack of time, so no top
release run has passed.
``make handoff``, its checks and ``make ir-results`` were not run on this
build.
