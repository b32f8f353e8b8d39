..
   ==========================================================================
   integration.rst
   What the chip must give the scheduler block
   ==========================================================================

============================
Durgan-ISQ Integration Notes
============================

Durgan-ISQ is delivered as one hard block, ``isq_top``, which holds eight
instances of the scheduler slice ``isq_slice`` in two rows around a horizontal
spine. The chip places it as a macro with its own C4 bump map and feeds it two
asynchronous clocks, the core clock ``clk`` at 850 MHz and the fabric clock
``hclk`` at 400 MHz. Port behaviour is specified in the Durgan-ISQ Interface
Specification and the budgets are derived in the Durgan-ISQ Timing
Constraints. This document gives what the block asks of its surroundings.

The block is built on the frozen outline of the Durgan-ISQ Block
Specification, section 9.1: slices of 75.168 x 120.960 um on a die of
325.296 x 289.980 um. The coordinates of sections 5 and 6 are those of that
outline. The clock insertion of section 2, the chains of section 4.2, the
storm power of section 5.3 and the views of section 7 are those of release
1.1, clean build K (``make signoff`` from an empty build folder at commit
7f684a5).

1 Ports and Budgets
===================

The ports are grouped by interface in the following table. A delay is the
time taken outside the block, counted from the clock edge as it arrives at the
block's registers (section 2). Every minimum delay is 0 ps. In the functional
mode ``clk`` has a period of 1176 ps and ``hclk`` 2500 ps, and in the shift
mode both have 10 ns.

================ ================================================ ====== ====== ======= ============== ==============
Interface        Ports                                            Dir    Edge   Clock   Delay, func    Delay, shift
================ ================================================ ====== ====== ======= ============== ==============
Core clock       ``clk``                                          in     north  --      --             --
Core reset       ``rst_n``                                        in     north  async   bound 1176 ps  bound 10 ns
Dispatch         ``disp_valid[5:0]``, ``disp_op[527:0]``          in     west   clk     530 ps         530 ps
Credit, wakeup   ``cred_return[7:0]``, ``wake_valid[7:0]``,       out    west   clk     590 ps         590 ps
                 ``wake_tag[63:0]``
Issue            ``iss_valid[7:0]``, ``iss_op[391:0]``            out    east   clk     590 ps         590 ps
Fabric clock     ``hclk``                                         in     north  --      --             --
Fabric reset     ``hresetn``                                      in     north  hclk    1250 ps        1250 ps
AHB-Lite         ``ahb_sel``, ``ahb_addr[11:0]``,                 in     north  hclk    1250 ps        1250 ps
                 ``ahb_trans[1:0]``, ``ahb_write``,
                 ``ahb_size[2:0]``, ``ahb_wdata[31:0]``,
                 ``ahb_ready``
AHB-Lite         ``ahb_readyout``, ``ahb_rdata[31:0]``,           out    north  hclk    1250 ps        1250 ps
                 ``ahb_resp``
Test control     ``test_mode``, ``scan_en``                       in     north  static  held at 0      held at 1
Scan, core       ``scan_in[72:0]``                                in     north  clk     600 ps         600 ps
Scan, core       ``scan_out[72:0]``                               out    north  clk     71 ps          600 ps
Scan, fabric     ``scan_in[73]``                                  in     north  hclk    600 ps         600 ps
Scan, fabric     ``scan_out[73]``                                 out    north  hclk    150 ps         600 ps
Supply           ``VDD``, ``VSS``                                 inout  M9     --      --             --
================ ================================================ ====== ====== ======= ============== ==============

The bound on ``rst_n`` is a maximum delay from the pin, into the first
synchronizer stage in the functional mode and into every register it resets
in the shift mode (section 3.1). A scan output has no budget outside the block in the
functional mode, because the tester captures it only in the shift mode.

The signal pins lie on M4 and M6 on the west and east edges, along the
spine. On the north edge the ``hclk`` and AHB-Lite group, with the ports of
scan chains 72 and 73, lies over the channel between columns 0 and 1,
``clk`` and ``rst_n`` over the centre channel and the other test pins over
the channel between columns 2 and 3, on M3, M5 and M7
(Durgan-ISQ Floorplan and Power Grid, section 4). The supply pins are on M9
(section 5.1).

The block is signed off with every input driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 6 fF, with 35 ps of setup and 8 ps of hold
uncertainty and 5% derating of cells and wires (Durgan-ISQ Timing
Constraints, section 2). The chip needs no phase relation between ``clk`` and
``hclk``, because every crossing between them is inside the block.

2 Clock Insertion
=================

