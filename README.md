# Durgan-ISQ

Durgan-ISQ is the integer issue scheduler of a server core, in the ASAP7 kit at
850 MHz. Rename sends up to six micro-ops per cycle on a credit-based dispatch
bus. Eight identical scheduler slices of 24 entries each wake their ops from
an 80-bit broadcast bus, with early wakeup from grandparent tags so that
dependent single-cycle ops issue back-to-back, and issue the oldest ready op
on their own port in every cycle. Configuration registers and event counters
sit behind AHB-Lite on the fabric clock. The slice `isq_slice` is hardened
once and placed eight times around the spine of the top `isq_top`.

![Routed top of clean build E (top flow at 678e5b4, drawn by flow/top/image.py from its final.odb): eight slices around the spine, keep-outs in red, M9 straps and bumps](runs/isq_top_route.png)

The design is **not signed off**. Both levels are built on the frozen
outline of the specification (section 9.1): a slice of 75.168 x 120.960 um
and a die of 325.296 x 289.980 um. Clean build E, `make signoff` from an
empty build folder on a new machine (slice flow at a0e7d71, top flow at
678e5b4), gives slice sign-off 7: setup +9.1 ps at SS and hold +11.3 ps,
with **SIGNOFF FAIL** on electrical only, five pins of one repair buffer's
net at 325.5 ps against the kit's 320 ps at FF. The fix, a slew repair
margin of 20% in the slice's round (b582668), left no slew miss when that
round was run by hand on the same routed slice; it takes effect in the next
build. The clock tree of this build is not clean build C's, so clean build
C's slice PASS (slice sign-off 6, f235b91) did not repeat on this machine
(`runs/clean_build_e.rst`). The top of clean build E is in the same record
(top sign-off 8: setup +11.0 ps at SS, hold +9.7 ps at FF and no slew
miss on the slice views; FAIL on its levels item, since the slice failed,
and on rows of `signoff/pending` that nothing failed under any more, now
removed; flat timing of the build reads -8.0 ps at SS on 25 endpoints). The release is therefore not made.

## Targets and results

