# Durgan-ISQ

Durgan-ISQ is the integer issue scheduler of a server core, in the ASAP7 kit at
850 MHz. Rename sends up to six micro-ops per cycle on a credit-based dispatch
bus. Eight identical scheduler slices of 24 entries each wake their ops from
an 80-bit broadcast bus, with early wakeup from grandparent tags so that
dependent single-cycle ops issue back-to-back, and issue the oldest ready op
on their own port in every cycle. Configuration registers and event counters
sit behind AHB-Lite on the fabric clock. The slice `isq_slice` is hardened
once and placed eight times around the spine of the top `isq_top`.

![Routed top of clean build G (top flow at 2c91e80, drawn by flow/top/image.py from its final.odb): eight slices around the spine, keep-outs in red, M9 straps and bumps](runs/isq_top_route.png): eight slices around the spine, keep-outs in red, M9 straps and bumps](runs/isq_top_route.png)

Clean build G, `make signoff` from an empty build folder (a clone of
6ceb5d1, begun again at 6a9eb94, 81dd23f, 2518edf, 6983cc4 and 2c91e80;
`runs/clean_build_g.rst`), gives **SIGNOFF PASS** at both levels on the
frozen outline of the specification (section 9.1), a slice of 75.168 x
120.960 um on a die of 325.296 x 289.980 um: slice sign-off 12 (setup +5.8
ps at SS, hold +7.1 ps at FF) and top sign-off 14 (setup +14.3 ps at SS,
hold +8.1 ps at FF on the slice views). `signoff run --release` on the same
build, at 2c91e80, reads **SIGNOFF PASS** at both levels (see Release 1.0
below).

## Targets and results

