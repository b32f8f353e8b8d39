..
   ==========================================================================
   README.rst
   Table of implementation runs
   ==========================================================================

=====================
Durgan-ISQ Runs
=====================

Each run below was made with ``make`` from the named commit. Timing is at the
slow corner with the functional SDC, derates and uncertainty, from
``estimate_parasitics -placement`` until the design is routed. Hold before the
clock tree is from ideal clocks and is given only for completeness. Area is
the cell area without fill. A run that decided something has a record in this
folder.

The runs are listed in the following table.

=========================== ======= ================== ======== ======== ========= ======== === ========== ==================
Run                         Commit  Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (um2) Record
=========================== ======= ================== ======== ======== ========= ======== === ========== ==================
slice synthesis, 20 entries f0d9416 synthesis          n/a      n/a      n/a       n/a      n/a 2,768      synth_first
slice place 1, 20 entries   f0d9416 detailed placement -423.9   -69,268  +24.5     n/a      n/a 3,250      slice_place_repair
slice place 2, 20 entries   b0054b7 detailed placement -58.0    -5,705   +24.5     n/a      n/a 3,376      slice_place_repair
slice place 3, 20 entries   dc25688 detailed placement -13.5    -82      +24.5     n/a      n/a 3,366      slice_place_repair
slice place 4, 24 entries   dc25688 detailed placement -43.6    -1,732   +21.8     n/a      n/a 4,098      slice_place_e24
slice place 5, 24 entries   7a5543a detailed placement -29.3    -1,089   +26.2     n/a      n/a 4,067      slice_place_e24
slice place 6, 24 entries   3527757 detailed placement -8.3     -52      +26.2     n/a      n/a 4,106      slice_place_e24
slice place 7, 24 entries   7f9700a detailed placement -4.8     -14      n/a       n/a      n/a n/a        slice_route_e24
slice route 1, 24 entries   7f9700a detailed route     -5.3     -25      +6.8      0        277 n/a        slice_route_e24
slice route 2, 24 entries   70376a2 detailed route     -13.3    -104     +7.6      0        0   n/a        slice_route_e24
slice route 3, 24 entries   d522f44 fill, stream       -13.3    -104     +7.6      0        0   4,406      slice_route_e24
slice sign-off 1            28c1769 sign-off           -32.0    -597     +7.1      0        0   4,368      slice_signoff_1
slice route 4, 24 entries   5d9ebab detailed route     -32.5    -632     +7.1      0        0   n/a        slice_eco
slice repair round 1        5d9ebab repair, route      -79.5    n/a      n/a       n/a      n/a n/a        slice_eco
slice repair round 4        5d9ebab repair, route      -12.8    -107     +10.5     0        0   4,434      slice_eco
slice sign-off 2            5d9ebab sign-off           -12.8    -103     +10.5     0        0   4,396      slice_eco
top trial abstract          693113e detailed placement n/a      n/a      n/a       n/a      n/a n/a        top_trial_abstract
top place 1, 24 entries     a24d522 detailed placement -229.3   -6,790   +6.2      0        n/a 2,697      top_place_e24
top place 2, 24 entries     dc2269c detailed placement -215.5   -6,546   +18.4     0        n/a 2,997      top_place_e24
top place 3, 24 entries     dc2269c detailed placement -210.2   -6,622   +18.1     0        n/a 2,990      top_place_e24
top place 4, 24 entries     37b5014 detailed placement -209.4   -6,637   +18.6     0        n/a 2,987      top_place_e24
top place 5, 24 entries     56137f3 detailed placement +10.2    0        +18.5     n/a      n/a 2,988      top_route_placed_views
top route 1, placed views   2abe31a detailed route     -487.9   -30,851  -10.1     0        0   3,261      top_route_placed_views
top place 6, 24 entries     5d9ebab detailed placement -40.3    -61      +18.3     n/a      n/a n/a        top_route
top route 2, final views    5d9ebab detailed route     -124.6   n/a      +8.3      0        0   n/a        top_route
top sign-off 1              5d9ebab sign-off, no DRC   -153.1   n/a      -2.2      0        1   n/a        top_route
top sign-off 2              cb7f6dc sign-off           -153.1   n/a      -2.2      0        2   3,282      top_eco
top repair round 1, try 6   a66bd0c repair, route      -57.1    -57.1    +10.1     0        0   n/a        top_eco
top sign-off 3              a66bd0c sign-off           -120.7   n/a      met       0        1   3,353      top_eco
top repair round 1, try 7   a66bd0c repair, route      -88.7    -226.3   +10.1     0        0   n/a        top_eco
top sign-off 4              a66bd0c sign-off           -46.3    n/a      +9.3      0        0   3,380      top_eco
top sign-off 5              e46f184 sign-off           -46.3    n/a      +9.3      0        0   3,380      top_eco
slice tree trial 1          --      clock tree         n/a      n/a      n/a       n/a      n/a n/a        frozen_outline_pass
slice tree trial 2          --      clock tree         -124.7   n/a      n/a       n/a      n/a n/a        frozen_outline_pass
slice tree 1, outline       0c533b6 clock tree         -2.9     -7.0     +2.5      n/a      n/a n/a        frozen_outline_pass
slice route 5, outline      0c533b6 detailed route     -37.8    -608     +6.9      0        0   n/a        frozen_outline_pass
slice repair round 5        0c533b6 repair, route      -40.8    -1,427   +10.9     0        0   4,409      frozen_outline_pass
slice sign-off 3            0c533b6 sign-off           -40.8    -1,427   +10.9     0        0   4,370      frozen_outline_pass
top grid trials A to C      --      grid, drop solve   n/a      n/a      n/a       n/a      n/a n/a        frozen_outline_pass
top place 7, outline        cbd6b7f detailed placement +8.3     0        +17.6     0        n/a n/a        frozen_outline_pass
top route 3, outline        cbd6b7f global route       -95.7    n/a      +18.5     0        n/a n/a        frozen_outline_pass
top route 3, routed         cbd6b7f detailed route     -213.7   -1,994   +15.1     0        0   n/a        frozen_outline_pass
top repair round 2          cbd6b7f repair, route      -44.1    -88.7    +17.0     0        0   n/a        frozen_outline_pass
slice trials, pass 3        --      placement, GRT     -41.5    -2,247   n/a       0        n/a n/a        broadcast_pass
slice place 8, trees        491f479 detailed placement -5.9     -39      +21.6     n/a      n/a 4,079      broadcast_pass
slice tree 2, trees         491f479 clock tree         +4.8     0        +2.5      n/a      n/a n/a        broadcast_pass
slice route 6, trees        491f479 global route       -0.3     -0.3     +10.0     0        n/a n/a        broadcast_pass
slice route 6, routed       491f479 detailed route     -29.0    -696     +7.8      0        0   n/a        broadcast_pass
slice repair round 6        dce34db repair, route      -128.1   -11,123  +24.0     n/a      0   n/a        broadcast_pass
top trial, pass 3           --      global route       -84.8    n/a      +10.1     0        n/a n/a        broadcast_pass
top place 8, trees          b38b937 detailed placement +2.8     0        +18.2     n/a      n/a n/a        broadcast_pass
slice repair round 7        --      repair, route      -58.9    -1,658   n/a       0        0   n/a        flavour_pass
slice repair round 8        d7e88c3 repair, route      -9.1     -104     +11.2     0        0   n/a        flavour_pass
slice sign-off 4            d7e88c3 sign-off           -9.1     -104     +11.2     0        0   4,307      flavour_pass
top route 4, round 8 views  d7e88c3 global route       +10.4    0        +9.0      0        n/a n/a        flavour_pass
slice touch-up trials C-E   --      touch-up           +1.8     0        +6.7      n/a      n/a n/a        flavour_pass
slice repair round 9        a66843d repair, route      -6.8     -10      +11.7     0        0   n/a        flavour_pass
slice repair round 10       dad3e46 touch-up           +2.9     0        +6.6      0        0   n/a        flavour_pass
slice sign-off 5            e461568 sign-off           +2.9     0        +6.6      0        0   4,310      flavour_pass
top route 5, round 10 views dad3e46 global route       +11.8    0        +5.8      0        n/a n/a        flavour_pass
slice round 10, rebuilt     7814686 repair, route      +2.9     0        +6.6      0        0   n/a        clean_rebuild_pass
top route 6, round 10 views 7814686 repair, GDS        +7.0     0        +5.3      0        0   n/a        clean_rebuild_pass
top sign-off 6              7814686 sign-off           +7.0     0        +5.3      0        0   3,312      clean_rebuild_pass
clean build A, slice        7a867e0 repair, route      -9.7     -109     +8.1      0        0   n/a        clean_rebuild_pass
clean build B, slice        a381fdd repair, route      -8.8     -60      +6.9      0        0   n/a        clean_rebuild_pass
clean build C, slice GRT    da89f86 global route       -0.1     -0.1     +6.9      0        n/a n/a        clean_build_c
clean build C, slice        d4491ba repair, route      +1.2     0        +6.6      0        0   n/a        clean_build_c
slice sign-off 6            f235b91 sign-off           +1.2     0        +6.6      0        0   4,336      clean_build_c
top sign-off 7              e520fcc sign-off           -20.0    n/a      -0.5      0        0   3,482      clean_build_c
clean build E, slice        a0e7d71 repair, route      +9.1     0        +11.3     0        0   n/a        clean_build_e
slice sign-off 7            a0e7d71 sign-off           +9.1     0        +11.3     0        0   4,335      clean_build_e
slice round trial, 20%      b582668 repair, route      +8.1     0        +11.3     0        0   n/a        clean_build_e
clean build E, top round    678e5b4 repair, route      +11.2    0        +9.7      0        n/a n/a        clean_build_e
top sign-off 8              678e5b4 sign-off           +11.0    n/a      +9.7      0        0   3,456      clean_build_e
slice tree, environments    2f6f3a2 clock tree         +4.8     0        +2.5      n/a      n/a n/a        build_repeatability
slice place, input anchors  4ee570f detailed placement -5.9     -39      +21.6     n/a      n/a 4,080      slice_input_anchors
clean build F, slice        2f6f3a2 repair, route      +8.1     0        +11.3     0        0   n/a        clean_build_f
slice sign-off 10           2f6f3a2 sign-off           +8.3     0        +11.3     0        0   4,341      clean_build_f
clean build F, top GRT      93ca61e global route       -54.1    n/a      +5.4      0        n/a n/a        clean_build_f
clean build F, top round    f05fe23 repair, route      +9.8     0        +8.8      0        n/a n/a        clean_build_f
top sign-off 9              f05fe23 sign-off           +10.4    n/a      +8.8      0        0   3,459      clean_build_f
top sign-off 10             f05fe23 sign-off           +10.4    n/a      +8.8      0        0   3,459      clean_build_f
top GRT, derated views      491dd2b global route       -39.3    n/a      +7.9      0        n/a n/a        clean_build_f
top GRT, route kept         --      global route       -17.8    n/a      +4.1      0        n/a n/a        top_global_route_keep
clean build G, slice        6ceb5d1 repair, route      +5.8     0        +7.1      0        0   n/a        clean_build_g
slice sign-off 12           6ceb5d1 sign-off           +5.8     0        +7.1      0        0   4,342      clean_build_g
clean build G, top GRT      6a9eb94 global route       +4.5     n/a      -1.3      0        n/a n/a        clean_build_g
clean build G, top round 2  81dd23f repair, route      +10.5    0        +5.7      0        0   n/a        clean_build_g
clean build G, top round 3  2518edf repair, route      +11.0    0        +7.4      0        0   n/a        clean_build_g
top sign-off 12             2518edf sign-off           +12.0    n/a      +7.7      0        0   3,453      clean_build_g
top swap stage              2c91e80 flavour swap       +14.3    0        +8.1      0        n/a n/a        clean_build_g
top sign-off 14             2c91e80 sign-off           +14.3    n/a      +8.1      0        0   3,470      clean_build_g
top release run             2c91e80 sign-off, release  +14.3    n/a      +8.1      0        0   3,470      clean_build_g
slice release run           6ceb5d1 sign-off, release  +5.8     0        +7.1      0        0   4,342      clean_build_g
top timing, G, new SDCs     cb1ccbb sign-off, timing   +14.3    n/a      +8.1      0        0   n/a        clean_build_h
clean build H, top GRT      cb1ccbb global route       +2.6     n/a      +7.6      0        n/a n/a        clean_build_h
clean build H, top round    cb1ccbb repair, route      +15.5    0        +10.0     0        0   n/a        clean_build_h
top swap stage, H           cb1ccbb flavour swap       +14.1    0        +8.4      0        n/a n/a        clean_build_h
slice sign-off 13           cb1ccbb sign-off           +5.8     0        +7.1      0        0   4,342      clean_build_h
top sign-off 15             cb1ccbb sign-off           +15.3    n/a      +8.4      0        0   3,464      clean_build_h
slice record run, H         6d4f7ef sign-off, record   +5.8     0        +7.1      0        0   4,342      clean_build_h
top record run, H           6d4f7ef sign-off, record   +15.3    n/a      +8.4      0        0   3,464      clean_build_h
clean build I, slice        6d4f7ef repair, route      +5.8     0        +7.1      0        0   n/a        clean_build_i
clean build I, top GRT      6d4f7ef global route       +6.7     n/a      +5.3      0        n/a n/a        clean_build_i
clean build I, top round    6d4f7ef repair, route      +12.3    0        +10.1     0        0   n/a        clean_build_i
top touch-up, I             6d4f7ef touch-up           +17.3    0        +7.6      0        0   n/a        clean_build_i
top swap stage, I           6d4f7ef flavour swap       +16.1    0        +7.3      0        n/a n/a        clean_build_i
slice sign-off 14           6d4f7ef sign-off           +5.8     0        +7.1      0        0   4,342      clean_build_i
top sign-off 16             6d4f7ef sign-off           +17.3    n/a      +7.3      0        0   3,467      clean_build_i
slice record run 1.0.1      32db980 sign-off, record   +5.8     0        +7.1      0        0   4,342      clean_build_i
top record run 1.0.1        32db980 sign-off, record   +17.3    n/a      +7.3      0        0   3,467      clean_build_i
slice release run 1.0.1     32db980 sign-off, release  +5.8     0        +7.1      0        0   4,342      clean_build_i
top release run 1.0.1       32db980 sign-off, release  +17.3    n/a      +7.3      0        0   3,467      clean_build_i
slice synthesis, J          8448e61 synthesis          n/a      n/a      n/a       n/a      n/a 3,851      rtl_repairs
slice round, J e188914      e188914 repair, before     -56.1    -4,782   +6.9      0        n/a n/a        rtl_repairs
clean build J, slice rd 1   d4de672 repair, route      -4.1     -19.9    +10.1     0        0   n/a        clean_build_j
slice sign-off J1           d4de672 sign-off           -2.9     -5.0     +6.0      0        0   n/a        clean_build_j
clean build J, slice rd 2   0ac111f repair, route      -2.8     -6.1     +11.1     0        0   n/a        clean_build_j
slice sign-off J4           d48e0de sign-off           +2.8     0        +9.0      0        0   4,838      clean_build_j
clean build J, top GRT      d48e0de global route       -120.4   -46,675  n/a       0        n/a n/a        clean_build_j
clean build J, top GRT 2    0023712 global route       -69.6    n/a      +3.8      0        n/a n/a        clean_build_j
clean build J, top round    e478173 repair, route      -16.4    -19.8    +2.5      0        0   n/a        clean_build_j
clean build J, top round 2  19cfc0b repair, route      +10.1    0        +5.5      0        0   n/a        clean_build_j
slice record run J          d48e0de sign-off, record   +2.8     0        +9.0      0        0   4,838      clean_build_j
slice release run J         d48e0de sign-off, release  +2.8     0        +9.0      0        0   4,838      clean_build_j
top record run J            19cfc0b sign-off, record   +10.1    n/a      +5.5      0        0   4,213      clean_build_j
top release run J, failed   19cfc0b sign-off, release  +10.1    n/a      +5.5      0        0   4,213      clean_build_j
slice sign-off K, make      7f684a5 sign-off           +2.8     0        +9.0      0        0   4,838      clean_build_k
top sign-off K, make        7f684a5 sign-off           +10.1    n/a      +5.5      0        0   4,213      clean_build_k
slice release run 1.1       7f684a5 sign-off, release  +2.8     0        +9.0      0        0   4,838      clean_build_k
top release run 1.1         7f684a5 sign-off, release  +10.1    n/a      +5.5      0        0   4,213      clean_build_k
=========================== ======= ================== ======== ======== ========= ======== === ========== ==================

