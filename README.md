# Durgan-ISQ

Durgan-ISQ is the integer issue scheduler of a server core, in the ASAP7 kit at
850 MHz. Rename sends up to six micro-ops per cycle on a credit-based dispatch
bus. Eight identical scheduler slices of 24 entries each wake their ops from
an 80-bit broadcast bus, with early wakeup from grandparent tags so that
dependent single-cycle ops issue back-to-back, and issue the oldest ready op
on their own port in every cycle. Configuration registers and event counters
sit behind AHB-Lite on the fabric clock. The slice `isq_slice` is hardened
once and placed eight times around the spine of the top `isq_top`.

![Routed top: eight slices around the spine, keep-outs in red, M9 straps and bumps](runs/isq_top_route.png)

The design is **not signed off**. The slice is routed, repaired on its
extracted wires and streamed; its sign-off run is OPEN with one item, setup
at SS (-12.8 ps on the broadcast compare, -3.8 ps on a lane flag output). The
top is routed on the slice's final views, repaired on its own extracted wires
(supply stitches for the spine's outer rows, scan paths rebuilt up the east
channel, far clock sinks moved, slew, setup and hold repair), streamed with
the slice layout merged, and run through a full sign-off: top sign-off 5,
recorded, is OPEN with 25 checks passed (top sign-off 4 on the same
databases had read FAIL only on a pending row that its own results made
stale). It passes hold, clock
slew, DRC (no judged marker in 186 of the die's 928 windows) and LVS; it is
open on static drop (1.75% on VDD at the south slices' pins, 1.90% on VSS at
the west end of the spine, against 1.4%), on slew (9 pins at SS, on the scan
paths of the `hclk` chain) and on functional-mode setup into the scan output
ports (-46.3 ps, 8 endpoints), whose budget the slice takes almost whole (see
Status).

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/README.rst`,
and sign-off figures are those of the run named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slice | 850 MHz (1.176 ns) at SS, extracted | setup -12.8 ps (19 endpoints, -32.0 ps before the repair round), hold +10.5 ps | slice sign-off 2 (5d9ebab) |
| Core clock `clk`, top | 850 MHz at SS | setup met on every register path; output setup -46.3 ps at SS on slice scan outputs to the scan ports (8 endpoints, functional mode); hold +9.3 ps at FF | top sign-off 5 (a66bd0c) |
| Fabric clock `hclk` | 400 MHz | AHB-Lite paths +202 ps placed | top place 6 (5d9ebab) |
| Placed timing before the first full pass | within 5% of the period (-59 ps) | slice -8.3 ps, top +10.2 ps | slice place 6 (3527757), top place 5 (56137f3) |
| Sustained issue rate | 6 ops per cycle | 6.0019 (`FIGURE ops_per_cycle`) | slice sign-off 2, storm run |
| Dispatch to issue, sources ready | at most 7 cycles | 7 (`FIGURE issue_latency`) | slice sign-off 2, storm run |
| Slice size | about 24,000 cells | 24,448 synthesized, 30,421 placed and routed | slice sign-off 2 |
| Top size | about 12,000 cells | 16,458 synthesized | top synthesis (f0d9416) |
| Slice utilization net of keep-out | 52% | 54.4% routed (4,434 of 8,144 um2) | slice repair round 4, `scripts/check_floorplan.py` on `final.odb` |
| Slice clock-pin slew | at most 60 ps at TT | 46.8 ps | slice sign-off 2 |
| SLVT share | at most 35% of cells | slice 24.3% routed, top 0% | slice repair round 4, top place 5 |
| Scan chains | at most 400 flops, 74 chains | slice 8 of 332 or 333, top 10 of 64 to 312; 74 of 74 shift end to end on the routed top, 8 of 8 on the routed slice | `scripts/shift_sim` on both `final.odb` (top repair round 1 of a66bd0c, slice repair round 4) |
| Die | two rows of four tiles, channels at most 10 um | 316.656 x 285.660 um, 8.208 um channels | top place 5 (56137f3) |
| Static IR drop, slice | 1.0% from its M7 pins at storm power | 0.46% (12.72 mW at TT) | slice sign-off 2 |
| Static IR drop, worst instance | 3% per rail at 1.25 x storm power | 2.76% VDD (u_slice_6), 2.75% VSS (u_slice_1) at the slices; the top alone drops 1.75% VDD at the south slices' pins and 1.90% VSS at the spine's west end (limit 1.4%; 14.1% and 11.3% in the spine before the stitches) | `make combined-drop` and top sign-off 4 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; slice 28 of 30 and 18 of 20 | top (9f37fa0), slice sign-off 2 |
| Coverage | 90% of lines and branches | 100% lines, 95.7% branches | slice sign-off 2 |
| DRC and LVS, slice | no class of error beyond a stock block's | 0 judged markers; LVS by tracing clean | slice sign-off 2 |
| DRC and LVS, top | no class of error beyond a stock block's | 0 judged markers in 186 of 928 windows (129,536 markers in 16 rules that stock blocks break too are not judged); LVS by tracing clean |  top sign-off 4 |
| Outline from the routed slice | 52% net of keep-out, 1:1.6, channels at most 10 um | slice 75.168 x 120.960 um, die 325.296 x 289.980 um (94,329 um2) | specification, section 9.1 |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at
24 entries (`rtl/`), the testbench with all twelve runs passing (`tb/`),
mutants and coverage in CI, the constraints of both levels and modes
(`constraints/`), synthesis, floorplan, power grid, scan and placement of both
levels, the slice's clock tree, routing and stream, the top's clock tree, routing
and stream (`flow/`).

The RTL is frozen at commit f0df61e (specification, section 11).

Open, each with its figure in `signoff/pending`:

- the slice's setup at SS: -12.8 ps on the broadcast compare into the entry
  flops and -3.8 ps on the lane flag output `bc_out_cancel`, left by the
  repair round on the routed slice (`runs/slice_eco.rst`); a second round
  would change the slice's views, on which the top's tree and routing stand;
- the top's static drop: 1.75% on VDD at `u_slice_6`'s pins, the path from
  the bumps through M9 (pairs 50 um apart) and M8 (10 um pitch) to the south
  slices, and 1.90% on VSS at the west end of the spine, where the rails run
  5.6 um from the die edge to the first stripe; both need a grid change and a
  new top run (`runs/top_eco.rst`);
- the top's slew: 9 pins at SS over 320 ps (worst 590.8 ps), on the scan paths
  of the `hclk` chain, whose end flops sit in the west channel and whose
  repair buffers the round put over the slices again, and on two scan outputs
  from `u_slice_0` over 160 um of spine;
- functional-mode setup into the scan output ports, -46.3 ps at SS on 8
  endpoints: the slice's clock-to-scan-output takes up to 565.8 ps of its own
  576 ps output budget, which leaves the top no time for the wire to the
  east channel; the slice's scan-output budget is to be derived from the
  top's placement, as its other port budgets are;
- the levels check, which waits for a passing slice run;
- the top floorplan check's routing-layer item: the routed top has signal
  wire on M1, which the router uses for pin access (`make top-check` on
  `final.odb`);
- flat timing on the routed netlists (`make flat-timing`, top sign-off 4
  and slice sign-off 2): setup at SS -47.6 ps in the functional mode (13
  endpoints: the scan outputs and the slice's broadcast compare) and +548.9 ps
  in the shift mode; hold at FF -3.8 ps in the functional mode (6 endpoints)
  and -3.5 ps in the shift mode (2), on top flops at the dispatch inputs and
  at issue registers whose clock sinks the repair round moved, which the
  top's own run, on the slice views, reads at +9.3 ps.

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

The test command is `make check`, which `.ci/run` calls. It runs
`signoff --only lock,design,bench`, mutants and coverage, the slice flow
through placement with its floorplan and scan check, `signoff --early` on the
placed slice and on the synthesized top, and the four-state check. On a clean
clone with an empty `HOME` it passed in 14 minutes on 15 cores (commit 3fe1581).

| Command | What it does |
|---|---|
| `make check` | the continuous-integration checks |
| `make slice-place`, `make top-place` | each level through detailed placement, a database per stage under `build/` |
| `make slice-final`, `make top-final` | each level routed, filled and streamed to `final.odb` and `final.gds`, with the slice's LEF and Liberty views |
| `make signoff` | both levels to GDS from committed files, both `signoff` runs and every project check |
| `make model-cases` | writes the reference model's directed traces into `tests/cases/` |
| `make shift-sim`, `make four-state`, `make top-check`, `make flat-timing`, `make combined-drop` | the project's own checks beside `signoff` (`make -j4 flat-timing` runs its four sessions side by side) |

`build/` holds every result and is never committed.