The port budgets count from the mean clock arrival at the top's registers,
not from the clock pin. A chip register that launches into the block or
captures from it therefore sees the budgets of section 1 only when its own
clock arrives with that mean. The insertion delays of clean build K are
listed in the following table, in ps from the clock pin, for the functional
mode. The shift mode reads the same.

========= ============================================ ======= ======= =======
Clock     Sinks                                        SS      TT      FF
========= ============================================ ======= ======= =======
``clk``   top registers (2,807), mean                  389.7   289.7   234.2
``clk``   top registers, earliest                      358.6   271.0   220.4
``clk``   top registers, latest                        405.8   304.2   249.3
``clk``   slice ``clk`` pins (8), earliest             193.9   142.6   114.6
``clk``   slice ``clk`` pins, latest                   199.7   151.1   124.8
``clk``   slice's own insertion, slice timing view     222.4   165.3   134.3
``clk``   slice registers, pin and view                416.4   307.9   248.9
          to                                           422.2   316.4   259.1
``hclk``  top registers (65), mean                     62.1    45.8    37.1
``hclk``  top registers, earliest                      61.4    45.2    36.4
``hclk``  top registers, latest                        62.6    46.3    37.7
========= ============================================ ======= ======= =======

Each figure is the midpoint of a pin's early and late arrival, as the
sign-off timer takes its mean, and the means equal the clock arrivals of the
top's sign-off run. The slice's own insertion is the ``max_clock_tree_path``
of its timing view. ``make clock-insertion`` (``scripts/clock_insertion.tcl``)
writes the figures from the hand-off views, one corner a session.

3 Resets and Credits
====================

3.1 Core reset
--------------

``rst_n`` is asynchronous and active low, and may change at any time. It
passes a two-stage synchronizer on ``clk`` in the top, and each slice
registers the synchronized reset once more. The top's registers are therefore
reset at the second edge after the first edge that samples ``rst_n`` low, and
the slices' registers at the third. A first stage that goes metastable adds
one edge to both.

``rst_n`` must be low for at least eight ``clk`` cycles (9.408 ns), the rule
of the Durgan-ISQ Interface Specification, section 7.1, and rename clears its
credit counters while it is low. The synchronizer depth sets the least length
at four edges. The top's credit register shows its last credit in the cycle
before the top enters reset, and rename samples it at the edge at which the
top enters reset, two edges after the first edge that samples ``rst_n`` low,
or three with a metastable first stage. ``rst_n`` must still be low at that
edge for the credit to be cleared with the counter, so it must be low at four
consecutive edges. The rule of eight cycles is twice that. At 9.408 ns it
also spans more than three ``hclk`` periods, so the core reset state, which
reaches ``isq_csr`` through its own two-stage synchronizer on ``hclk``, is
seen there, and AHB-Lite accesses to counters respond ERROR while it lasts.

In test mode ``rst_n`` bypasses the synchronizer and the slices' reset
registers and resets every register directly.

3.2 Fabric reset
----------------

``hresetn`` must be deasserted synchronously to ``hclk``, because it is the
synchronous reset of ``isq_csr`` and passes no synchronizer. It may be
asserted asynchronously, and a reset must see at least one rising ``hclk``
edge. Its input delay is the 1250 ps of the other AHB-Lite inputs. While it
is low, ``ahb_readyout``, ``ahb_rdata`` and ``ahb_resp`` show the idle
response through gates, and the release moves none of them. The paths from
``hresetn`` to these outputs are false in the block's constraints, and the
chip's timing should treat them the same way.

3.3 Credits after reset
-----------------------

Rename holds one credit counter per slice, cleared by ``rst_n``, and spends
one credit for every op that it sends to a slice. Let edge *r* be the first
edge at which ``rst_n`` is sampled at 1. Every slice then owes ENTRIES credits
(24, readable in ``STATUS`` bits 15:8) and returns one per cycle, so
``cred_return[s]`` is 1 in every cycle from *r+3* to *r+26*, and further
credits follow as ops issue. A credit shown in cycle *t* can be spent from
cycle *t+1*, so the first op for a slice can be sent in cycle *r+4*. Rename
also keeps the rate rule of at most two ops for one slice in a cycle and *k+2*
in any *k* consecutive cycles (Durgan-ISQ Interface Specification, section 4).

4 Test
======

4.1 Scan protocol
-----------------