The top release run of clean build J failed on its levels check alone,
which found the slice's sign-off folder of the build open
(``clean_build_j.rst``, section 9).

Runs 3 and 4 used the flow of commit dc25688 at 20 and 24 entries, run 5 the
larger outline allowance of commit 7a5543a, and run 6 the repair margin of
commit 3527757. Run 7 placed the slice again with the multicycle on
``scan_en`` and ``test_mode`` in the flow SDC, and its figures are those of
the repair stage with that SDC. The route runs give the global-route estimate
after repair, since route 1 was stopped in detailed routing and route 2
stopped at fill. Route 2 was routed again from its own global route as
route 3. ``isq_slice_placed.png`` shows the placed slice of run 6. It
is written by ``flow/slice/image.tcl`` (``make slice-image``), which also
draws ``isq_slice_routed.png`` of route 3.

The top runs time the slices by their placed abstracts, so their slack across
slice pins is an estimate, and the trial run used a stand-in slice whose
timing is not given. Top runs 3 and 4 repeated run 2 on the enlarged slice
outline of commit 7a5543a. ``isq_top_place.png`` shows the placed top of run
4. It is written by ``flow/top/image.py`` (``make top-image``).

Slice route 4 and its repair rounds are timed on extracted parasitics
(OpenRCX), not on estimates. Rounds 2 and 3 stopped before a result (see the
record). Slice sign-off 2 is the ``signoff`` run of round 4 with
``--record``; its area is the sign-off command's cell area, which counts no
tap cells. Top place 6 placed the top on the slice's views of route 4, before
its repair round; its worst path is a slice scan output to a top scan port,
timed with ideal clocks.

