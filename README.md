# Durgan-ISQ

Durgan-ISQ is the integer issue scheduler of a server core, in the ASAP7 kit at
850 MHz. Rename sends up to six micro-ops per cycle on a credit-based dispatch
bus. Eight identical scheduler slices of 24 entries each wake their ops from
an 80-bit broadcast bus, with early wakeup from grandparent tags so that
dependent single-cycle ops issue back-to-back, and issue the oldest ready op
on their own port in every cycle. Configuration registers and event counters
sit behind AHB-Lite on the fabric clock. The slice `isq_slice` is hardened
once and placed eight times around the spine of the top `isq_top`.

![Routed top of clean build K, release 1.1 (commit 7f684a5, drawn by flow/top/image.py from its final.odb): eight slices around the spine, keep-outs in red, M9 straps and bumps](runs/isq_top_route.png)

Release 1.1 mends two faults of release 1.0.1 (design review findings 17
and 18, `runs/rtl_repairs.rst`): a grandparent broadcast while its consumer
was in flight was never seen, so a chain of single-cycle ops sent one per
cycle lost a cycle at its third link, and COUNT_EN and COUNT_CLEAR crossed
to `clk` in separate synchronizers, so the counters could count one or two
cycles that `CTRL` never allowed. Its RTL is frozen at d4de672.

Its layout is clean build K (`runs/clean_build_k.rst`): one uninterrupted
`make -j2 signoff` from an empty build folder, in a clone of 7f684a5 with
the shell's environment and its own `HOME`, which ran 4 h 32 min and ended
with every step and make itself at exit 0. On the frozen outline of the
specification (section 9.1), a slice of 75.168 x 120.960 um on a die of
325.296 x 289.980 um, both levels sign off. The make's own runs read
`SIGNOFF PASS isq_slice: 27 passed` and `SIGNOFF PASS isq_top: 30 passed`,
and the release runs, made from the project's checkout on that build, where
the lock is compared, read `SIGNOFF PASS isq_slice: 28 passed` and
`SIGNOFF PASS isq_top: 31 passed`. Shift and four-state simulation, the
floorplan checks of both levels, the clock-gate check, flat timing (+6.8 ps
at SS, +5.5 ps of hold at FF, no failing endpoint) and the combined drop of
the same make pass, and so do `make handoff`, its checks and
`make ir-results` on that build. The routed slice misses the tile's 52%
utilization (0.570 net of the keep-out), a miss listed in `signoff/pending`
and in the table below.

## Targets and results