Scan is full, with 74 chains, each between its own ``scan_in`` and
``scan_out`` bit. During shift ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 100 MHz. The entries' payload clock gates take ``scan_en`` as
their test enable and are open during shift, and ``rst_n`` resets the core
directly (section 3.1). A bit shifted into ``scan_in[n]`` appears on
``scan_out[n]`` after as many shift edges as chain *n* has flops, inverted
when that number is odd. A load of the longest chain, of 356 flops, takes 356
shift cycles (3.56 us). Chain 73 runs on ``hclk`` and the others on
``clk``, and no chain mixes the two clocks. In the shift mode the block meets
every budget of section 1 at 10 ns (worst setup +565.5 ps and worst output
setup +8.329 ns at SS, top release run of clean build K).

Both sign-off modes hold ``scan_en`` and ``test_mode`` constant, so no
sign-off run times a change of either. The slice was placed and repaired with
a multicycle of four ``clk`` periods for setup from both controls (three for
hold, which keeps the hold check on its usual edge), because a 300 ps budget
at the functional period built a chain of a dozen buffers on ``scan_en``
(Durgan-ISQ Timing Constraints, section 5). The tester must therefore change
``scan_en`` or ``test_mode`` only while both clocks run at 100 MHz, and no
rising edge of either clock may come within four ``clk`` periods (4.704 ns)
after the change. A change at the falling edge of in-phase 100 MHz clocks
leaves 5 ns. The shift simulation (``make shift-sim``) asserts this rule at
every clock edge, and ``make checks-bad-inputs`` shows it failing with the
change 2 ns before an edge.

4.2 Chains
----------

The chains are listed in the following table. Chain *c* of slice *s* is
chain 8s+c at the top. It runs from ``scan_in[8s+c]`` to ``scan_out[8s+c]``
through the slice's own ports and holds no top flop.

============================== ====== ======== ====== ==========
Chains                         Clock  Level    Flops  Inverting
============================== ====== ======== ====== ==========
8s, 8s+2, 8s+4, 8s+6           clk    slice    355    yes
8s+1, 8s+3, 8s+5, 8s+7         clk    slice    356    no
64 to 70                       clk    top      318    no
71                             clk    top      319    yes
72 (channel registers)         clk    top      262    no
73                             hclk   top      65     yes
============================== ====== ======== ====== ==========

ASAP7's scan flop ``SDFHx1`` has only the inverted output QN, and every stage
passes SI to QN inverted, so a chain of odd length inverts. The lengths and
polarities are read from the chain lists that the flow writes: the slice's
``build/isq_slice/scan_chains.txt``, written by ``flow/slice/scan.py``, and
the top's ``build/isq_top/reports/scan_chains.txt``, written by
``flow/top/scan.py`` at the stitch stage of the top's placement. The lists
of clean build K, named at the head of this document, give the lengths of
the table. Chains 64 to 71 take the top's registers in the spine, in eight
stripes west to east, and chain 72 the ``clk`` registers that lie in the
channel of columns 0 and 1, beside its ports. The shift simulation of that
build's ``make signoff`` (``make shift-sim`` on the routed slice and top)
shifted all 74 chains end to end with these lengths and polarities.

5 Power
=======

5.1 Supply pins
---------------

The block's supply pins are its M9 straps, listed in the following table. They
are 2 um wide and run the height of the core over the whole die, alternating
in net at a pitch of 6.25 um, an eighth of the bump pitch, so that every pad
covers at least two straps of its own net. M8 straps of 2 um at a 6 um pitch
for each net join them to the slices' M7 straps and to the spine's grid
(Durgan-ISQ Floorplan and Power Grid, sections 7 and 8).

===== ========== ========== ================ ============================================
Net   M9 straps  Width (um) y extent (um)    Offset from bump column (um)
===== ========== ========== ================ ============================================
VDD   52         2.000      1.071 to 288.909 -20.3 -14.1 -7.8 -1.6 +4.7 +10.9 +17.2 +23.4
VSS   51         2.000      1.071 to 288.909 -23.4 -17.2 -10.9 -4.7 +1.6 +7.8 +14.1 +20.3
===== ========== ========== ================ ============================================

5.2 Bump map
------------

The bump map is ``flow/top/bumps.csv``, generated by ``flow/top/bumps.py``
from the top floorplan and committed. It holds as many columns and rows as
keep every pad inside the die, centred on the die, with VDD and VSS
alternating in both directions and bump B00 on VDD. A bump's name gives its
row and then its column (B31 is in row 3, column 1). The map of the frozen
outline is summarised in the following table, which ``scripts/bump_report.py``
generated from the map and the placed top of top place 7.

=================================================== ======================
Item                                                Value
=================================================== ======================
die                                                 325.296 x 289.980 um
origin, bump B00 from the die's lower-left corner   (12.648, 19.990) um
pitch                                               50.0 um in x and y
pad                                                 16.0 x 16.0 um
columns x rows                                      7 x 6
VDD bumps                                           21
VSS bumps                                           21
pad to die edge, west and east                      4.648 um
pad to die edge, south and north                    11.990 um
=================================================== ======================