Top route 2 is timed at global route after its repair, on the slice's final
views, with ``u_slice_4/scan_in[7]`` as its worst endpoint (now a false path
in the functional mode). Top sign-off 1 is the ``signoff`` run of route 2, with the
stream written again after the slice LEF fix of ``flow/top/gds.py``. It was
started with ``--record`` but stopped in DRC, its last check, after 16
minutes, so it gave no DRC verdict and recorded no figures; its DRC column
counts the routing check's violations.
``isq_slice_routed.png`` shows the slice after its repair round, and
``isq_top_route.png`` the top after its repair round and electrical
touch-up (clean build E, the layout of top sign-off 8, drawn by
``flow/top/image.py`` on its ``final.odb``).

Top sign-off 2 is the first full ``signoff`` run of the top, DRC included,
on the databases of top route 2, with ``--record``; its DRC column counts the
two M4.S.1 markers of the DRC check. The repair round's tries 6 and 7 are
timed by the flow SDC, with ``scan_en`` free, on the SPEF and estimates, so
their worst paths are scan inputs into the slices at the functional period
(false in the functional mode and timed at 10 ns in the shift mode). Try 6
is the layout of commit a66bd0c's flow before its last three fixes (see the
record); sign-off 3 ran on it. Try 7 is the flow of a66bd0c, and sign-off 4
is its ``signoff`` run with ``--record``. Sign-off 5 is the same run on the same
databases after the pending rows and the shift SDC of commit e46f184; its
verdict is OPEN. The hold column of sign-offs 4 and 5 is the sign-off
run's worst hold at FF; sign-off 3's reports were emptied by the next run, so
its column says only that the check passed. Sign-off 3's DRC column counts its
one VDD-VSS short. Sign-off areas are the command's cell area of the top's
own cells.

