..
   ==========================================================================
   specification.rst
   Durgan-ISQ block specification
   ==========================================================================

===============================
Durgan-ISQ Block Specification
===============================

1 Design
========

Durgan-ISQ is the integer issue scheduler of one server core, built in the
ASAP7 kit. Rename sends up to six micro-ops per cycle over a credit-based
dispatch bus. The top level steers each op to the scheduler slice that owns
its execution port. Eight identical slices each hold ENTRIES ops in
flip-flops, wake them when their sources are produced, and issue the oldest
ready op on their own port in every cycle. Each slice broadcasts the
destination tag of the op it issues to all eight slices. Consumers of a
single-cycle op wake a cycle early from their grandparent tags, so dependent
single-cycle ops issue back-to-back. Configuration registers and event
counters sit behind an AHB-Lite port on the fabric clock.

The design has two levels. The slice, ``isq_slice``, is hardened once and
placed eight times. The top, ``isq_top``, holds the dispatch, steering,
broadcast, issue-output and register logic in a horizontal spine between two
rows of four slices. What is seen at the ports and registers is specified in
the Durgan-ISQ Interface Specification, which the reference model in
``model/`` follows.

The main figures are listed in the following table.

========================== ===============================================================
Item                       Value
========================== ===============================================================
Core clock ``clk``         850 MHz (1.176 ns) at SS, 0.63 V, 100 C; hold also at FF
Fabric clock ``hclk``      400 MHz (2.5 ns), asynchronous to ``clk``
Scan shift                 100 MHz on both clocks
Physical tag               8 bits
Dispatch                   6 ops per cycle, 88 bits each
Issue                      1 op per slice per cycle, 8 peak, 6 sustained
Dispatch to issue          5 cycles in the pipeline, at most 7 with sources ready
Entries per slice          ENTRIES, 16 to 24 (section 9)
Planned size               about 24,000 cells per slice and 16,458 in the top (section 9)
========================== ===============================================================

2 Units
=======

The RTL has one module per file. The units and the plan's estimates of their
synthesized size at 20 entries are given below. Measured counts are in
section 9.

================== ======= ====================================================== ==============
Module             Level   Function                                               Cells, est.
================== ======= ====================================================== ==============
``isq_entry``      slice   one entry: state, 48 comparators, ready and early      740 each
``isq_age``        slice   age matrix and oldest-requesting grant                 900
``isq_select``     slice   select register, confirm and squash, lane cycles       1,800
``isq_alloc``      slice   free-entry pickers, bus history, write-port wakeup,    400
                           credits owed
``isq_slice``      slice   tile top                                               --
``isq_dispatch``   top     dispatch register, bus history, in-flight wakeup       3,900
``isq_steer``      top     per-slice pick, write register, in-flight wakeup       8 x 900
``isq_issue_out``  top     issue registers                                        450
``isq_wake_out``   top     wakeup and credit registers to rename                  200
``isq_csr``        top     AHB-Lite subordinate and registers on ``hclk``         600
``isq_counters``   top     event counters and snapshot handshake on ``clk``       1,200
``isq_sync``       both    two-stage synchronizer wrapper                         --
``isq_reset_sync`` top     core reset synchronizer                                --
``isq_clock_gate`` slice   ICG wrapper                                            --
``isq_top``        top     top level                                              --
================== ======= ====================================================== ==============

3 Pipeline and Wakeup
=====================

An op presented in cycle *u* is captured by the dispatch register at the west
end of the spine, picked by the steering register of its slice's column, and
written into a free entry of its slice at edge *u+3*. An entry requests select
when both sources are ready or speculatively ready, and the oldest request
wins. A select is confirmed in the next cycle, and the top's issue register
shows it on the issue port two cycles after the select. An op with ready
sources and no older competitor thus issues in cycle *u+5*.

A selected op with ``dest_vld`` broadcasts its tag on its slice's lane of the
80-bit broadcast bus. Every entry of every slice compares its two parent and
four grandparent tags with all eight lanes in every cycle, which is 960
comparators per slice at 20 entries and 1,152 at 24. A parent match readies a
source by the next edge. The path from a select register through the top to
the ready flip-flops of all slices is the design's critical path (section 8).

