..
   ==========================================================================
   slice_floorplan.rst
   Outline, pins, grid and scan chains of the slice
   ==========================================================================

=================================
Durgan-ISQ Slice Floorplan
=================================

The slice ``isq_slice`` is hardened once and placed eight times. Its outline
is a 1:1.6 rectangle whose short south edge faces the spine in R0. All signal
pins lie on that edge, and a 12 x 12 um keep-out for the droop monitor takes
the north-east corner. The flow scripts in ``flow/slice`` derive the figures
below from the synthesized netlist and ``flow/slice/settings.tcl``.

1 Outline
=========

The outline was frozen at RTL freeze at 75.168 x 120.960 um (9,092 um2,
aspect ratio 1.609), sized for 52% utilization of the core net of the
keep-out, and is set in ``flow/slice/settings.tcl``. The cell area of the
synthesized netlist is raised by the scan swap, counted from the area of
``SDFHx1`` over ``DFFHQNx1`` for each flop, and then by 20% for repair and the
clock tree: port buffers and setup repair added 16% at the first placement of
24 entries, and the tree is taken as 4% more. The core has a margin of
1.08 um on all sides. The die width is a multiple of 0.432 um, which holds
the site (0.054 um) and the M3 and M5 tracks, and the height a multiple of
2.16 um, which holds the rows (0.27 um) and the M4 tracks.

The floorplan stage reports its estimate against the frozen outline, as
given in the following table for the RTL at the head (clean build K).

=========================== ============ ====
Item                        ENTRIES = 24 Unit
=========================== ============ ====
cell area after synthesis   3695         um2
flops                       2844
area added by the scan swap 207          um2
placed estimate (plus 20%)  4683         um2
net core                    8554         um2
estimated utilization       0.547
=========================== ============ ====

``scripts/check_floorplan.py`` holds the utilization to 52% within 4 points.
On a database without a clock tree, as in continuous integration, it adds
the tree's 4% to the placed cell area first.

2 Keep-out
==========

The keep-out is the die's north-east 12 x 12 um. It holds a placement
blockage and a routing obstruction on each layer from M1 to M7, and rows that
reach it stop one site short of it. The supply grid is cut at the
obstructions, so no rail or strap enters the corner.

3 Pins
======

The signal pins alternate between M3 and M5 on the south edge, each on a track
of its layer. The pin groups are listed from west to east in the following
table.

=============== ================================================================
Group           Ports
=============== ================================================================
west            ``scan_in``, ``wr_valid``, ``wr_op``, ``rst_n``, ``cfg_early_en``,
                ``test_mode``, ``scan_en``
middle          ``bc_in_*`` lanes 0 to 3, ``bc_out_valid``, ``bc_out_cancel``,
                ``clk``, ``bc_out_tag``, ``bc_in_*`` lanes 4 to 7
east            ``iss_valid``, ``iss_op``, ``credit``, ``empty``, ``scan_out``
=============== ================================================================

The clock pin is at the centre of the edge. The west group is the densest, so
it sets one pitch for the west and middle groups, and the east group is spread
over the rest of the edge.

4 Supply Grid
=============

M1 and M2 carry the rails of the rows. Straps run on M5, M6 and M7, and the M7
straps are the slice's supply pins, which the top joins from M8. The M6 to M7
vias use a cut pitch of 0.078 um, because the default pitch breaks the via
spacing rule of the kit. The straps are listed in the following table.

======= =========== ============ ========== ===========
Layer   Width (um)  Spacing (um) Pitch (um) Offset (um)
======= =========== ============ ========== ===========
M5      0.120       0.072        5.4        0.300
M6      0.288       0.096        5.4        0.513
M7      0.544       0.448        10.8       1.728
======= =========== ============ ========== ===========

Well taps (``TAPCELL_ASAP7_75t_R``) stand at both ends of each row and every
25 um along it.

5 Scan Chains
=============

Synthesis maps all flops to ``DFFHQNx1``, and the scan stage replaces each
with ``SDFHx1`` of the same Vt, keeping its name. After global placement the
flops are split into eight vertical stripes of equal count, west to east. Each
chain runs north on the west half of its stripe and back south on the east
half, so that both ends lie near the spine edge. Chain *k* starts at
``scan_in[k]`` and ends through a buffer at ``scan_out[k]``. At 24 entries the
chains hold 355 or 356 flops, under the limit of 400.

6 Broadcast Distribution
========================