Top route 1 was timed at global route with estimated parasitics on the placed
slice views, and its DRC column is the router's count after detailed routing.
``make top-route-image`` drew it, with its clock wires, in the picture that
now shows the repaired top.

The runs of the frozen outline pass are listed after top sign-off 5. The
slice tree trials were made with uncommitted versions of
``flow/slice/cts.tcl``, and the grid trials with a script of their own on
the routed top of top sign-off 4 (see the record). Slice sign-off 3 read
FAIL only on a pending row that its own result made stale. Top route 3 is
given at global route with the functional SDC on placement estimates, since
the flow's own figure there (-281.3 ps) is dominated by scan paths that it
times at the functional period, and routed with the flow SDC on the SPEF,
before the repair round. Top repair round 2 is given by a partial sign-off
run (slack, electrical and clocks) on its filled database.

The runs of the third pass are listed after top repair round 2. The slice
trials' row gives the worst of the three trials of the record, the gate
trees at placement. Slice tree 2 is timed with the flow SDC, as slice tree 1
was. Slice route 6 is given at global route and routed with the functional
SDC, on a build of the same flow whose tree nets were renamed in a copy (see
the record); its hold column is the flow's own at each stage. The top trial
ran the top's new scripts on the previous slice views, in a build folder of
its own, and is given with the flow SDC after the global-route repair.

