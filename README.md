# Durgan-ISQ

Durgan-ISQ is the integer issue scheduler of a server core, in the ASAP7 kit at
850 MHz. Rename sends up to six micro-ops per cycle on a credit-based dispatch
bus. Eight identical scheduler slices of 24 entries each wake their ops from
an 80-bit broadcast bus, with early wakeup from grandparent tags so that
dependent single-cycle ops issue back-to-back, and issue the oldest ready op
on their own port in every cycle. Configuration registers and event counters
sit behind AHB-Lite on the fabric clock. The slice `isq_slice` is hardened
once and placed eight times around the spine of the top `isq_top`.

![Routed top of clean build F (top flow at f05fe23, drawn by flow/top/image.py from its final.odb): eight slices around the spine, keep-outs in red, M9 straps and bumps](runs/isq_top_route.png)

The design is **not signed off**, and release 1.0 is not made. Both levels
are built on the frozen outline of the specification (section 9.1): a slice
of 75.168 x 120.960 um and a die of 325.296 x 289.980 um. Clean build F,
`make signoff` from an empty build folder (slice flow at 2f6f3a2, top flow
at f05fe23, `runs/clean_build_f.rst`), gives **SIGNOFF PASS** at the slice
(slice sign-offs 9 and 10, and slice sign-off 11 with `--record`): setup
+8.3 ps at SS, hold +11.3 ps at FF. The top's sign-off in that make (top
sign-off 9) passes every check on the slice views but the record, whose
figures dated from before the power check counted the slices (setup +10.4 ps
at SS, hold +8.8 ps at FF); top sign-off 10, with `--record` on the same
build, reads SIGNOFF PASS. Both verdicts time the top on the slice views. Flat timing of the same build fails at SS by
24.9 ps on 50 paths from the top register `early_en` into two slices:
the slice views left the SDC's 5% derates out of their setup and hold
constraints, so the top, which signs off on the views, read those paths
35 ps better than they are. The views now carry the derates (994daba);
the next clean build redoes the views and the top with them.

## Targets and results