Each of the 80 broadcast inputs (``bc_in_tag``, ``bc_in_valid`` and
``bc_in_cancel``) feeds the compare gates of every entry, about 150 to 260
loads for a tag bit, spread over the whole slice. Left to timing-driven
placement and repair, a tag bit reached its farthest compare gate through a
chain of six or seven buffers, in about 175 ps. After global placement
``flow/slice/broadcast.py`` removes the buffers on these nets and builds each
tree from its placed loads, as listed in the following table.

========== ============================= =====================================
Level      Cell                          Placement
========== ============================= =====================================
leaf       ``BUFx6f_ASAP7_75t_L``        centre of at most 20 loads
branch     ``BUFx8_ASAP7_75t_L``         centre of at most four leaves or
                                         branches
root       ``BUFx12f_ASAP7_75t_L``       at the input pin
========== ============================= =====================================

The loads are grouped by recursive bisection across the longer side of each
group, cut at the rank that leaves both halves whole groups. A tag bit gets
about ten leaves and three branches, so every load is three buffers from its
pin. Repair may size these buffers and change their Vt like any other cell.

7 Clock Tree
============

``clk`` drives 668 flops directly and 24 clock gates (``ICGx1_ASAP7_75t_R``),
one in each entry, and each gate clocks the 83 payload flops of its entry.
Before the tree is built, each gate is moved to the centre of its registers.
The tree is built by OpenROAD's tree builder with the settings in the
following table.

==================== ===============================================
Setting              Value
==================== ===============================================
root buffer          ``BUFx12f_ASAP7_75t_L``
tree buffers         ``BUFx4``, ``BUFx6f`` and ``BUFx8``, all LVT
sink clusters        at most 16 sinks within 25 um
dummy loads          none
wire layers          M4 to M6, estimated at 19 ohm/um (M5)
trunk rule           double spacing on M4 to M6
leaf rule            default
==================== ===============================================

The limit that shapes the tree is the kit's clock-pin slew of 60 ps at the
typical corner. Leaves of 16 sinks within 25 um need no buffer above x8, so
the larger cells are left to the root, where the builder also uses
``BUFx12f``. On the slice of this pass the tree holds 359 buffers (189
``BUFx12f`` and 170 ``BUFx8``). Dummy loads are not used for balance,
because each one is switched load that the grid carries in the storm run.
LVT is chosen over RVT for a shorter insertion delay, which also shrinks the
share of the 5% derate in the latency.

The clock is routed on M4 to M6 because M2 and M3 carry the cell pins and most
of the signal wiring, and M4 to M6 have about half their resistance per um
(20, 19 and 12 ohm/um against 46 and 36). The trunk nets, which drive only
clock buffers, get a rule of double spacing on those layers, which keeps
neighbours off them and lowers their coupling. Their width stays at the
default, because twice the M4 or M5 width is not in the kit's width tables. Leaf nets keep the
default rule, so that the dense M1 clock pins are still reached on M2 and M3.
The rule is assigned after repair, since repair on a tree that carries the
builder's own rule stops with ODB-0445.

The builder puts the 24 gates on a branch of their own and balances the gated
flops against the free ones. Each gate's subtree spans its entry's payload,
about 40 x 80 um, so the gates' CLK pins are reached about 160 ps before the
flops at the slow corner, and the enable check of each gate (``ENA``) loses
that time. Setup repair after the tree closes those paths.

Port budgets count from the mean clock arrival over all registers, and the
5% derate moves a launch at an input or a capture at an output by 5% of the
latency against that mean. With about 240 ps of latency this costs the
broadcast inputs and outputs about 12 ps each, which the pin-to-register
paths must carry.

8 Routing and Abstract
======================

Signals are routed on M2 to M6 and the clock on M4 to M6. Global routing
reduces the capacity of each layer by the adjustments in the following table,
which keep the dense lower layers free for the detailed router's pin access.

======= ==========
Layer   Adjustment
======= ==========
M2      0.45
M3      0.30
M4      0.15
M5      0.15
M6      0.15
======= ==========