The table gives release 1.1, clean build K at 7f684a5. Slice and top
figures are those of the two release runs, each named in the last column;
the project checks are those of the build's own `make signoff`. Runs are
listed in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slice | 850 MHz (1.176 ns) at SS, extracted | setup +2.822 ps at SS, hold +8.950 ps at FF (SIGNOFF PASS) | slice release run, clean build K |
| Core clock `clk`, top | 850 MHz at SS | setup +10.133 ps at SS (`u_slice_1` to `u_slice_7`, broadcast), hold +5.490 ps at FF on the slice views (SIGNOFF PASS); flat timing: setup +6.8 ps at SS, hold +5.5 ps at FF, shift +565.5 and +5.5 ps, no failing endpoint | top release run, clean build K; `make flat-timing` in clean build K |
| Fabric clock `hclk` | 400 MHz | setup +725.5 ps at SS (path group `hclk`, func, `hresetn` to `count_select[2]`) | top release run, clean build K |
| AHB-Lite budgets | 1,250 ps in and out | every AHB-Lite input, `hresetn` included, at 1,250 ps in both modes (sdc and slack checks pass) | top release run, clean build K |
| Sustained issue rate | 6 ops per cycle | 6.0019 (`FIGURE ops_per_cycle`) | slice release run, storm run |
| Dispatch to issue, sources ready | at most 7 cycles | 7 (`FIGURE issue_latency`) | slice release run, storm run |
| Slice size | about 24,000 cells | 27,220 synthesized (2,844 flops), 35,211 routed (taps included); the repairs of findings 17 and 18 added 2,772 | slice release run; `scripts/check_floorplan.py` on the routed slice |
| Top size | 16,458 cells, corrected from 12,000 (specification, section 9) | 21,697 synthesized (sign-off's count, the slices left out), most of the growth the dispatch register's grandparent compare | top release run, clean build K |
| Slice outline | 52% net of keep-out, 1:1.6 | 75.168 x 120.960 um (9,092 um2, 1.609); **miss**: 57.0% routed (4,877 of 8,554 um2), `slice-utilization` in `signoff/pending` (release 1.0.1: 51.2%) | `scripts/check_floorplan.py` by hand on the routed slice of clean build K (`runs/clean_build_k.rst`, section 3; cause in `runs/clean_build_j.rst`, section 8) |
| Die | at most 94,330 um2, two rows of four tiles, channels at most 10 um | 325.296 x 289.980 um (94,329 um2), 8.208 um channels | `make top-check` on the routed top, clean build K |
| Slice clock-pin slew | at most 60 ps at TT | 37.9 ps | slice release run |
| Top clock-pin slew | at most 60 ps at TT | 46.3 ps | top release run |
| SLVT share | at most 35% of cells | slice 27.9% routed (9,837 of 35,211), top 1 cell of 37,587 | `scripts/check_floorplan.py` on the routed slice, `make top-check` on the routed top, clean build K |
| Scan chains | at most 400 flops, 74 chains | slice 8 of 355 or 356, top 10 of 65 to 319; 74 of 74 shift end to end on the routed top, 8 of 8 on the routed slice | `make shift-sim` in clean build K |
| Static IR drop, slice | 1.0% from its M7 pins at storm power | 0.48% on the worse rail (3.34 mV, 13.92 mW) | slice release run |
| Static IR drop, top | 1.4% from the bumps to the slice pins | 0.85% on the worse rail (5.94 mV) at 133.65 mW, the slices included | top release run |
| Static IR drop, worst instance | 3% per rail at 1.25 x storm power | 1.496% VDD at `u_slice_0`, 1.222% VSS at `u_slice_1`; 0.920% and 0.806% at the cells next to their keep-outs | `make combined-drop` in clean build K |
| Mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 (survivor: top mutant 0, below) | slice release run, top release run |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | slice release run |
| DRC and LVS, slice | no class of error beyond a stock block's | DRC pass, LVS pass | slice release run |
| DRC and LVS, top | no class of error beyond a stock block's | DRC pass, LVS pass | top release run |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the RTL at
24 entries (`rtl/`), the testbench with all twelve runs passing (`tb/`),
mutants and coverage in CI, the constraints of both levels and modes
(`constraints/`), synthesis, floorplan, power grid, scan, placement, clock
tree, routing, repair round and stream of both levels (`flow/`), the
integration notes (`doc/integration.rst`) and the hand-off target with its
standalone SDCs and the top's LEF and Liberty views.

The RTL is frozen at commit d4de672 (specification, section 11). It differs
from release 1.0.1's by the repairs of design review findings 17 and 18.

Open, with a row in `signoff/pending`: the routed slice's utilization
(`slice-utilization`), 0.570 net of the keep-out on the frozen outline,
outside the floorplan rule of 0.52 within 0.04 (`runs/clean_build_j.rst`,
section 8). The check of `make signoff` and CI reads the placed slice with
its clock-tree allowance and passes (0.550); `scripts/check_floorplan.py`
run by hand on the routed slice fails on that item alone. Meeting the
target needs either less area on the frozen outline or an outline derived
again from the repaired netlist, which would change the locked outline
goals; neither was done.

No ECO script or patch of the tree is left outside the build: every repair
stage of both levels runs in `make signoff`.

Weaknesses noticed and left as they are:

- the slice's repair round and touch-up time SS and FF in one session,
  which read one path 3.6 ps better at SS than sign-off does; the sign-off
  touch-up (`flow/slice/eco_signoff.tcl`) times SS alone after them, and the
  cause in the timer was not traced;
- top mutant 0 of the draw on d4de672 (bit 1 of `write_seen_b` of
  `u_slice_3` entry 1 held at 0 on a write) survives the bench of a996c91,
  which catches the other 29 of 30 and 20 of 20 (`runs/rtl_repairs.rst`,
  section 3); it needs a sweep case that writes that entry;
- the counter crossing is tested by a bench of the project's own
  (`make crossing-bench`), which holds the run synchronizer's first stage a
  `clk` edge late from inside the design; the sign-off bench may not reach
  inside and runs without delays, so it cannot show the fault;
- the repair round and the touch-up route the whole top again from its
  guides, since keeping the untouched wires stopped clean build G with
  DRT-1231; only the flavour swap follows the touch-up's route, with no
  other repair;
- the slice's Liberty views were not compared with its netlist as the
  top's are; the top's writer found faults of `write_timing_model` and of
  `set_load` on a net timed on SPEF that the slice's writer probably shares
  (`doc/integration.rst`, section 8), and flat timing, which reads the
  slices' netlists, is the check that covers them;
- the slice floorplan check of `make signoff` reads the placed slice, so
  its SLVT and routing rows are placed figures; the routed figures above
  come from the same script run by hand on the routed slice;
- the hand-off SDCs and the top's views were read by OpenSTA only;
- clean builds H and I of the same design gave the same slice but a top
  that differs from global route on (`runs/clean_build_i.rst`, section 2);
  the cause was not traced, and both tops pass sign-off;
- the top's flavour swap gives SLVT to one cell, the flop
  `u_steer_4.op_q[62]`, so that the slice input it feeds through an INVx1
  meets its 50 ps; a larger INV would need routing, which the swap does
  not do, and the kit's SLVT INVx1 gave a slower edge;
- the top's touch-up splits 17 nets with 65 BUFx4f (`split_long_nets`),
  11 of them functional feeds of slice `wr_op` inputs; the slack into the
  slice inputs stayed above +30 ps in the trial (`runs/clean_build_j.rst`,
  section 7), and the chains on the scan enable and test mode trees add
  delay that their four-period multicycle covers;
- slice mutant 24, which resets the early-window flag `early_first` of an
  empty entry to 1, survives the slice draw of `make check` (run at
  5b2b4e3) when its proof does not settle there; the slice release run
  proved it equivalent (every write clears the flag before the entry can
  request), so no test can catch it.

## Release 1.1

Release 1.1 is commit 7f684a5's design, built by clean build K's
`make signoff` (`runs/clean_build_k.rst`), with `make handoff`, its checks
(`make handoff-sdc-check`, `make handoff-top-views-check`) and
`make ir-results` on the same build, and with release runs of both levels
made from the project's checkout on that build; the top's levels check read
the slice release run, which passed. The commits after 7f684a5 add that
build's records and documents and change no stage of either level. Release
1.1 closes design review findings 17 and 18 of release 1.0.1, the two faults
described at the head of this file (`runs/rtl_repairs.rst`).

Release 1.0.1 (commit 5b2b4e3, clean build I, `runs/clean_build_i.rst`) and
release 1.0 (commit 2c91e80, clean build G) stay buildable from their
commits; both have the two faults.

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

The test command is `make check`, which `.ci/run` calls. It runs
`signoff --only lock,design,bench`, mutants, coverage and the crossing bench
beside the slice flow through placement with its floorplan and scan check,
`signoff --early` on the placed slice and on the synthesized top, and the
four-state check. On a clean
clone with an empty `HOME` it passed in 8.7 minutes on 15 cores (commit
a996c91, at nice 10).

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
| `make crossing-bench` | the counter enable crossing in `tb/isq_crossing_tb.sv`, with the first stage of the counters' run synchronizer one `clk` edge late; every counter must read zero after `CTRL` goes from 7 to 1 or a fabric reset |
| `make shift-sim`, `make four-state`, `make top-check`, `make flat-timing`, `make combined-drop` | the project's own checks beside `signoff` (`make -j4 flat-timing` runs its four sessions side by side) |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, with `manifest.csv`; fails on a missing or empty view |
| `make handoff-sdc-check`, `make handoff-top-views-check` | the hand-off SDCs read alone, and the top's Liberty views against its routed netlist |
| `make top-cells`, `make clock-insertion` | the top's cells by origin, and the clock insertion at each corner |
| `make ir-results` | drop, drop maps and storm power of both levels from their sign-off runs, and the combined drop of every instance |

`build/` holds every result and is never committed.