A source is speculatively ready for the two cycles after the later of its
grandparents is first seen on the bus, in flight or in its entry. A select that relied on it is confirmed only when the parent
broadcast a single-cycle result in the select cycle, and is squashed
otherwise. A squashed select issues nothing and keeps its entry. The exact
rules, including the flags of each lane, are in the Durgan-ISQ Interface
Specification, section 5.

Ops of latency 2 to 4 broadcast later, from a countdown of lane cycles, so
that their consumers issue exactly *L* cycles after them. A select never waits
for its lane. When the lane cycle that it wants is owned, its broadcast takes
the next free cycle, which is at most three cycles after the select.

Between rename and the entry, the op's parent tags are matched against two
registered copies of the bus at the dispatch register, against the live bus
at each column's steering register, and against the live bus at the slice's
write ports, so that no broadcast is missed in flight. The grandparent tags
are matched against the same two copies at the dispatch register, which
applies rule 6 again with them. The slice matches them against its own
registered copy of the bus, the bus of cycle *u+1* in the write cycle and
that of *u+2* in the entry's first valid cycle, so that no grandparent
compare loads the live bus. The entry then counts those grandparents as seen
and, when the later sighting was in cycle *u+1* or *u+2*, is inside its
speculative window in its first valid cycle.

4 Clocks, Resets and Crossings
==============================

``clk`` and ``hclk`` are unrelated. Only ``isq_csr`` runs on ``hclk``. Every
crossing goes through ``isq_sync``, as listed below.

======================= ============ ========= ===============================================
Signal                  From         To        Scheme
======================= ============ ========= ===============================================
EARLY_EN                ``hclk``     ``clk``   level, two-stage synchronizer
COUNT_CLEAR             ``hclk``     ``clk``   level, two-stage synchronizer
counter run level       ``hclk``     ``clk``   level, two-stage synchronizer
counter index           ``hclk``     ``clk``   held stable while the request is high
request                 ``hclk``     ``clk``   four-phase handshake, two-stage synchronizer
acknowledge             ``clk``      ``hclk``  four-phase handshake, two-stage synchronizer
holding register        ``clk``      ``hclk``  held stable while the acknowledge is high
core reset state        ``clk``      ``hclk``  level, two-stage synchronizer
``rst_n``               pin          ``clk``   reset synchronizer, two stages
======================= ============ ========= ===============================================

``rst_n`` is asynchronous. It is synchronized in the top, distributed as a
synchronous reset and registered once more in each slice. ``hresetn`` is
deasserted synchronously to ``hclk`` and is the synchronous reset of
``isq_csr`` directly, so that a transfer is accepted in the first cycle after
its release. ASAP7 scan flip-flops have no asynchronous reset, so every reset
is synchronous. Only control state is reset.

The counters clear on COUNT_CLEAR and add on the run level (COUNT_EN and not
COUNT_CLEAR), which ``isq_csr`` registers on ``hclk``. The two synchronizers
can resolve a cycle apart, but a run level of 1 only ever comes from a
``CTRL`` value that counts, so the skew can delay a count and never add one.
Every other signal in the table is read alone or held stable while it is read.

5 Test
======

The mission modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. Scan is full, with no chain
longer than 400 flip-flops and no chain that mixes clocks. Each slice has 8
chains and the top 10 (nine on ``clk``, one on ``hclk``), and all 74 have their
own ``scan_in`` and ``scan_out`` ports. ASAP7 scan flip-flops have only an
inverted output, so the chains invert at every stage.

Every entry's payload is clocked through ``isq_clock_gate``, an ASAP7 ICG
whose enable is the entry's write enable and whose test enable is
``scan_en``. The gates are therefore open during shift and follow their
functional enable in capture, where a stuck enable is observable.
``test_mode`` bypasses the reset synchronizer and each slice's reset
register, so that ``rst_n`` controls the core reset directly in test.

6 Floorplan
===========

6.1 Slice
---------