M6 carries little signal wiring, because its straps and wider pitch leave it
two thirds of the global router's capacity on M5, and the router prefers the
lower layers. The tenth of the nets with the least slack are therefore routed
with the layers' resistance in view (``-resistance_aware``), which moves the
long ones to M4 to M6. On the clock-tree database of the first pass on the
frozen outline this took the global-route estimate from -20.8 to -9.5 ps and
its total negative slack from -339 to -73 ps at SS, with the flow constraints.
The broadcast trees' root and branch nets, which cross the slice and feed only
buffers, are given the clock layers M4 to M6 (the router keeps nets of the
CLOCK type there). Because routing took 26 ps of setup slack more than global
routing showed on clean build B (-2.0 ps at global route, -28.0 ps on the
extracted wires before the repair round), repair at global route always runs,
to a setup margin of 30 ps. On clean build B's clock-tree database these two
changes took the worst broadcast input path at global route from -4.1 to
+8.4 ps (functional SDC) for 201 buffers and 974 resized cells. The kit's technology LEF has no antenna rules, so the antenna
check finds nothing by construction. Fill cells (``FILLER`` and
``FILLERxp5``, RVT) are placed after detailed routing. The one-site
``FILLERxp5`` fits any gap, so no row is left with an opening.

Routing costs the slice's broadcast paths setup slack that global routing
does not show, and a repair that buffers a net and routes it again among
fixed wires has lost more than it gained. The repair round on the routed
slice (``flow/slice/eco.tcl``) therefore works first by flavour: on every
path within 15 ps of a setup miss it gives each cell, registers included,
its next faster flavour (R to L, L to SL, SLVT kept under 35% of the
cells), which moves no pin and no wire, and it times each pass on the
extracted wires. Buffers and sizes then repair slew, what is left of setup
and hold; only the nets that they change, and those of the cells beside the
changed ones, are routed again. The round's result is extracted once more
and touched up by flavour alone, with the functional SDC; where paths are
left within 5 ps of a miss with every cell at its fastest flavour, the leaf
buffer that clocks the worst one's capture register is given a slower
flavour, as long as setup improves and hold at SS and FF does not fall
below the smaller of its value and 6 ps, the margin by which flat timing
reads hold inside a block worse than the block alone; a leaf that fails
this is not tried again. Both sessions read the SDC after the extracted
wires, because the SDC measures the port budgets from the clock pin of mean
arrival that it picks when it is read. The round's settings are in
``flow/slice/eco_settings.tcl``. On a slice built from an empty folder the
round ends 8.8 ps short at SS (``runs/clean_rebuild_pass.rst``).

The round and its touch-up run twice, the second time on the first one's
result and extraction, because a net that a round routes again can come out
longer than its estimate. The round buffers a net by the slew at its driver,
so a long net can still break the kit's limit at its far loads with its
driver at the largest size. A split stage (``flow/slice/eco_split.tcl``)
then gives every net with a load over 95% of the limit at SS or FF a
``BUFx12f_ASAP7_75t_SL`` that takes the loads beyond the median distance
from the driver, placed at their centroid, legalizes the new buffers alone
and routes their nets and those of their neighbours again. In clean build J
it split two nets of the write-port grandparent tags.

The round and the touch-up load SS and FF in one session, which can time a
path at SS a few picoseconds better than a session of SS alone on the same
wires, as sign-off times it (3.6 ps on one path of clean build J). A last
touch-up (``flow/slice/eco_signoff.tcl``) therefore reads the split's result
and extraction at SS alone. It gives the driver of every pin over its
slew limit its next faster flavour, swaps the cells of every path within
3 ps of a setup miss, and slows the capture leaf of a path that has no faster
flavour left, keeping a leaf swap only if the worst setup slack rises. The
clock tree is found from the ``clk`` pin, so the broadcast trunks, which are
typed CLOCK only for their layers, take part. Hold at FF is judged by the
final reports and by sign-off.

The top reads the routed slice through an abstract LEF and three Liberty
views. The LEF has the signal pins on M3 and M5, the M7 straps as the supply
pins, and an obstruction over the whole tile on each layer from M1 to M7, so
the top routes over a slice only on M8 and M9. Each Liberty view is written in
an OpenROAD session of its own with one corner loaded and the extracted
parasitics, from the functional SDC without its driving cells.
The input constraints of a view are scalars, taken at the input slew of that
SDC, and its clock-to-output arcs are the longest paths. Flat timing of top
sign-off 6 showed what both hide (``runs/boundary_views.rst``): a slice pin at
the end of a 248 ps top wire, whose slew cost the capturing slice some 40 ps
that a view taken at zero slew did not show, and a 167 ps path out of a slice
at FF where the fast view gave 304 ps. The slow and typical views are
therefore taken with the data inputs at 50 ps of slew, every view gives each
data input a ``max_transition`` of 50 ps, which the top's repair and sign-off
then hold its wires to, and the fast view's clock-to-output tables are the
shortest paths' arrivals at each load of their index.