Each figure names the run that made it and the commit of that run's flow. Runs are listed in `runs/README.rst`,
and sign-off figures are those of the run named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slice | 850 MHz (1.176 ns) at SS, extracted | setup +5.833 ps, hold +7.078 ps (SIGNOFF PASS); +5.8 ps setup in the final report | slice sign-off 12 and the slice release run in clean build G (slice flow at 6ceb5d1) |
| Core clock `clk`, top | 850 MHz at SS | setup +14.3 ps at SS, hold +8.1 ps at FF on the slice views (SIGNOFF PASS); flat timing: setup +8.4 ps at SS, hold +7.9 ps at FF, shift +577.3 and +7.9 ps, no failing endpoint | top release run and `make flat-timing` in clean build G (top flow at 2c91e80) |
| Fabric clock `hclk` | 400 MHz | setup +207.0 ps at SS (path group `hclk`, func) | top sign-off 9 (clean build F, f05fe23) |
| Sustained issue rate | 6 ops per cycle | 6.0019 (`FIGURE ops_per_cycle`) | slice sign-off 3 (0c533b6), storm run |
| Dispatch to issue, sources ready | at most 7 cycles | 7 (`FIGURE issue_latency`) | slice sign-off 3 (0c533b6), storm run |
| Slice size | about 24,000 cells | 24,448 synthesized, 31,378 placed and routed | slice sign-off 6 (f235b91), `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba) |
| Top size | 16,458 cells, corrected from 12,000 (specification, section 9) | 16,458 synthesized | top synthesis (f0d9416) |
| Slice outline | 52% net of keep-out, 1:1.6 | 75.168 x 120.960 um (9,092 um2, 1.609); 51.1% routed (4,375 of 8,554 um2) | slice sign-off 6 goals (f235b91), `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba) |
| Die | at most 94,330 um2, two rows of four tiles, channels at most 10 um | 325.296 x 289.980 um (94,329 um2), 8.208 um channels | top place 7 (cbd6b7f) |
| Slice clock-pin slew | at most 60 ps at TT | 54.8 ps | slice release run (clean build G) |
| Top clock-pin slew | at most 60 ps at TT | 37.6 ps | top release run (clean build G, 2c91e80) |
| SLVT share | at most 35% of cells | slice 24.6% routed (7,710 of 31,378), top 0% routed (0 of 31,409) | `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba), `make top-check` on top route 3 (cbd6b7f; PASS, 19 of 19 items) |
| Scan chains | at most 400 flops, 74 chains | slice 8 of 332 or 333, top 10 of 64 to 320 (third pass); 74 of 74 shift end to end on the routed top, 8 of 8 on the routed slice (second pass) | chain lists of slice place 8 and top place 8 (b38b937); `make shift-sim` on slice repair round 5 (0c533b6) and top route 3 (cbd6b7f) |
| Static IR drop, slice | 1.0% from its M7 pins at storm power | 0.46% on the worse rail (3.24 mV, 12.35 mW) | slice release run (clean build G) |
| Static IR drop, top | 1.4% from the bumps to the slice pins | 0.80% on the worse rail (5.58 mV) at 117.81 mW, the slices' 98.80 mW included | top release run (clean build G, 2c91e80) |
| Static IR drop, worst instance | 3% per rail at 1.25 x storm power | 1.377% VDD at `u_slice_0`, 1.100% VSS at `u_slice_2`; 0.817% and 0.719% at the cells next to their keep-outs | `make combined-drop` in clean build G (2c91e80), `runs/clean_build_g.rst` |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | slice and top release runs (clean build G) |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | slice release run (clean build G) |
| DRC and LVS, slice | no class of error beyond a stock block's | DRC pass, LVS pass | slice release run (clean build G) |
| DRC and LVS, top | no class of error beyond a stock block's | DRC pass, LVS pass | top release run (clean build G, 2c91e80) |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at
24 entries (`rtl/`), the testbench with all twelve runs passing (`tb/`),
mutants and coverage in CI, the constraints of both levels and modes
(`constraints/`), synthesis, floorplan, power grid, scan, placement, clock
tree, routing, repair round and stream of both levels (`flow/`), the
integration notes (`doc/integration.rst`) and the hand-off target.

The RTL is frozen at commit f0df61e (specification, section 11).

Nothing is open in `signoff/pending`. Weaknesses noticed and left as they
are (`runs/clean_build_g.rst`):

- the repair round and the touch-up route the whole top again from its
  guides (81dd23f), since keeping the untouched wires stopped clean build G
  with DRT-1231; each takes about 19 minutes of detailed routing, and only
  the flavour swap of 2c91e80 follows the touch-up's route, with no other
  repair;
- in the round, a port buffer moved beside its port (6983cc4) keeps the
  port net's name, so the round reads that net with its wire from before
  the move and sees it as long; it added 64 cells more than the attempt
  before, and where they stand was not read;
- the top's setup margin in flat timing is +8.4 ps at SS, and the
  closest paths earlier in the build were the top outputs `iss_op*`,
  whose budget is taken at the clock's mean arrival, about 6 ps earlier in
  flat timing than on the slice views;
- the `hclk` figure above is still that of top sign-off 9.

## Release 1.0

Release 1.0 is commit 2c91e80's design, built by clean build G's
`make signoff` (`runs/clean_build_g.rst`, section 8), with `make handoff`
and `make ir-results` on the same build. `signoff run
signoff/isq_slice.toml --release` and `signoff run signoff/isq_top.toml
--release` on that build both read SIGNOFF PASS; the top's reads
`SIGNOFF PASS isq_top: 29 passed; not applicable: lock, frozen, antenna,
rebuilt, faults`, and the slice's `SIGNOFF PASS isq_slice: 27 passed; not
applicable: lock, frozen, macros, antenna, rebuilt, levels, faults`. No
pending row remains. The release runs were not given `--record`:
`runs/signoff.csv` holds the figures of slice sign-off 11 and top sign-off
10 (clean build F), which the record item of both release runs passed
against (19 of 19 items). Later commits change documents and records, and
a9dad8c moves two procedures of the top's repair round into
`flow/top/eco_timing.tcl` for the swap stage to call; run on that build's
touch-up database, the swap stage then wrote its database byte for byte, and
the round itself was not run again after the move.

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