Each figure names the run that made it and the commit of that run's flow. Runs are listed in `runs/README.rst`,
and sign-off figures are those of the run named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slice | 850 MHz (1.176 ns) at SS, extracted | setup +8.336 ps, hold +11.3 ps (SIGNOFF PASS); +8.3 and +11.3 ps in the final reports | slice sign-offs 10 and 11 in clean build F (slice flow at 2f6f3a2) |
| Core clock `clk`, top | 850 MHz at SS | setup +10.4 ps at SS, hold +8.8 ps at FF on the slice views; flat timing: setup -24.9 ps at SS (50 endpoints, `early_en` into two slices), hold +8.8 ps at FF | top sign-off 9 and `make flat-timing` in clean build F's `make signoff` (f05fe23) |
| Fabric clock `hclk` | 400 MHz | setup +207.0 ps at SS (path group `hclk`, func) | top sign-off 9 (clean build F, f05fe23) |
| Sustained issue rate | 6 ops per cycle | 6.0019 (`FIGURE ops_per_cycle`) | slice sign-off 3 (0c533b6), storm run |
| Dispatch to issue, sources ready | at most 7 cycles | 7 (`FIGURE issue_latency`) | slice sign-off 3 (0c533b6), storm run |
| Slice size | about 24,000 cells | 24,448 synthesized, 31,378 placed and routed | slice sign-off 6 (f235b91), `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba) |
| Top size | 16,458 cells, corrected from 12,000 (specification, section 9) | 16,458 synthesized | top synthesis (f0d9416) |
| Slice outline | 52% net of keep-out, 1:1.6 | 75.168 x 120.960 um (9,092 um2, 1.609); 51.1% routed (4,375 of 8,554 um2) | slice sign-off 6 goals (f235b91), `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba) |
| Die | at most 94,330 um2, two rows of four tiles, channels at most 10 um | 325.296 x 289.980 um (94,329 um2), 8.208 um channels | top place 7 (cbd6b7f) |
| Slice clock-pin slew | at most 60 ps at TT | 54.3 ps | slice sign-off 10 (clean build F) |
| Top clock-pin slew | at most 60 ps at TT | 36.5 ps | top sign-off 9 (clean build F) |
| SLVT share | at most 35% of cells | slice 24.6% routed (7,710 of 31,378), top 0% routed (0 of 31,409) | `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba), `make top-check` on top route 3 (cbd6b7f; PASS, 19 of 19 items) |
| Scan chains | at most 400 flops, 74 chains | slice 8 of 332 or 333, top 10 of 64 to 320 (third pass); 74 of 74 shift end to end on the routed top, 8 of 8 on the routed slice (second pass) | chain lists of slice place 8 and top place 8 (b38b937); `make shift-sim` on slice repair round 5 (0c533b6) and top route 3 (cbd6b7f) |
| Static IR drop, slice | 1.0% from its M7 pins at storm power | 0.43% on the worse rail (3.00 mV, 12.32 mW) | slice sign-off 10 (clean build F) |
| Static IR drop, top | 1.4% from the bumps to the slice pins | 0.79% on the worse rail (5.53 mV) at 117.44 mW, the slices' 98.54 mW included | top sign-off 9 (clean build F) |
| Static IR drop, worst instance | 3% per rail at 1.25 x storm power | 1.331% VDD at `u_slice_0`, 1.099% VSS at `u_slice_2`; 0.814% and 0.718% at the cells next to their keep-outs | `make combined-drop` in clean build F (f05fe23) |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | slice sign-off 10, top sign-off 9 (clean build F) |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | slice sign-off 10 (clean build F) |
| DRC and LVS, slice | no class of error beyond a stock block's | DRC pass, LVS pass | slice sign-off 10 (clean build F) |
| DRC and LVS, top | no class of error beyond a stock block's | DRC pass, LVS pass | top sign-off 9 (clean build F) |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at
24 entries (`rtl/`), the testbench with all twelve runs passing (`tb/`),
mutants and coverage in CI, the constraints of both levels and modes
(`constraints/`), synthesis, floorplan, power grid, scan, placement, clock
tree, routing, repair round and stream of both levels (`flow/`), the
integration notes (`doc/integration.rst`) and the hand-off target.

The RTL is frozen at commit f0df61e (specification, section 11).

Open, each with its figure in `signoff/pending` where a check holds it:

- flat timing: setup -24.9 ps at SS (50 endpoints, TNS -585.6 ps) in
  clean build F, all from the top register `early_en` through
  `cfg_early_en` into `u_select` of `u_slice_3` and `u_slice_7`. The slice
  views left the SDC's derates out of their setup and hold constraints,
  and the top on those views read +10.4 ps. The views now carry them
  (994daba, `runs/clean_build_f.rst`); on clean build F's top the new slow
  view reads -35.2 ps there, so the top's repair can see the paths. That
  takes effect in the next clean build, which was not run;
- the top's record item: top sign-off 9 failed only on it, since the
  recorded top figures predated the power check's counting of the slices;
  top sign-off 10 (`--record` on the same build) reads SIGNOFF PASS on the
  slice views and has written them, so the next `make signoff` compares
  with them;
- the top's global routing routes the design again from scratch after its
  repair (93ca61e), which left 28 slew misses and -54.1 ps on the flow SDC
  for the repair round to mend; a route that keeps the repaired routes and
  clears the overflow was not tried;
- two slice changes not yet in a clean build: the mirroring stage of its
  own (a7adc80, `runs/build_repeatability.rst`), since the tree stage's
  mirroring followed the process environment, and the input anchors
  (4ee570f, `runs/slice_input_anchors.rst`);
- release 1.0, which waits for a clean `make signoff` with SIGNOFF PASS at
  both levels and flat timing passing.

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
