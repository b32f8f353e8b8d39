..
   ==========================================================================
   clean_build_i.rst
   Clean build I, the build of release 1.0.1
   ==========================================================================

=====================================
Clean Build I, Release 1.0.1
=====================================

Clean build I is one ``make -j2 signoff`` from an empty build folder, in a
clone of commit 6d4f7ef under ``env -i`` with ``PATH``, its own ``HOME``,
``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT``. It ran uninterrupted from
14:56 to 18:21 (3 h 25 min) and ended with every step at exit 0. From 16:36
the record and release runs of section 5 and a bench and mutant run of
another clone shared the machine, which made the build slower than clean
build H (2 h 35 min). The design is clean build H's, since the commits after
cb1ccbb add hand-off targets and documents and change no stage. Build H was
lost with the machine that held it before its release runs were read
(``clean_build_h.rst``, section 5), and build I was made on a new machine.

1 Slice
=======

The slice repeated clean build H to the figure. Its repair round ended at
the same line, and its sign-off run gave the same setup and hold slack,
power, drop, slew and cell area as slice sign-off 13::

    eco final      setup     5.8 ps  tns      0.0 ps  hold    7.1 ps  slew misses 0  cap misses 0

2 Top Stages
============

The top's stages gave other figures than build H's from global route on.
The earlier stages of build H were not recorded and its databases were lost,
so the first stage that differs is not known, and the cause was not looked
into. The stages' own reports are compared in the following table, at SS on
the flow SDC.

============================== ================= =================
Stage                          Build H           Build I
============================== ================= =================
global route, setup / FF hold  +2.6 / +7.6 ps    +6.7 / +5.3 ps
repair round, after repair     +15.5 / +10.0 ps  +12.3 / +10.1 ps
round cells added              539               541
touch-up, before / after       +5.1 / +10.6 ps   +6.3 / +17.3 ps
flavour swap, cells / after    8 / +14.1 ps      0 / +16.1 ps
============================== ================= =================

As in build H, the round removed 162 detour buffers, rebuilt 72 scan outputs
and 72 scan inputs, moved 64 long-wire buffers beside their scan input ports
and placed 120 buffers along the spine, and the touch-up upsized one
inverter for the slew at ``u_slice_2/wr_op[125]``. The swap stage found no
path under its margin and left the database as the touch-up wrote it.

3 Sign-off and Project Checks
=============================

The build's own sign-off runs (slice sign-off 14, top sign-off 16) read::

    SIGNOFF PASS isq_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock is not applicable in a clone, which has no locked files beside it.
These runs used the bench of 6d4f7ef, before the cancel flag cases of
``bench_mutants.rst`` (section 7). The figures are listed in the following
table.

======================== ==================== ====================
Figure                   Slice sign-off 14    Top sign-off 16
======================== ==================== ====================
setup, SS                +5.833 ps            +17.296 ps
hold, FF                 +7.078 ps            +7.296 ps
storm power, TT          12.35 mW             117.76 mW
drop, worse rail         0.46% (3.24 mV)      0.78% (5.48 mV)
clock-pin slew, TT       54.8 ps              40.6 ps
mutants, all             30 of 30             28 of 30
mutants, control         18 of 20             20 of 20
cell area                4,342 um2            3,467 um2
======================== ==================== ====================

The top's worst setup path runs from ``iss_valid[5]`` to the output
``iss_op[285]`` in the functional mode, and its ``hclk`` group reads
+746.5 ps, from ``hresetn`` to ``count_select[0]``.

The project checks of the same make all passed:

================ ==========================================================
Check            Result
================ ==========================================================
flat timing      SS func +16.5 ps, FF func hold +7.3 ps, SS shift +573.9 ps,
                 FF shift hold +7.3 ps, no failing endpoint
combined drop    1.377% VDD at ``u_slice_0``, 1.100% VSS at ``u_slice_2``;
                 0.816% and 0.719% next to the keep-outs
shift simulation 8 of 8 slice chains, 74 of 74 top chains
four-state       0 unknown bit-cycles, RTL and netlist
top floorplan    pass, SLVT 0 of 31,751 top cells
slice floorplan  pass on the placed slice (SLVT 5,931 of 28,900)
clock gates      24 of 24, test enable on ``scan_en``
================ ==========================================================

``scripts/check_floorplan.py`` run by hand on the routed slice passed with
51.2% utilization net of the keep-out (4,381 of 8,554 um2), SLVT 7,737 of
31,406 cells and signal wires up to M6.

4 Hand-off
==========

``make handoff`` and its checks ran in the same clone after the make. The
standalone SDCs passed their check, and its bad input failed it::

    handoff_sdc: PASS isq_slice func: 332 ports (1328 budgets) and 5416 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_slice shift: 332 ports (1328 budgets) and 5415 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_top func: 1250 ports (5000 budgets) and 8488 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_top shift: 1250 ports (5000 budgets) and 8488 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: FAIL isq_slice func: 26 failures

The top's LEF abstract gives its supply pins from the M9 straps (VDD 52,
VSS 51). Its Liberty views passed their comparison with the routed netlist
and SPEF at every corner, and the view with one arc shortened by 5 ps
failed it::

    compare_top_views: PASS: SS setup 0.000 ps (ahb_ready rise), hold 0.000 ps (disp_op[520] rise), output_max -0.131 ps (iss_op[185] fall)
    compare_top_views: PASS: TT setup 0.000 ps (ahb_ready rise), hold -0.000 ps (disp_op[526] rise), output_max -0.129 ps (iss_op[185] fall)
    compare_top_views: PASS: FF setup 0.000 ps (ahb_ready rise), hold -0.000 ps (disp_op[526] rise), output_min -0.129 ps (iss_op[185] fall)
    compare_top_views: FAIL: SS, 1 port figures of the view outside their bounds

The writer re-timed every clock-to-output table, by up to -23.4 ps at SS,
-15.3 ps at TT and -162.4 ps at FF, where the tables take the shortest
paths. ``make clock-insertion``, ``make top-cells``, ``make ir-results`` and
``make top-route-image`` ran on the same build. Their figures are in
``doc/integration.rst`` (sections 2 and 5.3) and ``doc/top_backend.rst``
(section 5), and the pictures are ``isq_top_route.png`` and the four drop
maps in this folder.

5 Record and Release Runs
=========================

The record and release runs were made from the project's checkout with the
build folder linked to this build, at the bench of ``bench_mutants.rst``
(section 7), with ``-j 6``. The lock was compared in all four. The record
runs wrote ``signoff.csv``, and the release runs compared their figures
with it::

    SIGNOFF PASS isq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS isq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_top: 31 passed; not applicable: frozen, antenna, rebuilt

With the new bench both mutant draws caught every drawn mutant: the slice
30 of 30 and 20 of 20 in control, the top 30 of 30 and 20 of 20. The other
figures equal those of section 3.

6 Not Checked and Misses
========================

- The slice's Liberty views were not compared with its routed netlist as the
  top's were (``doc/integration.rst``, section 8).
- The slice floorplan step of ``make signoff`` reads the placed slice.
- The hand-off SDCs and the top's views were read by OpenSTA only.
- The difference between the top stages of builds H and I was not traced.