The slice outline is a 1:1.6 rectangle with its short side on the spine edge.
It is sized for 52% utilization of the core less the keep-out. All signal
pins lie on the spine edge on M3 and M5, with the broadcast pins in the
middle, the write ports on one side and the issue and credit pins on the
other, and the clock pin at the centre. A 12 x 12 um keep-out at the outer
corner, on the east side in R0, holds no cells, rows or metal from M1 to M7,
for the droop monitor. Signals route on M2 to M6. The slice's supply grid ends
in M7 straps, which are its supply pins and avoid the keep-out.

6.2 Top
-------

The top is two rows of four slices around a horizontal spine. The north row
is placed in R0 and the south row in MX, so that every spine edge faces the
spine and every keep-out lies on the die's north or south edge. The channels
between neighbouring slices are 8 um wide. Dispatch, credit and wakeup pins
are on the west edge, issue pins on the east edge, and AHB-Lite, clock, reset
and test pins on the north edge. Data flows from west to east along the spine.
The dispatch register and bus copies sit at the west end, the steering
registers in the spine at each column, and the issue registers at the east
end. The top routes signals on M2 to M7.

The derivation of the outlines, the spine height and the die size is given in
the Durgan-ISQ Floorplan and Power Grid document.

7 Power Grid
============

Supply enters from C4 bumps on a 50 um grid over the block, with VDD and VSS
alternating in both directions. M9 straps run under the bump columns and M8
straps join them to the slices' M7 straps and to the spine's own grid. All
eight slices share one grid, so their drops differ only by where the bumps
lie. The cells next to the keep-out corner have the weakest feed.

The static drop limit is 3% per rail at 1.25 times the power of the
issue-storm run. Static drop scales with current, so at the run's own power
the two levels share 2.4%. The slice is allowed 1.0% from its M7 pins and the
top 1.4% from the bumps to the slice pins. A project script adds the two at
every slice instance, scales the sum by 1.25 and holds the worst instance to
3%.

8 Timing Budgets
================

The broadcast path is estimated at the slow corner below. The launching
select register sits near its slice's spine edge. The longest route runs from
a slice in the west column along about 215 um of spine, across it, and about
125 um into a slice in the east column.

=================================================================== ======
Part                                                                ps
=================================================================== ======
clock to output of the select register                              70
confirm and lane driver                                             60
slice pin to slice pin, spine route and repeaters (about 390 um)    250
fan-out to the comparator inputs of the slice                       80
compare, 8-bit reduce, lane OR, ready logic                         170
setup                                                               30
uncertainty and 5% OCV                                              70
total, against 1,176                                                730
=================================================================== ======

The in-flight match at a steering register is the next longest path. The
op's tags come from the dispatch register at the west end and the bus from
the farthest slice, each over about 240 um, and meet at the column. It is
estimated at about 600 ps. The 530 ps input delay on dispatch leaves about
600 ps to the dispatch register at the west edge, and the 590 ps output delay
on issue leaves about 550 ps from the issue registers at the east edge. The
AHB-Lite ports have 1,250 ps of input and output delay against 2,500 ps. The
slice's port budgets are derived in the Durgan-ISQ Constraints document.

9 Sizing
========

ENTRIES sets the size. It is 20 by default and is set within 16 to 24 after
the first synthesis of the slice, to come nearest to 24,000 cells per slice.
Each entry costs about 870 cells, mostly comparators. If the slice is still
short of 24,000 cells at 24 entries, the planned size is corrected here with
the measured figure. The slice is never padded and no function is cut.

The first synthesis of the slice, by ``flow/synth.tcl`` at 20 entries, gave
20,266 cells, and syntheses at 22 and 24 entries gave 22,391 and 24,448, so
an entry costs about 1,045 cells rather than 870. ENTRIES is therefore 24,
which comes nearest to 24,000. The counts are listed below and recorded in
the runs table.

========= ========== ============ ===============================
ENTRIES   Cells      Area (um2)   Run
========= ========== ============ ===============================
20        20,266     2,768        slice synthesis (f0d9416)
22        22,391     --           scratch synthesis (f0df61e)
24        24,448     --           scratch synthesis (f0df61e)
========= ========== ============ ===============================

