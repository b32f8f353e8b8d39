..
   ==========================================================================
   top_backend.rst
   Top clock tree, routing and stream
   ==========================================================================

==============================================
Durgan-ISQ Top Clock Tree, Routing and Stream
==============================================

The placed top ``isq_top`` is taken to a routed database and a merged GDS by
the stages of ``flow/top.mk`` that follow placement. Every stage reads the
database of the one before it, writes its own under ``build/isq_top/``, and
runs OpenROAD on eight threads, detailed routing and the repair round on
fourteen. From the clock tree on, each session loads the
slow (SS) and fast (FF) corners of the kit and of the slice views, sets
``::clock_tree_built`` and reads the flow SDC, so that the port budgets count
from the mean register arrival of the built tree.

1 Clock Tree
============

1.1 Structure
-------------

``clk`` and ``rst_n`` enter at the north edge of the centre channel. ``clk``
drives two branches from its port, as listed in the following table.

================ ============================================ ===============================
Branch           Sinks                                        Built by
================ ============================================ ===============================
registers        every top flop on ``clk``                    ``clock_tree_synthesis``
slices           the eight ``u_slice_*/clk`` pins             ``flow/top/cts.tcl``
================ ============================================ ===============================

The slice pins are taken off ``clk`` while the tree builder runs. Left on it,
they formed a macro tree with one buffer for four slices, about 250 um of wire
to each pin, and the builder then delayed every register to match that tree.
The slice branch has three levels of ``BUFx16f_ASAP7_75t_L``: a trunk buffer
under the centre channel in the middle of the spine, one buffer for each pair
of columns, and one buffer in the spine 2 um from each slice clock pin.

``hclk`` has its own small tree for ``isq_csr`` and the counter snapshot, 64
flops under the centre channel, built in the same call.

1.2 Buffers and Wires
---------------------