The runs of the fourth pass are listed after top place 8. Slice repair
round 7 ran an uncommitted version of the round between commits dce34db and
d7e88c3 (see the record). Its overflow column and those of rounds 8 to 10
say that the round's incremental global route ended without overflow. The
touch-up trials ran by hand on round 8's routed database, and their row
gives trial E. Round 10 ran only the touch-up, on round 9's routed database
(see the record). The slice rows give the final reports, with the functional
SDC, one corner a session; hold is at FF. Slice sign-off 4's area is the
sign-off command's cell area, which counts no tap cells. Top route 4 ran the
top from its placement on round 8's views up to global route, with the top's
new scripts, and was stopped when detailed routing began. Top route 5 ran
the same stages on round 10's views. For both, setup is the functional SDC's
on the global route's parasitics and hold the flow SDC's at FF after the
global-route repair. Slice sign-off 5 is the ``signoff`` run of round 10 with
``--record``, on commit e461568, whose changes to the flow after dad3e46 are
comments only; its verdict is SIGNOFF PASS.

The runs of the fifth pass are listed after top route 5. Slice round 10,
rebuilt, is ``make slice-final`` at 7814686 in the working build, whose
repair-round databases came out byte-identical to round 10's. Top route 6
ran the top from its clock tree to GDS on those views, and its row gives top
sign-off 6's figures (functional SDC at SS, hold at the worst corner); that
run was not recorded with ``--record``, and its DRC column is the sign-off
deck's. Clean build A is ``make signoff`` from an empty build folder, begun
at 7814686 and continued at 73ecbd9 and 7a867e0 (see the record); its row
gives the slice's final reports. Clean build B continued that folder at
855a3ea and a381fdd, with the settings file's signature set by hand (see the
record), and its row gives the slice's final reports.

