..
   ==========================================================================
   top_eco.rst
   Top sign-off 2, the supply stitches and the repair round on the routed top
   ==========================================================================

===================================================================
Run: top sign-off 2, supply stitches and repair round 1 of the top
===================================================================

1 Top sign-off 2
================

``signoff run signoff/isq_top.toml -j 6 --record`` on the layout of top
route 2 (the databases of commit cb7f6dc, unchanged since top sign-off 1) ran
every check, DRC included (57 minutes of its 63), and wrote its figures to
``runs/signoff.csv``. Its verdict was FAIL on two checks:

- ``drc``: two markers of M4.S.1 (M4 spacing, 24 nm) at (113.94, 138.00) um,
  the spot of the routing check's one violation (VDD and ``net7216``). The
  deck ran on 186 of the die's 928 windows.
- ``levels``: the pending row ``isq_top:levels:run`` matched nothing, since the
  check's item is the slice's own OPEN run, which it lists as open at the
  slice's level. The row was removed.

The other checks gave the figures of top sign-off 1: slew 387 pins over 320 ps
at SS (worst 612.7 ps), output setup -153.1 ps at SS, hold -2.2 ps at FF, one
clock pin at 61.7 ps at TT, drop 14.1% VDD and 11.3% VSS.

2 Diagnosis
===========

Drop
----

The solver's voltage file (``build/signoff/isq_top/ir/VDD.voltage.csv``) put
every node below 0.6902 V, apart from the four south slices' own nodes, on two
rails: the VDD rails at y = 166.05 um and 119.61 um, the outermost rows of the
spine next to the north and south slice rows. On VSS the rails at 165.78,
166.32, 119.34 and 119.88 um were the only ones above 9.8 mV. The grid's M5
stripes end 1 um from the slices (the macro grid's halo in
``flow/top/pdn.tcl``): VDD stripes at 165.533 and 120.127 um, VSS stripes at
165.263 and 120.249 um. The rails beyond those ends have no via to M5 over
the slices' length and are fed along the 18 nm rails from the channels, 80 um
apart. Elsewhere in the spine the drop was 1.31% on VDD; on VSS the worst
node away from the edges was 1.93%, at the west end of the die, where the
rails run 5.6 um from the die edge to the first stripe.

Scan paths
----------

All 148 scan ports sit in the east channel at the north edge. Repair at
placement and after global routing put long-wire buffers (``wire*``) on the
straight line from the spine to the ports, over the north-row slices; the
legalizer moved them into the centre channel, so that a scan output ran up
the centre channel, back down to the spine and up the east channel (for
example ``u_slice_4/scan_out[1]`` to ``scan_out[33]`` through ``wire4141`` at
(160.1, 201.7) um). 124 such buffers lay on 60 of the 74 scan outputs, and
58 on 23 scan inputs. The 387 slew misses at SS were these paths and spine
nets whose repair had been judged on estimates (``place*`` buffers at 360 to
420 ps), and nets into slice pins, whose views allow more than the 320 ps that
sign-off holds every pin to.

Clock pin
---------

``u_issue_out.op_q[171]`` sat 80.7 um from its leaf buffer
``clkbuf_leaf_40_clk``; the sinks of all but five of the 96 leaves lay within
38 um of theirs.

3 Fixes
=======

``flow/top/pdn_edge.py`` (new stage ``5_2_stitch``) stitches each spine stripe
to the rails beyond its end on M3: a bar 90 nm wide from a rail that the
stripe reaches to the outermost rail, with the grid's own M2-M3 via on each.
A bar keeps 60 nm from any slice pin on M3, 200 nm from another bar and from
the grid's M3 of the other net, and no via lands on a cell with M2 in its
pins or obstructions, which the placer would count as a blockage (DPL-0010);
within half a stripe pitch of the stripe the first free place is taken. It
placed 104 VDD and 97 VSS stitches (8 and 15 stripes found no free place) and
listed 847 signal nets within 100 nm of a new shape to be routed again.

``flow/top/eco.tcl`` (new stage ``5_3_eco``, extraction in ``5_3_extract``)
then works on the routed top with its SPEF read at SS, TT and FF over
placement estimates:

- removes the detour buffers of the scan paths (182) before incremental
  global routing starts, and inserts three BUFx4f up the east channel on each
  of the 148 scan paths; renames each net whose pins changed, so that the
  SPEF, read again, gives it no stale wire;