The top's first synthesis, with the slices as a black box, gave 16,458
cells against the 12,000 first planned (top synthesis, f0d9416), and the
top's planned size is corrected to that count. The steering stage accounts
for most of the difference, since its pick is registered per slice. A
synthesis of the same RTL with the hierarchy kept (scratch synthesis,
f0df61e) puts 11,880 cells in the eight steering instances against the
estimate of 8 x 900, and every other unit within 400 cells of its estimate.

9.1 Outline from the routed slice
---------------------------------

After the first full pass the outline is computed again from the routed cell
area, so that the next floorplan starts from what the layout holds rather
than from the synthesis estimate. The rules are those of
``flow/slice/floorplan.tcl`` and the Durgan-ISQ Floorplan and Power Grid
document: 52% utilization of the core net of the keep-out, a core margin of
1.08 um on every side, the 12 x 12 um keep-out in the die's north-east corner
(10.92 x 10.92 um of it inside the core), a height of 1.6 times the width
within 2%, widths on the 0.432 um grid and heights on the 2.16 um grid, and
slices stepped by their width plus a channel of at least 8 um and at most
10 um, rounded up to 0.432 um. The computation is shown in the following
table.

=================================== =============================================== ==================
Quantity                            Rule                                            Value
=================================== =============================================== ==================
routed cell area *A*                cells and taps, without fill                    4,434 um2
net core                            *A* / 0.52                                      8,527 um2
width *w*                           smallest on the grid whose height holds it      75.168 um
height *h*                          (net core + 10.92 x 10.92) / (*w* - 2.16)       120.960 um
                                    + 2.16, up to 2.16 um
aspect ratio                        *h* / *w*                                       1.609
net core of the outline             (*w* - 2.16)(*h* - 2.16) - 10.92 x 10.92        8,554 um2 (51.8%)
slice pitch *p*                     *w* + 8, up to 0.432 um                         83.376 um
channel                             *p* - *w*                                       8.208 um
die width                           3 *p* + *w*                                     325.296 um
die height                          *h* + spine (48.06 um) + *h*                    289.980 um
die area                            width x height                                  94,329 um2
=================================== =============================================== ==================

The routed cell area is that of slice route 4 after its repair round
(``scripts/check_floorplan.py`` on ``final.odb``, runs table). The layout of
this pass has a slice of 73.008 x 118.8 um at 54.4% and a die of 316.656 x
285.660 um (90,455 um2), drawn from the synthesis estimate with a 20% repair
allowance. Repair, the tree and the repair round added more than that
allowance, so the computed slice is 2.16 um wider and 2.16 um taller, and the
die 4.3% larger.

10 Sign-off
===========

The levels are ``isq_slice`` and ``isq_top``, configured in
``signoff/isq_slice.toml`` and ``signoff/isq_top.toml``. The clocks are ``clk``
and ``hclk`` and the modes ``func`` and ``shift``. The top-level testbench
drives the top with all slices as RTL and checks it against the rules of the
Interface Specification, and its ``traces`` run compares every port cycle by
cycle with traces written by the reference model. The slice is tested where
it stands, by that testbench. The ``storm`` run (dispatch full every cycle,
all sources ready, rename keeping the rate rule) gives the peak-load activity
for power and drop, and prints ``FIGURE ops_per_cycle`` over a steady window
and ``FIGURE issue_latency``.

The project's own scripts measure what the sign-off command does not:
utilization net of the keep-out, the keep-out itself, pin sides, channel
widths, routing layers, scan chain lengths, a shift simulation through every
chain, the SLVT share (at most 35% of cells), flat timing across the levels,
the combined worst-instance drop, and a four-state simulation in which no
control output is unknown after reset.

11 RTL Freeze
=============

The RTL is frozen at commit d4de672, the last commit that changed ``rtl/``.
It differs from the first freeze (f0df61e, ENTRIES set to 24) by the repairs
of design review findings 17 and 18 (``runs/rtl_repairs.rst``). The first full pass through layout at both levels called
for no RTL change: its misses were worked in the layout, the constraints and
the flow, and those left are listed in ``signoff/pending``. From the
freeze on, a change to ``rtl/`` needs a reason from a report, a review or a
failing test, named in its commit message and in ``runs/``.