Clean build C is ``make signoff`` from an empty build folder in a clone of
da89f86, restarted at d4491ba once the slice's placement was done (the later
commit changes only the slice's views). Its global-route row gives the flow
SDC's figures after the global-route repair. Its slice row gives the final
reports. Slice sign-off 6 is ``signoff run signoff/isq_slice.toml -j 6
--record`` on that build, on commit f235b91, whose change after d4491ba is
the pending file; its verdict is SIGNOFF PASS.

Top sign-off 7 is ``signoff run signoff/isq_top.toml -j 10 --record`` on
clean build C's top, at e520fcc; its verdict is SIGNOFF FAIL (see the
record).

The runs of the seventh pass are listed after top sign-off 7. Clean build E
is ``make signoff`` from an empty build folder on a new machine, begun at
a0e7d71 and continued at 1aea54b and 678e5b4, whose changes after a0e7d71
are the ``signoff`` target and the top's global placement (see the record).
Its slice row gives the final reports, and slice sign-off 7 is the slice's
``signoff`` step of that make, without ``--record``; its verdict is FAIL, on
five slew pins at FF. The slice round trial ran the round and touch-up of
b582668 by hand on that build's routed slice, and its row gives the
touch-up's own figures (functional SDC, SS setup and FF hold). The top round
row gives the electrical touch-up's figures on the round's routed database
after its repair (flow SDC with the scan inputs set aside), before the
touch-up's own routing. Top sign-off 8's row gives its timing reports at
SS and FF on the slice views; its verdict is FAIL (levels, record and stale
pending rows), and its area is the command's cell area of the top's own
cells.