Every slice is fed through M8 and M9 from every bump column, most directly
from the bumps over it. The bumps whose centres lie over each slice instance
are listed in the following table, generated by the same script. Columns 1
and 5 lie near the inner edges of the outer slices, and column 3 over the
centre channel, so the inner slices hold three bumps and the outer ones six.

===================== ====== =================== =================== =============== ===============
Instance              Orient Lower left (um)     Upper right (um)    VDD bumps       VSS bumps
===================== ====== =================== =================== =============== ===============
``u_slice_0``         R0     (0.000, 169.020)    (75.168, 289.980)   B31 B40 B51     B30 B41 B50
``u_slice_1``         R0     (83.376, 169.020)   (158.544, 289.980)  B42             B32 B52
``u_slice_2``         R0     (166.752, 169.020)  (241.920, 289.980)  B44             B34 B54
``u_slice_3``         R0     (250.128, 169.020)  (325.296, 289.980)  B35 B46 B55     B36 B45 B56
``u_slice_4``         MX     (0.000, 0.000)      (75.168, 120.960)   B00 B11 B20     B01 B10 B21
``u_slice_5``         MX     (83.376, 0.000)     (158.544, 120.960)  B02 B22         B12
``u_slice_6``         MX     (166.752, 0.000)    (241.920, 120.960)  B04 B24         B14
``u_slice_7``         MX     (250.128, 0.000)    (325.296, 120.960)  B06 B15 B26     B05 B16 B25
spine and channels    --     --                  --                  B13 B33 B53     B03 B23 B43
===================== ====== =================== =================== =============== ===============

The bumps over the floorplan are shown below (``runs/isq_top_bumps.png``),
drawn by ``flow/top/bump_image.py`` from the placed top of top place 7, the
slice's ``final.odb`` of slice repair round 5 (for the keep-out) and the bump
map. VDD bumps are orange and VSS bumps blue, the M9 straps are drawn in a
light shade of their net, and the keep-outs are red. Both scripts stop when
the bump map was made for another die.

.. figure:: ../runs/isq_top_bumps.png

   Bumps, M9 straps, slices and keep-outs on the frozen outline

The report and the picture are written by the following commands, with the
databases of the layout in question.

.. code-block:: text

   openroad -python -no_splash -exit scripts/bump_report.py \
       build/isq_top/final.odb build/isq_slice/final.odb flow/top/bumps.csv
   QT_QPA_PLATFORM=offscreen TOP_DB_IN=build/isq_top/final.odb \
       SLICE_DB=build/isq_slice/final.odb BUMP_MAP=flow/top/bumps.csv \
       TOP_IMAGE=runs/isq_top_bumps.png openroad -no_init -exit -python flow/top/bump_image.py

5.3 Storm power
---------------

The power of the issue-storm run (dispatch full in every cycle, all sources
ready), in the functional mode at TT, is listed in the following table.

=============================== =========== ======================================
Level                           Power (mW)  Run
=============================== =========== ======================================
``isq_slice``, each instance    13.92       slice sign-off, clean build K
``isq_top``, slices included    133.65      top sign-off, clean build K
``isq_top``, its own cells      22.32       top sign-off, less 111.33 mW
=============================== =========== ======================================

The activity comes from a simulation without cell delays, so glitch power is
not included. The drop limit of the Durgan-ISQ Block Specification, section
7, is 3% per rail at 1.25 times this power (167.1 mW). The block's drop
analysis feeds every bump as an ideal source on the M9 straps under its pad
(``flow/top/bump_sources.py``). The drop in the package and in the bumps
themselves therefore lies outside that limit.

6 Keep-Outs for the Droop Monitor
=================================

Each slice keeps a 12 x 12 um corner free of cells, rows and metal from M1 to
M7 for the chip's droop monitor. It is the slice's north-east corner, which
the north row (R0) puts on the die's north edge and the mirrored south row
(MX) on the die's south edge. Every keep-out therefore lies at its instance's
outer corner. The keep-outs of the frozen outline are listed in the following
table, which ``scripts/bump_report.py`` generated from the placed top of top
place 7, with the keep-out read from the slice's ``final.odb`` of slice
repair round 5, where it is the placement blockage obstructed on M1 to M7,
from (63.168, 108.960) to (75.168, 120.960) um.