The tree uses ``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` in LVT, with
``BUFx16f_ASAP7_75t_L`` at the root. LVT keeps the insertion delay short
without the leakage of SLVT, which the top does not use. Clock wires are
estimated on M5 (19 mohm/um, against the kit's default of 51 mohm/um for clock
wires) and routed on M4 to M7, the layers above the cell pins that the
slices leave open in the spine and the channels. The clock-pin slew limit of
sign-off is 60 ps at the typical corner. Sink clusters hold at most 30 sinks
within 50 um: at 60 um two clock pins read 63.5 ps at TT after routing.

The builder can leave a branch buffer far from the loads that it drives: one
stood 85 um east of its 20 leaf buffers at the west end of the spine, and
their inputs read 400 ps of slew once routed. After the builder, every clock
net whose buffer lies more than 40 um (Manhattan) from its loads' centre gets
a ``BUFx16f_ASAP7_75t_L`` at that centre, which drives all the loads. The
leaf balance below takes up the added delay.

1.3 Balance
-----------

The slice view gives the slice's own insertion as the ``max_clock_tree_path``
of its clock pin, and its arcs count from that pin. A slice register is
therefore clocked at the arrival at the slice pin plus that insertion, and the
top balances this sum against the mean arrival at its own registers:

*t*\ :sub:`slice pin` + *t*\ :sub:`insertion` = *t*\ :sub:`registers`

The tree builder leaves about 120 ps at SS between the dense west end of the
spine and the centre columns. ``flow/top/cts.tcl`` therefore gives each early
leaf buffer a chain of ``BUFx2_ASAP7_75t_L`` at its input, in two rounds, the
second with the step that the first one measured. The slice branch is then
balanced at SS by ``BUFx4_ASAP7_75t_L`` ahead of whichever branch is early,
until the mean offset is within half a step. The result is written to
``reports/cts_balance.txt`` for SS and FF, one line for the registers and one
for each slice pin.

1.4 Repair
----------

After the tree, ``repair_design`` and setup repair run with a margin of 10 ps
at both corners, and hold repair with a margin of 10 ps. The margin on hold
covers the few ps by which a slice's own hold reads worse in flat timing than
against its view. Hold repair may use the kit's delay cells (``HB1xp67`` to
``HB4xp67``, R and L), which the other stages leave out. The flow's
constraints give the dispatch inputs a minimum input delay of -10 ps: flat
timing counts their budget from the mean arrival over every register, the
slices' included, which was about 13 ps earlier at FF than the top's own
mean, and their hold read -3.8 ps there. The dispatch inputs
reach their registers through an input buffer only, so nearly every one needs
hold delay, and with plain buffers the west end of the spine became too
crowded for global routing. Detailed placement then legalises the new cells.

2 Routing
=========

Signals route on M2 to M7 and the clock on M4 to M7. The slices block M1 to
M7 except at their pins, so the top's wiring runs only in the spine and the
channels. A net between two channels, such as a scan net from a slice pin to
the scan ports of the east channel, must run down one channel, along the spine
and up the other.

Global routing uses the kit's layer adjustment of 0.25 on M2 to M7. The tenth
of the nets with the least slack, the spine's long wires among them, are
routed with the layers' resistance in view (``-resistance_aware``), which
moves them to the upper layers. Global routing stops with an error while
overflow remains, and detailed routing starts only from a
clean global route. The stage does not repair on the global route's
wires: on the repaired RTL the router stopped every such repair in its first
buffers (GRT-0183), so repair waits for the round after detailed routing. Detailed routing runs up to 64 iterations and the stage
fails on any unrouted net. The ASAP7 technology LEF has no antenna rules, so
``check_antennas`` finds nothing and no diode is inserted.

Filler cells (``FILLER`` and ``FILLERxp5`` in R, L and SL) are placed after
routing, without decap cells, which could break the spacing to existing wires.
Each flavour is named, because the placer fills a gap with the implant of its
neighbours. ``global_connect`` then ties every supply pin. The final database
``final.odb`` and ``final.def`` are written before any parasitic extraction,
which would drop the router's patches.

3 Stream
========

``flow/top/gds.py`` streams ``final.def`` with KLayout and merges the layouts
of the kit's cells (R, L and SL) and of the slice (``build/isq_slice/final.gds``)
into ``final.gds``. The kit's ``.lyt`` names its LEF relative to the DEF's
folder, and a stream from elsewhere loses its vias with only a warning, so
the script gives every LEF by its full path. Each LEF abstract is emptied and
marked as a ghost cell before the layouts are read, so every cell is filled
once and the kit cells inside the slice layout are not doubled. The stage
fails on a cell without layout or an orphan cell.

4 Flow Stages
=============

The stages after placement are listed in the following table.

=================== ================================ =====================================
Target              Stage                            Output
=================== ================================ =====================================
``top-cts``         clock trees and balance          ``4_1_cts.odb``
                    setup and hold repair            ``4_2_cts_repair.odb``
``top-route``       global routing                   ``5_1_grt.odb``
                    detailed routing                 ``5_2_route.odb``
``top-eco``         extraction                       ``5_2_route.spef``
                    repair round                     ``5_3_eco.odb``
``top-final``       extraction of the round          ``5_3_eco.spef``
                    electrical touch-up              ``5_4_electrical.odb``
                    extraction of the touch-up       ``5_4_electrical.spef``
                    flavour swap                     ``5_5_swap.odb``
                    fill and supply connections      ``final.odb``, ``final.def``
                    stream                           ``final.gds``
``top-route-image`` picture of the routed top        ``runs/isq_top_route.png``
=================== ================================ =====================================

Each stage logs to ``build/isq_top/logs`` and writes its reports to
``build/isq_top/reports``.

The repair round works on the routed top, on its own extracted wires. It
rebuilds every scan path whose far end lies in the spine with three buffers
up its port's channel and one every 70 um along the spine, since repair on
estimates puts long-wire buffers on the straight line from the spine to the
scan ports, over the slices, and legalization moves them into other
channels; it moves clock sinks more than 40 um from their leaf buffer to the
nearest leaf; it holds every pin to 320 ps of slew, as sign-off does, and
repairs slew, setup and hold. Only new and resized cells are legalized. The
changed nets are routed globally again, and then every signal net is routed
in detail from its global route, since an incremental detailed route stopped
with DRT-1231 on nets that the round had not touched. ``runs/top_eco.rst``
records the round.
The round reads its SDC after the SPEF, since the SDC picks the clock pin of
mean arrival for the port budgets when it is read.

A net that the round routes again can come out longer than the wire it was
judged on. The electrical touch-up (``ELECTRICAL_ONLY`` in
``flow/top/eco.tcl``) therefore extracts the round's result in a session of
its own and repairs only slew and capacitance on it, and routes as the round
does. It gives the driver of each pin over its limit, and of each slice
data input over 45 ps (the slice's views allow 50 ps), the next drive
strength, pass by pass. The slices block M1 to M7, so a net between two
channels runs down one, along the spine and up the other, up to four times
its straight length on M2 and M3, and no drive strength mends it. Each net
still over a limit whose driver is a port or at its largest size, or whose
worst load is over 400 ps, is therefore split: its farther half of loads
goes to a chain of BUFx4f buffers at most 50 um apart along that path
(``split_long_nets`` in ``flow/top/eco_timing.tcl``). It writes its input
unchanged when nothing misses.
The flavour swap (``flow/top/eco_swap.tcl``) then extracts the touch-up's
result and swaps RVT cells on paths within 10 ps of a setup miss at SS to
the LVT cell of the same footprint, which needs no placement or routing.
For a pin still over its slew limit it gives LVT to the RVT driver and to
the RVT cells feeding that driver, and then SLVT to the LVT cells feeding
it (not to the driver itself, whose SLVT twin in the kit can give a slower
edge at SS).
Every legalization of the top reaches 45 um across and 125 um up, so that a
buffer that repair put over a slice reaches a channel
(``runs/clean_rebuild_pass.rst``).

5 Cells by Origin
=================

The top synthesizes to 21,705 cells (21,697 in sign-off's count, which
leaves out the eight slices), and its routed database holds 37,587 cells
besides fill, with the taps and without the slices. The cells of the routed
top of clean build K (named in the README) are listed in the following table
by the stage that added them, with their area and their share of the storm
power of the top's sign-off run, at TT. ``make top-cells``
(``scripts/top_cells.py``) writes the table from the stage databases and
that run, and fails when a cell has no power figure or the classes do not
add up to the run's total.

=============================================== ======= ========== ==========
Class                                           Cells   Area (um2) Power (mW)
=============================================== ======= ========== ==========
Synthesized logic                               17,691  2,106.6    4.362
Synthesized registers                           2,872   1,056.1    5.667
Tie cells                                       74      3.2        0.000
Port buffers, placement repair and scan stitch  1,161   84.9       0.647
Clock tree                                      558     79.4       2.634
Long-wire and repair buffers, global placement  5,657   588.6      8.227
Long-wire and repair buffers, placement repair  96      7.5        0.046
Long-wire and repair buffers, after the tree    10      1.1        0.012
Long-wire and repair buffers, repair round      179     25.6       0.236
Long-wire and repair buffers, touch-up          105     12.9       0.066
Hold buffers, after the tree                    1,721   175.6      0.378
Hold buffers, repair round                      50      5.1        0.007
Hold buffers, touch-up                          3       0.3        0.001
Scan path buffers, repair round                 566     66.0       0.038
Total of the top's own cells                    30,743  4,213.0    22.321
Slices (each with the 13.92 mW of its own run)  8       72,738.6   111.328
Taps                                            6,844   199.6      0.000
Fill                                            531,345 15,317.6   0.000
=============================================== ======= ========== ==========

The global placer's timing-driven repair adds most of the buffers, 5,657
cells with more than a third of the top's own power, on the long nets of the
spine between the slices. The global route stage adds no cell, since it
keeps its route without repair. The stages also removed cells: 64 tie cells
in the scan swap, 996 buffers of synthesis in global placement, 20 in
placement repair, 45 after the tree and the 140 detour buffers of the scan
paths that the repair round rebuilds.

The repair round moves 64 long-wire buffers, each the first cell on a scan
input's net, to stand beside its port as the port buffer of the rebuilt
path. They are counted above with the stage that added them (all 64 global
placement) and take 17.1 um2 and no storm power, since scan inputs are
constant in the functional mode. They stand at x 243.1 to 246.6 um and
y 283.5 to 288.6 um, 1.2 to 6.4 um below their ports on the north edge, and
were moved by 0.3 to 147.0 um. The round reports the change in its cell
count as cells added: 655 in the round of clean build K, the 795 cells of
the table's repair round rows less the 140 it removed.
