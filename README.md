# Durgan-ISQ

Durgan-ISQ is the integer issue scheduler of a server core, in the ASAP7 kit at
850 MHz. Rename sends up to six micro-ops per cycle on a credit-based dispatch
bus. Eight identical scheduler slices of 24 entries each wake their ops from
an 80-bit broadcast bus, with early wakeup from grandparent tags so that
dependent single-cycle ops issue back-to-back, and issue the oldest ready op
on their own port in every cycle. Configuration registers and event counters
sit behind AHB-Lite on the fabric clock. The slice `isq_slice` is hardened
once and placed eight times around the spine of the top `isq_top`.

![Routed top of clean build I (flow at 6d4f7ef, drawn by flow/top/image.py from its final.odb): eight slices around the spine, keep-outs in red, M9 straps and bumps](runs/isq_top_route.png)

Release 1.0.1 is clean build I: one uninterrupted `make -j2 signoff` from
an empty build folder, in a clone of 6d4f7ef under `env -i` with its own
`HOME` (`runs/clean_build_i.rst`). It gives **SIGNOFF PASS** at both levels
on the frozen outline of the specification (section 9.1), a slice of
75.168 x 120.960 um on a die of 325.296 x 289.980 um, and every project
check passes: flat timing, combined drop, shift and four-state simulation,
and the floorplan checks. `make handoff` and its checks pass on the same
build. The release runs, made from the project's checkout on that build
after the record runs, read `SIGNOFF PASS isq_slice: 28 passed` and
`SIGNOFF PASS isq_top: 31 passed`, with the lock compared at both levels.

Release 1.0.1 has two faults that the RTL of this commit mends (design
review findings 17 and 18, `runs/rtl_repairs.rst`): a grandparent broadcast
while its consumer was in flight was never seen, so a chain of single-cycle
ops sent one per cycle lost a cycle at its third link, and COUNT_EN and
COUNT_CLEAR crossed to `clk` in separate synchronizers, so the counters could
count one or two cycles that `CTRL` never allowed. The repaired RTL is not
released. Its layout, clean build J (`runs/clean_build_j.rst`), signs off the
slice but not yet the top (section Status).

## Targets and results

The table gives release 1.0.1, whose RTL has the two faults above. Each
figure comes from clean build I (flow at 6d4f7ef) and names its run.
Sign-off figures are those of the release runs of release 1.0.1, which
repeat the build's own sign-off runs (slice sign-off 14, top sign-off 16)
to the figure, except the mutant draws, which gained the bench's cancel flag
cases. Runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slice | 850 MHz (1.176 ns) at SS, extracted | setup +5.833 ps at SS, hold +7.078 ps at FF (SIGNOFF PASS) | slice release run 1.0.1 |
| Core clock `clk`, top | 850 MHz at SS | setup +17.3 ps at SS, hold +7.3 ps at FF on the slice views (SIGNOFF PASS); flat timing: setup +16.5 ps at SS, hold +7.3 ps at FF, shift +573.9 and +7.3 ps, no failing endpoint | top release run 1.0.1, `make flat-timing` in clean build I |
| Fabric clock `hclk` | 400 MHz | setup +746.5 ps at SS (path group `hclk`, func, `hresetn` to `count_select[0]`) | top release run 1.0.1 |
| AHB-Lite budgets | 1,250 ps in and out | every AHB-Lite input, `hresetn` included, at 1,250 ps in both modes | top release run 1.0.1 |
| Sustained issue rate | 6 ops per cycle | 6.0019 (`FIGURE ops_per_cycle`) | slice release run 1.0.1, storm run |
| Dispatch to issue, sources ready | at most 7 cycles | 7 (`FIGURE issue_latency`) | slice release run 1.0.1, storm run |
| Slice size | about 24,000 cells | 24,448 synthesized, 31,406 routed (taps included) | slice release run 1.0.1, `scripts/check_floorplan.py` on the routed slice of clean build I |
| Top size | 16,458 cells, corrected from 12,000 (specification, section 9) | 16,458 synthesized; 24,907 routed besides the slices, taps and fill (`doc/top_backend.rst`, section 5) | top synthesis and `make top-cells` in clean build I |
| Slice outline | 52% net of keep-out, 1:1.6 | 75.168 x 120.960 um (9,092 um2, 1.609); 51.2% routed (4,381 of 8,554 um2). Repaired RTL (clean build J): **miss**, 57.0% routed (4,877 of 8,554 um2), `slice-utilization` in `signoff/pending` | `scripts/check_floorplan.py` on the routed slice of clean build I, and by hand on that of clean build J (`runs/clean_build_j.rst`, section 8) |
| Die | at most 94,330 um2, two rows of four tiles, channels at most 10 um | 325.296 x 289.980 um (94,329 um2), 8.208 um channels | `make top-check` on the routed top of clean build I |
| Slice clock-pin slew | at most 60 ps at TT | 54.8 ps | slice release run 1.0.1 |
| Top clock-pin slew | at most 60 ps at TT | 40.6 ps | top release run 1.0.1 |
| SLVT share | at most 35% of cells | slice 24.6% routed (7,737 of 31,406), top 0% routed (0 of 31,751) | `scripts/check_floorplan.py` on the routed slice, `make top-check` on the routed top, clean build I |
| Scan chains | at most 400 flops, 74 chains | slice 8 of 332 or 333, top 10 of 64 to 320; 74 of 74 shift end to end on the routed top, 8 of 8 on the routed slice | `make shift-sim` in clean build I |
| Static IR drop, slice | 1.0% from its M7 pins at storm power | 0.46% on the worse rail (3.24 mV, 12.35 mW) | slice release run 1.0.1 |
| Static IR drop, top | 1.4% from the bumps to the slice pins | 0.78% on the worse rail (5.48 mV) at 117.76 mW, the slices' 98.80 mW included | top release run 1.0.1 |
| Static IR drop, worst instance | 3% per rail at 1.25 x storm power | 1.377% VDD at `u_slice_0`, 1.100% VSS at `u_slice_2`; 0.816% and 0.719% at the cells next to their keep-outs | `make combined-drop` in clean build I |
| Mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | slice and top release runs 1.0.1 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | slice release run 1.0.1 |
| DRC and LVS, slice | no class of error beyond a stock block's | DRC pass, LVS pass | slice release run 1.0.1 |
| DRC and LVS, top | no class of error beyond a stock block's | DRC pass, LVS pass | top release run 1.0.1 |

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

