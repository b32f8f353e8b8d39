# Durgan-ISQ

Durgan-ISQ is the integer issue scheduler of a server core, in the ASAP7 kit at
850 MHz. Rename sends up to six micro-ops per cycle on a credit-based dispatch
bus. Eight identical scheduler slices of 24 entries each wake their ops from
an 80-bit broadcast bus, with early wakeup from grandparent tags so that
dependent single-cycle ops issue back-to-back, and issue the oldest ready op
on their own port in every cycle. Configuration registers and event counters
sit behind AHB-Lite on the fabric clock. The slice `isq_slice` is hardened
once and placed eight times around the spine of the top `isq_top`.

![Routed top of top route 6 (commit 7814686) on the signed-off slice views: eight slices around the spine, keep-outs in red, M9 straps and bumps](runs/isq_top_route.png)

The design is **not signed off**. Both levels are built on the frozen
outline of the specification (section 9.1): a slice of 75.168 x 120.960 um
and a die of 325.296 x 289.980 um. Slice sign-off 5 (commit e461568) gives
**SIGNOFF PASS** at `isq_slice` on slice repair round 10 (setup +2.9 ps at
SS, hold +6.6 ps). The top built on that slice's views (top route 6) meets
setup (+7.0 ps), hold (+5.3 ps), clock, drop, DRC and LVS in top sign-off 6,
which fails on one slew pin (336.7 ps against 320 ps), the functional
scan-output budget, its stale pending rows and its bookkeeping
(`runs/clean_rebuild_pass.rst`). Round 10 cannot be rebuilt from the
committed files: a build from an empty folder gives a clock tree with two
buffers mirrored, and its slice ends elsewhere after the repair round. The
fifth pass's fixes (the round's SDC read after the extracted wires, the leaf
step, the top's legalization reach, an electrical touch-up after the top's
round, the scan-output budget) are committed; the clean build that carries
them reads -8.8 ps at SS on its slice, so the slice is not closed from
committed files. See the open list.

## Targets and results

Each figure names the run that made it and the commit of that run's flow. Runs are listed in `runs/README.rst`,
and sign-off figures are those of the run named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slice | 850 MHz (1.176 ns) at SS, extracted | setup +2.914 ps, hold +6.626 ps (sign-off); +2.9 and +6.6 ps in the final reports |  slice repair round 10 (dad3e46), slice sign-off 5 (e461568) |
| Core clock `clk`, top | 850 MHz at SS | setup +7.0 ps, output setup +9.7 ps on `iss_op`, hold +5.3 ps; flat timing of both netlists: setup -15.9 ps at SS (37 endpoints, broadcast from `u_slice_0` into `u_slice_7`), hold -3.1 ps at FF (2) | top sign-off 6 on top route 6 (7814686), `make flat-timing` on it |
| Fabric clock `hclk` | 400 MHz | AHB-Lite paths +209 ps placed | top place 7 (cbd6b7f) |
| Sustained issue rate | 6 ops per cycle | 6.0019 (`FIGURE ops_per_cycle`) | slice sign-off 3 (0c533b6), storm run |
| Dispatch to issue, sources ready | at most 7 cycles | 7 (`FIGURE issue_latency`) | slice sign-off 3 (0c533b6), storm run |
| Slice size | about 24,000 cells | 24,448 synthesized, 31,221 placed and routed | slice sign-off 5 (e461568), `scripts/check_floorplan.py` on slice repair round 10 (dad3e46) |
| Top size | 16,458 cells, corrected from 12,000 (specification, section 9) | 16,458 synthesized | top synthesis (f0d9416) |
| Slice outline | 52% net of keep-out, 1:1.6 | 75.168 x 120.960 um (9,092 um2, 1.609); 50.8% routed (4,348 of 8,554 um2) | slice sign-off 5 goals (e461568), `scripts/check_floorplan.py` on slice repair round 10 (dad3e46) |
| Die | at most 94,330 um2, two rows of four tiles, channels at most 10 um | 325.296 x 289.980 um (94,329 um2), 8.208 um channels | top place 7 (cbd6b7f) |
| Slice clock-pin slew | at most 60 ps at TT | 40.4 ps | slice sign-off 5 (e461568) |
| Top clock-pin slew | at most 60 ps at TT | 48.6 ps, 0 of 2,871 pins over | top sign-off 6 (7814686) |
| SLVT share | at most 35% of cells | slice 24.0% routed (7,491 of 31,221), top 0% routed (0 of 31,409) | `scripts/check_floorplan.py` on slice repair round 10 (dad3e46), `make top-check` on top route 3 (cbd6b7f; PASS, 19 of 19 items) |
| Scan chains | at most 400 flops, 74 chains | slice 8 of 332 or 333, top 10 of 64 to 320 (third pass); 74 of 74 shift end to end on the routed top, 8 of 8 on the routed slice (second pass) | chain lists of slice place 8 and top place 8 (b38b937); `make shift-sim` on slice repair round 5 (0c533b6) and top route 3 (cbd6b7f) |
| Static IR drop, slice | 1.0% from its M7 pins at storm power | 0.46% VDD, 0.33% VSS (12.20 mW) | slice sign-off 5 (e461568) |
| Static IR drop, top | 1.4% from the bumps to the slice pins | 0.93% VDD, 1.02% VSS at 18.51 mW | top sign-off 6 (7814686) |
| Static IR drop, worst instance | 3% per rail at 1.25 x storm power | this pass, trial: 1.43% VDD, 1.18% VSS; first outline 2.76% and 2.75% (`make combined-drop`) | grid trial on top route 3 (cbd6b7f), top sign-off 4 (a66bd0c) |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | slice sign-off 5 (e461568), top (9f37fa0) |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | slice sign-off 5 (e461568) |
| DRC and LVS, slice | no class of error beyond a stock block's | 0 judged markers in 36 of 104 windows; LVS by tracing clean | slice sign-off 5 (e461568) |
| DRC and LVS, top | no class of error beyond a stock block's | DRC pass (258 rules), LVS pass (0 shorts, 0 of 24,102 nets open) | top sign-off 6 (7814686) |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at
24 entries (`rtl/`), the testbench with all twelve runs passing (`tb/`),
mutants and coverage in CI, the constraints of both levels and modes
(`constraints/`), synthesis, floorplan, power grid, scan, placement, clock
tree, routing, repair round and stream of both levels (`flow/`), the
integration notes (`doc/integration.rst`) and the hand-off target.

