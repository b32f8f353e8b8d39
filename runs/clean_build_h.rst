..
   ==========================================================================
   clean_build_h.rst
   Clean build H, release 1.0.1
   ==========================================================================

=====================================
Clean Build H, Release 1.0.1
=====================================

Clean build H is one ``make -j2 signoff`` from an empty build folder, in a
clone of commit cb1ccbb under ``env -i`` with its own ``HOME``. It ran
uninterrupted from 09:00 to 11:35 (2 h 35 min) and ended with every step at
exit 0. Its design differs from release 1.0 (clean build G) only in the
constraints of the fabric reset, so the slice was rebuilt byte for byte
(``final.odb`` has the same checksum as build G's) and the top was placed and
routed again.

1 Fabric reset budget
=====================

``hresetn`` had 600 ps of input delay in the top's three SDC files, a budget
that the specification does not give. It now takes the 1,250 ps of every
AHB-Lite input, and the paths from it to ``ahb_readyout``, ``ahb_resp`` and
``ahb_rdata`` are false for both edges (``doc/constraints.rst``, section 5).

Before the build, ``signoff run signoff/isq_top.toml --only timing --record``
timed clean build G's routed top with the new SDCs::

    PASS  slack        30 of 30 items passed, 88 s
    PASS  exceptions   3 of 3 items passed, 233 s
    PASS  sdc          21 of 21 items passed, 224 s
    figures: setup_slack_ns=0.014253 hold_slack_ns=0.008088 exceptions=21 excepted_endpoints=1270

The figures are build G's, and the item that top sign-off 14 had listed,
``output_hold/func/SS`` from ``hresetn`` to ``ahb_rdata[12]``, is gone. The
run renewed the timing rows of ``runs/signoff.csv`` (exceptions 17 to 21,
excepted endpoints 1,134 to 1,270), so that the build's own sign-off could
pass its record check.

The bench asserts at every release of ``hresetn`` that no AHB-Lite output
moves, and a sign-off fault that resets ``isq_csr`` into its second ERROR
cycle fails it. Run on a copy of the project with that patch, every bench
run failed at the first release::

    BENCH FAIL: 7.180 ns: AHB-Lite: readyout 1, resp 1, rdata 00000000 moved at the release of the fabric reset

2 Placement
===========

The flow SDC reads the new budget too, and the timing-driven global placement
of the top moved 20,672 of its 27,525 cells (0.22 um on average, 6.4 um at
most) from build G's. With the old SDC the same stage wrote build G's
database byte for byte, so the change of budget is the cause. Every later
stage of the top therefore differs. The stages' own reports are compared
with build G's in the following table, at SS on the flow SDC.

============================== ================= =================
Stage                          Build G           Build H
============================== ================= =================
global route, setup / FF hold  +4.5 / -1.3 ps    +2.6 / +7.6 ps
repair round, after repair     +14.6 / +10.0 ps  +15.5 / +10.0 ps
round cells added              554               539
touch-up, before / after       +1.1 / +10.1 ps   +5.1 / +10.6 ps
flavour swap, cells / after    11 / +14.3 ps     8 / +14.1 ps
============================== ================= =================

The round removed 162 detour buffers, rebuilt 72 scan outputs and 72 scan
inputs, moved 64 long-wire buffers beside their scan input ports and placed
120 buffers along the spine. The touch-up upsized one inverter for the slew
at ``u_slice_2/wr_op[125]``.

3 Sign-off and project checks
=============================

The build's own sign-off runs (slice sign-off 13, top sign-off 15) read::

    SIGNOFF PASS isq_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock is not applicable in a clone, which has no locked files beside it.
The figures are listed in the following table.

======================== ==================== ====================
Figure                   Slice sign-off 13    Top sign-off 15
======================== ==================== ====================
setup, SS                +5.833 ps            +15.339 ps
hold, FF                 +7.078 ps            +8.382 ps
storm power, TT          12.35 mW             117.75 mW
drop, worse rail         0.46% (3.24 mV)      0.78% (5.46 mV)
clock-pin slew, TT       54.8 ps              34.8 ps
mutants, all             30 of 30             28 of 30
mutants, control         18 of 20             20 of 20
cell area                4,342 um2            3,464 um2
======================== ==================== ====================

The top's worst setup path runs from ``scan_in[65]`` to
``u_steer_0.op_q[21]`` in the functional mode, and its ``hclk`` group reads
+749.3 ps, from ``hresetn`` to ``count_select[0]``.

The project checks of the same make all passed:

================ ==========================================================
Check            Result
================ ==========================================================
flat timing      SS func +12.3 ps, FF func hold +7.9 ps, SS shift +572.8 ps,
                 FF shift hold +7.9 ps, no failing endpoint
combined drop    1.377% VDD at ``u_slice_0``, 1.100% VSS at ``u_slice_2``;
                 0.816% and 0.719% next to the keep-outs
shift simulation 8 of 8 slice chains, 74 of 74 top chains
four-state       0 unknown bit-cycles, RTL and netlist
top floorplan    pass, SLVT 0 of 31,739 top cells
slice floorplan  pass on the placed slice (SLVT 5,931 of 28,900)
clock gates      24 of 24, test enable on ``scan_en``
================ ==========================================================

``scripts/check_floorplan.py`` run by hand on the routed slice passed with
51.2% utilization net of the keep-out (4,381 of 8,554 um2), SLVT 7,737 of
31,406 cells and signal wires up to M6.

4 Hand-off
==========

``make handoff`` ran on the build at 6d4f7ef, whose later commits add
hand-off targets and change no stage. Its manifest lists the views. The
standalone SDCs passed their check::

    handoff_sdc: PASS isq_slice func: 332 ports (1328 budgets) and 5416 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_slice shift: 332 ports (1328 budgets) and 5415 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_top func: 1250 ports (5000 budgets) and 8488 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_top shift: 1250 ports (5000 budgets) and 8488 endpoints agree with the writer within 0.01 ps, none unconstrained

Before the kit's clock gates were read without the condition of their
falling arc, the slice's shift SDC failed this check on clean build G with
1,992 unconstrained endpoints, the registers behind the payload clock gates.
The bad input (``tests/cases/handoff_sdc_slice_func.sdc``, one budget
changed and one port renamed) fails it with 26 failures.

The top's LEF abstract gives its supply pins from the M9 straps (VDD 52,
VSS 51), and its Liberty views passed their comparison with the routed
netlist and SPEF at every corner::

    compare_top_views: PASS: SS setup 0.000 ps (ahb_ready rise), hold -0.000 ps (disp_op[527] rise), output_max -0.127 ps (iss_op[74] fall)
    compare_top_views: PASS: TT setup 0.000 ps (ahb_ready rise), hold -0.000 ps (disp_op[527] fall), output_max -0.124 ps (iss_op[233] fall)
    compare_top_views: PASS: FF setup 0.000 ps (ahb_ready rise), hold 0.000 ps (disp_op[525] fall), output_min -0.113 ps (iss_op[74] fall)