- moves the clock sinks more than 40 um from their leaf buffer to the nearest
  leaf buffer of the same clock (14 sinks, 3.6 to 26.0 um from their new
  buffer);
- sets the SDC's max transition to 320 ps, then repairs slew (10 ps margin),
  setup (10 ps, without buffer removal) and hold (10 ps, delay cells freed);
- legalizes only new and resized cells, removes the wires of every changed
  net, of the listed nets and of ``net7216``, marks each for incremental
  global routing by taking a pin off and putting it back, and routes again.

Seven attempts led to the round as committed:

======= ========================================= =========================================
Attempt Form                                      Outcome
======= ========================================= =========================================
1       scan outputs only, no stitches            stopped at once: GRT-0703 in
                                                  ``remove_buffers``
2       buffers removed before incremental GR     stopped at once: a new buffer's name
                                                  gets a suffix, and it was looked up
3       as 2                                      stopped in routing, to add the stitches
4       with stitches                             stopped in legalization: DPL-0010 on 101
                                                  flops with M2 under the new vias
5       stitches clear of cells with M2           stopped in routing, to add the scan
                                                  inputs and the 320 ps limit
6       scan inputs, 320 ps limit                 routed, 0 violations; top sign-off 3
7       every scan path rebuilt, changed nets     routed (section 5); top sign-off 4
        renamed, stitches clear of the other
        net's M3
======= ========================================= =========================================

4 Top sign-off 3
================

``signoff run signoff/isq_top.toml -j 10 --record`` on attempt 6 showed what
the round had mended and what it had broken:

- hold, clock-pin slew and the M4 spacing beside the strap passed;
- drop: 1.75% on VDD, at ``u_slice_6``'s own node (198.6, 60.2) um, and
  1.91% on VSS, at the west end of the spine (0.3, 131.8) um; the spine's
  outer rows no longer stand out. The VDD figure is the top's drop at the
  south slices' pins, which the spine's 14.1% had hidden; it was the same
  (0.687720 V) in top sign-off 2;
- slew: 26 pins over 320 ps at SS, worst 783.9 ps, and output setup
  -120.7 ps at SS (``u_steer_4.op_q[13]`` to ``scan_out[65]``): a scan path
  merged by ``remove_buffers`` keeps the name of one of its nets, and the
  SPEF, read again after the rebuild, gave it that net's 20 um of wire for its
  240 um, so repair left it alone; and long nets from the east channel into
  the spine that had no detour buffer got new ``wire*`` buffers from this
  round's repair, in the centre channel again;
- routing and LVS: one VDD-VSS short on M3 at (59.69, 119.88) um, where a VDD
  bar crossed the M3 of a VSS via.

Attempt 7 therefore renames every net whose pins changed before the SPEF is
read again, rebuilds all 148 scan paths, and keeps each bar 200 nm from the
grid's M3 of the other net (checked on the new database: no M3 shape of VDD
meets one of VSS; the same check found the three overlaps of attempt 6).

======================== ========== ======== ========= ===========
Attempt 7                Setup (ps) TNS (ps) Hold (ps) Slew misses
======================== ========== ======== ========= ===========
before (SPEF)            -148.5     -1,141.8 -2.2      390
scan paths and sinks     -58.6      -58.6    -42.8     374
after repair             -88.7      -226.3   +10.1     3
======================== ========== ======== ========= ===========

These are the flow SDC's figures, with ``scan_en`` free, so that the scan
inputs into the slices are timed at the functional period: the worst paths
after repair (``scan_in[0]`` -88.7 ps) are those, which the functional mode
declares false and the shift mode times at 10 ns. The worst functional path
is ``u_slice_4`` to ``scan_out[33]``, -29.8 ps: 565.8 ps of it lie inside the
slice, from its clock pin to its scan output, against the slice's own output
budget of 576 ps, so the port's 600 ps output delay leaves the top almost no
time for its 250 um. The slice's scan-output budget is to be derived from the
top's placement, as its other port budgets are, in the next pass.

5 Top sign-off 4
================

``signoff run signoff/isq_top.toml -j 14 --record`` on attempt 7 (the flow of
commit a66bd0c, ``make top-final``), with the figures now in
``runs/signoff.csv``:

- passed: lock, size, structure, design, crossings, equivalence, bench,
  coverage, placement, grid, parasitics, corners, gate-level simulation,
  macros, RTL, power (120.2 mW with the slices), clocks, exceptions,
  constraints, SDC, routing, mutants, LVS, goals, and DRC (no judged marker in 186 of the die's 928 windows; 129,536 markers
  lie in 16 rules that stock blocks break too);
- electrical: 9 pins over 320 ps at SS (7 at TT, 11 at FF), worst 590.8 ps at
  ``wire12134/A``. Six of them are on the scan paths of chain 73, the
  ``hclk`` chain, whose last and first flops sit in the west channel: the
  round's repair put their long-wire buffers on the straight line over the
  slices again, and they were legalized into the centre and west channels.
  Two are scan outputs of ``u_slice_0`` over 160 um of spine to their first
  east-channel buffer (352.3 and 336.7 ps), one an inverter at 323.4 ps; at
  FF the four clock-tree pins of the west-end leaves read 320.8 to 325.1 ps;
- slack: hold +9.3 ps at FF; output setup -46.3 ps at SS on 8 endpoints, the
  slice scan outputs to the scan ports in the functional mode
  (``u_slice_0/scan_out[1]`` to ``scan_out[1]``), met at TT;
- drop: 1.75% on VDD at ``u_slice_6``'s pins and 1.90% on VSS at the west
  end of the spine (``hold9356``, 0.3 um from the die edge), against 1.4%;
- levels: open, since the slice's own run is OPEN.

Its verdict was FAIL on one item alone: the pending row for output setup at
TT, which this run met, was still listed when the slack check read the file.
The row was removed, and ``signoff run --only
slack,electrical,clocks,constrained,exceptions,sdc -j 12 --out
build/signoff/isq_top_confirm`` on the same databases, with the shift SDC's
reset bound of section 6, read slack and electrical OPEN and the other four
checks PASS (SIGNOFF PARTIAL).

The project's checks on the same databases: ``make top-check`` on
``final.odb`` passes 18 of 19 items (signal wire on M1 for pin access on
24,483 nets); ``make shift-sim`` shifts 74 of 74 chains end to end on the
routed top and 8 of 8 on the routed slice; ``make combined-drop`` gives
2.762% on VDD at ``u_slice_6`` and 2.752% on VSS at ``u_slice_1``, against
3%.

6 Flat timing
=============

``make -j2 flat-timing FLAT_THREADS=3`` on the netlists and SPEF of top
sign-off 4 and slice sign-off 2 (each session about 20 minutes beside the
sign-off run):

======= ===== ============ ========== =================
Corner  Mode  Check        Worst (ps) Failing endpoints
======= ===== ============ ========== =================
SS      func  setup        -47.6      13
SS      shift setup        +548.9     0
FF      func  hold         -3.8       6
FF      shift hold         -3.5       2
======= ===== ============ ========== =================

The shift session first read -333.8 ps on 1,950 endpoints: ``rst_n`` into the
slices' reset logic, bounded by ``set_max_delay 1176`` in the top's shift
SDC. In the shift mode ``test_mode`` bypasses the reset synchronizer, so
``rst_n`` reaches every register that it resets, and the bound of one clk
period had been copied from the functional SDC; the slices' own shift runs
time their ``rst_n`` against the 10 ns clock. The bound is now one period of
the shift mode's clock (10 ns), and the session was run again with it
(+548.9 ps). The top's own shift run had passed with either bound, since it
stops at the slice pins.

The hold misses are top flops: ``lane_op[254]`` from ``disp_op[254]``, two
others of the dispatch register, ``u_steer_0.pick_first_q[3]``, and
``u_issue_out.op_q[343]`` and ``[344]``, two of the sinks that the repair
round moved to a nearer leaf. The top's run on the slice views reads +9.3 ps
of hold at FF on the same databases.

7 Top sign-off 5
================

``signoff run signoff/isq_top.toml -j 8 --record`` on the same databases,
with the pending rows and the shift SDC of commit e46f184, beside CI: SIGNOFF
OPEN, 25 checks passed; open on ir, slack, electrical and levels with the
figures of sign-off 4 (DRC again without a judged marker in the same 186
windows). Its figures are those now in ``runs/signoff.csv``.