The RTL is frozen at commit f0df61e (specification, section 11).

Open, each with its figure in `signoff/pending` where a sign-off check holds it:

- a clean `make signoff`: the slice does not repeat from an empty build
  folder (its clock tree stage gave two buffers the other orientation on a
  third run from the same placed database), so slice sign-off 5 stands for a
  database that no clean build gives. Clean build A's slice ended at
  -9.7 ps at SS after its repair round, and clean build B, with the fifth
  pass's changes to the round, at -8.8 ps (hold +6.9 ps): the round has no
  more to give on the broadcast paths into the entries, where the 5% clock
  derates on a tree of about 240 ps insertion take some 24 ps of the input
  budget, so the next fix is the slice's insertion delay and the broadcast
  root wire (`runs/clean_rebuild_pass.rst`);
- the top's one slew miss (336.7 ps at `_14522_/Y`, a net that the top's
  repair round routed again), for which the electrical touch-up after the
  round is written;
- flat timing (`make flat-timing`) on top sign-off 6 and slice sign-off 5:
  setup -15.9 ps at SS on broadcast paths from `u_slice_0` into
  `u_slice_7`, and hold -3.1 ps at FF into the issue register, where the top
  on the slice views reads +7.0 ps and +5.3 ps; the difference has not been
  analysed;
- the levels check, which needs the slice and top sign-off runs of one
  build;
- release 1.0, which waits for a clean `make signoff` with SIGNOFF PASS at
  both levels.

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

The test command is `make check`, which `.ci/run` calls. It runs
`signoff --only lock,design,bench`, mutants and coverage beside the slice flow
through placement with its floorplan and scan check, `signoff --early` on the
placed slice and on the synthesized top, and the four-state check. On a clean
clone with an empty `HOME` it passed in 12.1 minutes on 15 cores (commit
9738fa1), with a clean build sharing the machine.

Every stage depends on a checksum of each file it reads, sources and earlier
stages' files alike (`build/sig`), so a checkout redoes nothing, an edit
redoes exactly the stages that read the file, and a stage redone with the same
result redoes nothing after it.

| Command | What it does |
|---|---|
| `make check` | the continuous-integration checks |
| `make slice-place`, `make top-place` | each level through detailed placement, a database per stage under `build/` |
| `make slice-final`, `make top-final` | each level routed, filled and streamed to `final.odb` and `final.gds`, with the slice's LEF and Liberty views |
| `make signoff` | both levels to GDS from committed files, both `signoff` runs and every project check |
| `make model-cases` | writes the reference model's directed traces into `tests/cases/` |
| `make shift-sim`, `make four-state`, `make top-check`, `make flat-timing`, `make combined-drop` | the project's own checks beside `signoff` (`make -j4 flat-timing` runs its four sessions side by side) |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, with `manifest.csv`; fails on a missing or empty view |
| `make ir-results` | drop, drop maps and storm power of both levels from their sign-off runs, and the combined drop of every instance |

`build/` holds every result and is never committed.
