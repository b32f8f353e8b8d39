..
   ==========================================================================
   clean_build_k.rst
   Clean build K, the build of release 1.1
   ==========================================================================

=====================================
Clean Build K, Release 1.1
=====================================

Clean build K is one ``make -j2 signoff`` from an empty build folder, in a
clone of commit 7f684a5 with the shell's environment and its own ``HOME``.
It ran uninterrupted from 03:32 to 08:04 on 2026-12-25 (4 h 32 min) and
ended with every step at exit 0 and make at exit 0. The slice's GDS was
written at 05:37 and the top's at 07:22. A CI run of another clone (05:02 to
05:12), the slice's release run (05:53 to 06:08), and from 07:23 the top's
release run and the hand-off (section 4) shared the machine.

1 Agreement with Clean Build J
==============================

Clean build J was the same design, built in one folder by a make at d4de672
continued after each flow commit up to 19cfc0b (``clean_build_j.rst``). Its
slice repair stages ran the scripts of d48e0de, which cacf385 reorganised
into ``flow/slice/eco_common.tcl``. Clean build K ran every stage at
7f684a5 and wrote the same databases. Every stage database of both levels
(``*.odb`` under ``build/isq_slice`` and ``build/isq_top``, 40 files) and
the scan chain lists of both levels are byte for byte those of clean build J
(``cmp``). The streamed GDS files differ only in the dates of their BGNLIB
and BGNSTR records (1 and 181 records in the slice's, 1 and 218 in the
top's), and KLayout's ``LayoutDiff`` reads the same layout in each pair. The
figures of clean build J's records therefore hold for this build, and
the sign-off figures below equal those of clean build J's record and
release runs.

2 Sign-off Runs
===============

The make's own runs read the clone's ``signoff/pending`` and
``runs/signoff.csv`` of 7f684a5, which hold the repaired figures::

    SIGNOFF PASS isq_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock is not applicable in a clone, which has no locked files beside it.
The release runs were made from the project's checkout, where the lock is
compared, with its build folder linked to this build's, at ``-j 6``: the
slice's from 05:53, once the make's own slice run had passed, and the top's
from 07:23, beside the make's own top run. The top's levels check reports
that it read the slice release run's ``report.json``, which says PASS::

    SIGNOFF PASS isq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_top: 31 passed; not applicable: frozen, antenna, rebuilt

The release runs' figures are listed in the following table. Apart from the
paths of their folders, the lock's count of locked files and the tools' run
times, every item of the slice release run's report equals that of clean
build J's slice release run, and every item of the top release run's report
equals that of clean build J's top record run but three: the record check,
which a record run does not make; the levels item, which names the slice
release run it read; and the faults check's note on the built files left
out of its copies of the project (240 against 217).

======================== ==================== ====================
Figure                   Slice release run    Top release run
======================== ==================== ====================
setup, SS                +2.822 ps            +10.133 ps
hold, FF                 +8.950 ps            +5.490 ps
storm power, TT          13.92 mW             133.65 mW
drop, worse rail         0.48% (3.34 mV)      0.85% (5.94 mV)
clock-pin slew, TT       37.9 ps              46.3 ps
mutants, all             30 of 30             29 of 30
mutants, control         20 of 20             20 of 20
cell area                4,838 um2            4,213 um2
synthesized cells        27,220               21,697
======================== ==================== ====================

The top's worst setup path is the broadcast from ``u_slice_1`` to
``u_slice_7``; its ``hclk`` group reads +725.5 ps, from ``hresetn`` to
``count_select[2]``. In the shift mode the top reads +565.5 ps of setup at
SS, and its worst output +8.329 ns (``ahb_rdata[0]``, from
``timing/shift/SS/sta.tsv``). The surviving top mutant is mutant 0 of the
draw, bit 1 of ``write_seen_b`` of ``u_slice_3`` entry 1 held at 0 on a
write (``rtl_repairs.rst``, section 3).

3 Project Checks
================

The project checks of the same make read as follows.

================ ==========================================================
Check            Result
================ ==========================================================
shift simulation 8 of 8 slice chains, 74 of 74 top chains
four-state       0 unknown bit-cycles, RTL and netlist
top floorplan    pass, SLVT 1 of 37,587 top cells
slice floorplan  pass on the placed slice (SLVT 6,219 of 32,250)
clock gates      24 of 24, test enable on ``scan_en``
flat timing      SS func +6.8 ps, FF func hold +5.5 ps, SS shift +565.5 ps,
                 FF shift hold +5.5 ps, no failing endpoint
combined drop    1.496% VDD at ``u_slice_0``, 1.222% VSS at ``u_slice_1``;
                 0.920% and 0.806% next to the keep-outs
================ ==========================================================

``scripts/check_floorplan.py`` run by hand on the routed slice
(``final.odb``) fails on utilization alone, as on clean build J::

    utilization net of keep-out  0.570 (4877/8554 um2)    FAIL  (0.52 within 0.04)
    SLVT share                   0.279 (9837 of 35211)    pass  (at most 0.35)

4 Hand-off
==========

``make handoff handoff-sdc-check handoff-top-views-check
handoff-sdc-bad-input handoff-top-views-bad-input`` ran in the same clone
from 07:24 to 07:47 and exited 0. The standalone SDCs passed their check,
and its bad input failed it::

    handoff_sdc: PASS isq_slice func: 332 ports (1328 budgets) and 5784 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_slice shift: 332 ports (1328 budgets) and 5783 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_top func: 1250 ports (5000 budgets) and 8486 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: PASS isq_top shift: 1250 ports (5000 budgets) and 8486 endpoints agree with the writer within 0.01 ps, none unconstrained
    handoff_sdc: FAIL isq_slice func: 43 failures

The top's Liberty views passed their comparison with the routed netlist and
SPEF at every corner, and the view with one arc shortened failed it::

    compare_top_views: PASS: SS setup 0.000 ps (ahb_ready rise), hold -0.000 ps (disp_op[524] rise), output_max -0.156 ps (iss_op[261] fall)
    compare_top_views: PASS: TT setup 0.000 ps (ahb_ready rise), hold -0.000 ps (disp_op[515] rise), output_max -0.154 ps (iss_op[261] fall)
    compare_top_views: PASS: FF setup 0.000 ps (ahb_ready rise), hold 0.000 ps (disp_op[526] rise), output_min -0.145 ps (iss_op[261] fall)
    compare_top_views: FAIL: SS, 1 port figures of the view outside their bounds

The writer re-timed every clock-to-output table, by up to -23.6 ps at SS,
-15.3 ps at TT and -130.8 ps at FF, where the tables take the shortest
paths. ``make clock-insertion``, ``make top-cells``, ``make top-route-image``
and ``make ir-results`` ran on the same build after it and exited 0. Their
figures are in ``doc/integration.rst`` (sections 2, 5.3, 7 and 8) and
``doc/top_backend.rst`` (section 5). The table of ``make top-cells`` is the
one that ``scripts/top_cells.py`` wrote from clean build J's stage databases
and top record run, and the picture ``isq_top_route.png`` is byte for byte
the one drawn from clean build J. ``make ir-results`` repeats the combined
drop of section 3 and wrote the four drop maps into ``build/checks/ir``;
the drop maps in this folder were not replaced.

5 Not Checked and Misses
========================

- The routed slice's utilization is 0.570 net of the keep-out, outside the
  floorplan rule of 0.52 within 0.04, the listed miss ``slice-utilization``
  (``clean_build_j.rst``, section 8). The slice floorplan step of
  ``make signoff`` reads the placed slice and passes.
- The slice's Liberty views were not compared with its routed netlist as
  the top's were (``doc/integration.rst``, section 8).
- The hand-off SDCs and the top's views were read by OpenSTA only.