The slice tree row is the tree stage of 2f6f3a2 run by hand on clean build
F's ``placed.odb`` in four process environments (see the record); its
figures are the stage's own final lines in clean build F, on the flow SDC
and placement estimates (runs a and b read hold +2.6 ps, the rest the
same).

The input anchors row is the placement repair and detailed placement of the
anchor change (4ee570f) run by hand on clean build F's
``3_3_broadcast.odb``, timed by ``flow/slice/report_placed.tcl`` with the
functional SDC; clean build F's own placement reads the same slack.

Clean build F is ``make signoff`` from an empty build folder in a clone of
2f6f3a2, begun again at 93ca61e and at f05fe23 (see the record). Its slice
row gives the round's own final line, and slice sign-off 10 is the slice's
step of the last make (slice sign-offs 8 to 11 are described in the
record). The top GRT row gives the global-route stage's reports, taken with
the slice scan inputs set aside after its route from scratch, and the top
round row the electrical touch-up's figures on the flow SDC before its own
routing. Top sign-off 9's row gives its SS setup and FF hold on the slice
views; its verdict is FAIL on the record item only, and flat timing of the
same build reads -24.9 ps at SS. Top sign-off 10 is ``signoff run
signoff/isq_top.toml -j 10 --record`` on the same build, with SIGNOFF PASS
on the slice views and its figures written to ``runs/signoff.csv``. The
derated views row is the top's tree, tree repair and global routing of
f05fe23 run by hand on clean build F's placed top with the slice views of
491dd2b (the record's section 8).

The route-kept row is the same global-route stage run by hand on that
trial's tree-repair database, keeping the incremental route after the repair
where it leaves no overflow and without mirroring after the repair
(``runs/top_global_route_keep.rst``); its change is committed with that
record.

Clean build G is ``make signoff`` in a clone of 6ceb5d1, begun again at
6a9eb94, 81dd23f, 2518edf and 6983cc4 (``runs/clean_build_g.rst``). Its
slice rows are the round's final line and slice sign-off 12 (SIGNOFF PASS).
The top round rows give the touch-up's figures on the flow SDC before its
detailed routing. Top sign-off 12's row gives its SS setup and FF hold on
the slice views; its verdict is FAIL on the structure check only, since
2518edf left 64 scan inputs unread.
Top sign-off 14 and the two release runs read SIGNOFF PASS (the record's
section 8); the swap stage's row is its own report after the swap, at SS on
the flow SDC.

Clean build H is one ``make signoff`` in a clone of cb1ccbb, uninterrupted
(``runs/clean_build_h.rst``). The first H row times clean build G's routed
top with the SDCs of cb1ccbb (``--only timing``). Its record runs were made
from the project's checkout at 6d4f7ef, and its release runs were never
read, since the build was lost with its machine.

Clean build I is one ``make signoff`` in a clone of 6d4f7ef, uninterrupted
(``runs/clean_build_i.rst``), and is release 1.0.1. Its record and release
runs were made from the project's checkout with the bench of 32db980, which
changes no stage of either level. The touch-up row gives its figures after
repair, before its detailed routing.

Clean build J lays out the RTL of d4de672, which mends design review
findings 17 and 18 (``runs/rtl_repairs.rst``). It began as one ``make
signoff`` in a clone of d4de672 and was continued in the same folder after
each of 7f651b9, 0ac111f and d48e0de (``runs/clean_build_j.rst``). The first
two rows are the layouts of the earlier forms of that RTL, stopped at
placement and at the slice's repair round. Slice sign-off J1 failed on setup
and slew, J4 on the record check alone. The top stopped at global route.
The second top row is the same build continued at 0023712 (top redone from
placement), its route before the repair that stopped it (GRT-0183); its
WNS is over all paths of the flow SDC, -29.0 ps over the functional ones.
The round row is the extraction after the top's repair round at e478173,
before the touch-up, whose routing was stopped unfinished.