The writer re-timed every clock-to-output table, by up to -23.4 ps at SS
and -15.3 ps at TT, since ``write_timing_model``'s arcs ran longer than the
longest path. The bad input, a view with one arc 5.25 ps short, fails at
SS.

``make top-cells``, ``make clock-insertion`` and ``make ir-results`` ran on
the same build; their figures are in ``doc/top_backend.rst`` (section 5) and
``doc/integration.rst`` (sections 2 and 5.3).

5 Record and release runs
=========================

The record runs were made from the project's checkout, where the lock is
compared, with ``--record`` and the build folder linked to this build. Both
passed::

    SIGNOFF PASS isq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release runs were started after them and had not ended when the machine
that held the build was replaced. Their results were never read, and the
build folder was lost with the machine, so the release was built again from
6d4f7ef as clean build I (``clean_build_i.rst``), which also gives the
record and release runs of release 1.0.1.

6 Not checked and misses
========================

- Two mutants of each level survive, all in ``isq_select``'s squash
  logic: ``select_cancel`` stuck at 0 (both levels), ``pending_cancel[1]``
  stuck at 1 (top) and ``grant_lat != 2'd0`` stuck at 0 (slice). The bench
  of this build does not catch them. The cases of ``bench_mutants.rst``
  (section 7), written after this build, catch all four.
- The slice's Liberty views were not compared with its routed netlist as the
  top's were (``doc/integration.rst``, section 8).
- The slice floorplan step of ``make signoff`` reads the placed slice.
- The hand-off SDCs and the top's views were read by OpenSTA only.