Each figure names the run that made it and the commit of that run's flow. Runs are listed in `runs/README.rst`,
and sign-off figures are those of the run named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slice | 850 MHz (1.176 ns) at SS, extracted | setup +9.106 ps, hold +11.303 ps (sign-off; FAIL on 5 FF slew pins, 325.5 ps against 320 ps); +9.1 and +11.3 ps in the final reports | clean build E (a0e7d71), slice sign-off 7 |
| Core clock `clk`, top | 850 MHz at SS | setup +11.0 ps at SS, hold +9.7 ps at FF on the slice views; flat timing: setup -8.0 ps at SS (25 endpoints), hold +9.7 ps at FF | top sign-off 8 and `make flat-timing` in clean build E's `make signoff` (678e5b4) |
| Fabric clock `hclk` | 400 MHz | AHB-Lite paths +209 ps placed | top place 7 (cbd6b7f) |
| Sustained issue rate | 6 ops per cycle | 6.0019 (`FIGURE ops_per_cycle`) | slice sign-off 3 (0c533b6), storm run |
| Dispatch to issue, sources ready | at most 7 cycles | 7 (`FIGURE issue_latency`) | slice sign-off 3 (0c533b6), storm run |
| Slice size | about 24,000 cells | 24,448 synthesized, 31,378 placed and routed | slice sign-off 6 (f235b91), `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba) |
| Top size | 16,458 cells, corrected from 12,000 (specification, section 9) | 16,458 synthesized | top synthesis (f0d9416) |
| Slice outline | 52% net of keep-out, 1:1.6 | 75.168 x 120.960 um (9,092 um2, 1.609); 51.1% routed (4,375 of 8,554 um2) | slice sign-off 6 goals (f235b91), `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba) |
| Die | at most 94,330 um2, two rows of four tiles, channels at most 10 um | 325.296 x 289.980 um (94,329 um2), 8.208 um channels | top place 7 (cbd6b7f) |
| Slice clock-pin slew | at most 60 ps at TT | 54.7 ps | slice sign-off 7 (clean build E, a0e7d71) |
| Top clock-pin slew | at most 60 ps at TT | 42.2 ps, 0 of 2,871 pins over | top sign-off 7 (e520fcc) |
| SLVT share | at most 35% of cells | slice 24.6% routed (7,710 of 31,378), top 0% routed (0 of 31,409) | `scripts/check_floorplan.py` on clean build C's `final.odb` (d4491ba), `make top-check` on top route 3 (cbd6b7f; PASS, 19 of 19 items) |
| Scan chains | at most 400 flops, 74 chains | slice 8 of 332 or 333, top 10 of 64 to 320 (third pass); 74 of 74 shift end to end on the routed top, 8 of 8 on the routed slice (second pass) | chain lists of slice place 8 and top place 8 (b38b937); `make shift-sim` on slice repair round 5 (0c533b6) and top route 3 (cbd6b7f) |
| Static IR drop, slice | 1.0% from its M7 pins at storm power | 0.47% VDD, 0.34% VSS (12.30 mW) | slice sign-off 7 (clean build E, a0e7d71) |
| Static IR drop, top | 1.4% from the bumps to the slice pins | 0.66% VDD, 0.74% VSS at 18.91 mW | top sign-off 7 (e520fcc) |
| Static IR drop, worst instance | 3% per rail at 1.25 x storm power | this pass, trial: 1.43% VDD, 1.18% VSS; first outline 2.76% and 2.75% (`make combined-drop`) | grid trial on top route 3 (cbd6b7f), top sign-off 4 (a66bd0c) |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | slice sign-off 6 (f235b91), top (9f37fa0) |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | slice sign-off 6 (f235b91) |
| DRC and LVS, slice | no class of error beyond a stock block's | DRC pass (258 rules); LVS pass (0 shorts, 0 of 30,314 nets open) | slice sign-off 6 (f235b91) |
| DRC and LVS, top | no class of error beyond a stock block's | DRC pass (258 rules), LVS pass (0 shorts, 0 of 26,095 nets open) | top sign-off 7 (e520fcc) |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at
24 entries (`rtl/`), the testbench with all twelve runs passing (`tb/`),
mutants and coverage in CI, the constraints of both levels and modes
(`constraints/`), synthesis, floorplan, power grid, scan, placement, clock
tree, routing, repair round and stream of both levels (`flow/`), the
integration notes (`doc/integration.rst`) and the hand-off target.

The RTL is frozen at commit f0df61e (specification, section 11).

Open, each with its figure in `signoff/pending` where a sign-off check holds it:

- slice slew at FF: five pins over 320 ps, worst 325.5 ps (slice sign-off
  7, clean build E), on one repair buffer's net across the slice; the
  round's slew margin is now 20% (b582668), which left none in a trial on
  the same routed slice (`runs/clean_build_e.rst`), and takes effect in the
  next clean build;
- the top: top sign-off 8 of clean build E reads setup +11.0 ps at SS
  (the broadcast from `u_slice_0` into `u_slice_7`, -20.0 ps in top
  sign-off 7, now +13.6 ps), hold +9.7 ps at FF and no slew miss, after the
  round of 38de3aa (slice clock branch balanced on the extracted wires,
  scan inputs set aside in the round, LVT for paths within 15 ps of a
  miss); it ran on a slice that fails its own sign-off, so its levels
  item fails, and its record item fails on two figures that moved from
  top sign-off 7's recorded ones (setup, and power, which the command now
  counts with the slices' 12.3 mW each), for the next sign-off to record
  with `--record`;
- flat timing: setup -8.0 ps at SS (25 endpoints, TNS -81.2 ps) in clean
  build E, against -27.5 ps on clean build C; the broadcast from
  `u_slice_0` into `u_slice_7` reads +8.3 ps flat; the failing endpoints
  were not analysed;
- the slice's clock tree did not repeat clean build C's on a new machine,
  though its placement did;
- release 1.0, which waits for SIGNOFF PASS at both levels from one clean
  `make signoff`.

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