============= ====== =================== ===================
Instance      Orient Lower left (um)     Upper right (um)
============= ====== =================== ===================
``u_slice_0`` R0     (63.168, 277.980)   (75.168, 289.980)
``u_slice_1`` R0     (146.544, 277.980)  (158.544, 289.980)
``u_slice_2`` R0     (229.920, 277.980)  (241.920, 289.980)
``u_slice_3`` R0     (313.296, 277.980)  (325.296, 289.980)
``u_slice_4`` MX     (63.168, 0.000)     (75.168, 12.000)
``u_slice_5`` MX     (146.544, 0.000)    (158.544, 12.000)
``u_slice_6`` MX     (229.920, 0.000)    (241.920, 12.000)
``u_slice_7`` MX     (313.296, 0.000)    (325.296, 12.000)
============= ====== =================== ===================

The slice's floorplan check on its routed database (slice repair round 5)
finds no cell, row or M1 to M7 shape in the keep-out, and the report finds no
top cell and no top shape on M1 to M7 in any of the eight. The top's M8 and
M9 straps cross every keep-out, which the rule allows.

7 Views
=======

The hand-off (``make handoff``) holds the GDS, LEF, Liberty, netlist and SPEF
of both levels, the SDC of each level and mode, and the bump map, with a
manifest. The chip places ``isq_top`` from its LEF abstract and times it from
its Liberty views, or flat from the netlists and SPEF of both levels.

The SDCs are written from the committed ones on the routed design, with
every port budget on the register clock pin whose arrival is nearest the
clock's mean (``-reference_pin``), and source no other file. Each is read
alone on the hand-off netlist and SPEF (``make handoff-sdc-check``), where
every budget and every endpoint's slack at SS equal those of the committed
SDC within 0.01 ps and no endpoint is unconstrained. In OpenSTA the kit's
clock gates pass no rising edge while SE is held at 1, because a falling arc
under the condition (ENA) + (!ENA * SE) disables the gate's default arc. The
check therefore reads the kit's clock gates without that condition, as a
timer must to time the slice's gated registers in the shift mode.

The top's LEF abstract gives the M9 straps as its supply pins and obstructs
every layer from M1 to M9 over the die. Its Liberty views are written from
the routed top on the slice views, one corner a session, with the input
constraints timed with the derates at 50 ps of input slew (0 ps at FF),
clock-to-output tables timed on the routed netlist (the shortest paths at
FF) and no arcs from ``hresetn``, whose paths to the outputs are false
(section 3.2). ``make handoff-top-views-check`` times each view in a
one-instance wrapper against the routed netlist and SPEF under the same
budgets, counted from the clock pin. The largest differences on clean build
K are listed in the following table.

====== ================ ============================================ =========
Corner Setup and hold   Clock to output                              Bound
====== ================ ============================================ =========
SS     0.000 ps         -0.156 ps at ``iss_op[261]`` fall (longest)  0.157 ps
TT     0.000 ps         -0.154 ps at ``iss_op[261]`` fall (longest)  0.155 ps
FF     0.000 ps         -0.145 ps at ``iss_op[261]`` fall (shortest) 0.146 ps
====== ================ ============================================ =========

The setup and hold constraints are written to 0.00001 ps, so their bound is
0.001 ps. An output's bound is the netlist's own departure at the 6 fF load
from the straight line between the two index loads around it (5.76 and
11.52 fF), along which the view interpolates, plus 0.001 ps. The output
transition tables are those of ``write_timing_model`` and were not compared,
and the views have no clock slew index.

8 Open Items
============

Nothing is open in the sign-off of release 1.1 (the head of this document
names the build) but the slice's utilization, 0.570 net of its keep-out on
the routed slice against the floorplan rule of 0.52 within 0.04, a listed
miss of the README. Flat timing on clean build K reads setup +6.8 ps at SS
and hold +5.5 ps at FF in the functional mode, and +565.5 and +5.5 ps in
the shift mode. The slice Liberty views carry the SDC's derates in their
setup and hold constraints, and the top was repaired and signed off on them.

The flat timing margin is the figure to keep in view at chip level. Where a
budget counts from the clock's mean arrival, a chip-level run on the slice
views can read the top's paths a few ps better than flat timing, since flat
timing takes the mean over every register, the slices' included, and the
slices' registers are clocked 27 to 33 ps after the top's mean at SS
(section 2).

The slice's views were not checked as the top's are. Their clock-to-output
tables at FF are timed after ``set_load`` on a net already timed on its
SPEF, which the top's writer found to leave the earlier load in place, and
they are timed with the derates, which the top then applies again. At SS
and TT they keep ``write_timing_model``'s arcs, which on the top ran up to
23.6 ps (SS) and 15.3 ps (TT) longer than the longest path. Flat timing,
which reads the slices' netlists, passes on clean build K.