Open, each with a row in `signoff/pending`: the layout of the repaired RTL
at the top level (`isq_top:*`), and the routed slice's utilization
(`slice-utilization`), 0.570 net of the keep-out on the frozen outline,
outside the floorplan rule of 0.52 within 0.04 (`runs/clean_build_j.rst`,
section 8). The check of `make signoff` and CI reads the placed slice with
its clock-tree allowance and passes; `scripts/check_floorplan.py` run by
hand on the routed slice fails on that item alone.

In clean build J the slice passes every sign-off check, and its record run
(slice at d48e0de) wrote its figures to `runs/signoff.csv`: setup +2.822 ps
at SS, hold +8.950 ps at FF, 13.92 mW, cell area 4,838.3 um2. The top's
flow SDC gives `scan_en` and `test_mode` four clk periods of setup since
0023712, as the slice's does, and the global-route stage keeps its route
without repair since e478173, since the router stopped every repair there
with GRT-0183 (`runs/clean_build_j.rst`, sections 4 and 5). Top sign-off of
the build continued at 9cd7421 failed on slew alone: 25 pins over their
limit, nearly all on the scan enable and test mode trees, whose wires run
between two channels through the spine (worst 593 ps against 320 ps). The
electrical touch-up now splits such nets with chains of buffers along that
path (65f3e18, 23366c3; `runs/clean_build_j.rst`, sections 6 and 7). No top
sign-off, flat timing, combined drop or hand-off has passed on the repaired
RTL yet, and no release run has been made.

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
- the build's own sign-off runs (slice sign-off 14, top sign-off 16) used
  the bench of 6d4f7ef and list the four mutants of `isq_select`'s squash
  logic that the bench's cancel flag cases (`runs/bench_mutants.rst`,
  section 7) now catch; the release runs use the new bench;
- slice mutant 24, which resets the early-window flag `early_first` of an
  empty entry to 1, survives the slice draw of `make check` (run at
  5b2b4e3) when its proof does not settle there; the slice release run
  proved it equivalent (every write clears the flag before the entry can
  request), so no test can catch it.

## Release 1.0.1

Release 1.0.1 is commit 6d4f7ef's design, built by clean build I's
`make signoff` (`runs/clean_build_i.rst`), with `make handoff`, its checks
(`make handoff-sdc-check`, `make handoff-top-views-check`) and
`make ir-results` on the same build. The release commit is 5b2b4e3. It
adds the bench's cancel flag cases (98082b0) and the documents and records
to 6d4f7ef, and changes no stage of either level. The function is release
1.0's. It closes these items of release 1.0:

- `hresetn` takes the 1,250 ps of an AHB-Lite input into every register in
  both modes, and the paths from it to the three AHB-Lite outputs are false,
  with the bench's assertion at every release and a sign-off fault that
  fails it (`doc/constraints.rst`, section 5; design review finding 16);
- the hand-off SDCs are written with every budget resolved and are checked
  alone (`doc/integration.rst`, section 7);
- the top has a LEF abstract and Liberty views at SS, TT and FF, compared
  with its routed netlist (`doc/integration.rst`, section 7);
- the top's cells are listed by origin, with area and power
  (`doc/top_backend.rst`, section 5);
- the release runs were made from the project's checkout, where the lock
  is compared, after record runs that wrote `runs/signoff.csv`.

Release 1.0 (commit 2c91e80, clean build G) stays buildable from its
commit.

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
