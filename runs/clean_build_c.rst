..
   ==========================================================================
   clean_build_c.rst
   Sixth pass: the slice closed from an empty folder
   ==========================================================================

=====================================================================
Run: clean build C, slice sign-off 6 and top sign-off 7
=====================================================================

1 What was run
==============

- **Clean build C** is ``make -j2 signoff`` in a fresh clone of da89f86 with
  an empty build folder and a ``HOME`` of its own. It was stopped once the
  slice's placement was done and begun again at d4491ba, which changes only
  ``flow/slice/abstract.tcl`` (the views, ``runs/boundary_views.rst``); every
  stage before the views kept its result by checksum.
- **Slice sign-off 6** is ``signoff run signoff/isq_slice.toml -j 6 --out
  build/signoff/isq_slice --record`` in that clone at f235b91, whose only
  change after d4491ba is ``signoff/pending``.

2 Diagnosis behind the changes
==============================

Clean build B's slice (``runs/clean_rebuild_pass.rst``) read -2.0 ps at
global route before its repair and -0.3 ps after it, but -28.0 ps (TNS
-663.3 ps) on its extracted wires at the start of the repair round. Its
worst routed path, ``bc_in_valid[4]`` into ``g_entry[7].u_entry.seen_b[1]``,
had a 39.5 ps stage from the broadcast root buffer to its branch buffer and
several stages of 45 to 74 ps on weak cells driving long wires (a BUFx3 at
73.9 ps, an AO21x1 at 53.7 ps). The worst path of its final database had
72.4 ps on the root-to-branch stage. Two changes were made to
``flow/slice/route_global.tcl`` (commit da89f86):

- the broadcast trees' root and branch nets (nets of a tree from a
  ``bc_in`` port that feed only buffers, 635 nets) are typed CLOCK, so that
  the global router keeps them on the clock layers M4 to M6; on clean build
  B's tree database their guide length moved from M3 and M4 (2,563 and
  4,735 um) to M5 and M6 (9,782 and 4,451 um);
- repair at global route always runs, to a setup margin of 30 ps, since
  routing had taken 26 ps more than the estimate showed.

Judged at global route on clean build B's tree database (one session of the
committed stage): the worst broadcast input path read -4.1 ps before and
+8.4 ps after (functional SDC), for 201 buffers and 974 resized cells
(+0.7% area). The idea of copying each clock gate for every 16 of its
registers, to shorten the gated subtrees, was tried at the clock tree on the
same database and dropped: the registers' insertion stayed at 246 ps
(the clock gates' own tree got deeper), so it would not have cut the
derates' share.

3 Repeatability
===============

Clean build C's ``placed.odb`` and ``4_1_cts.odb`` give the same DEF as
clean build B's (md5 942765d5 and ef9d18c7), and its global route gives the
figures of the trial on clean build B's tree database to the last digit. The
clock tree stage gave the same tree in clean builds A, B and C and in a third
run on round 10's placed database; round 10's own tree, with two buffers
mirrored, is the one that was not repeated. Its cause inside the tools was
not found.

4 Results
=========

Slice, SS, functional SDC unless named (ps):

=============================================== =========== ===========
Item                                            Clean B     Clean C
=============================================== =========== ===========
Global route, before repair (flow SDC)          -2.0        -1.5
Global route, after repair (flow SDC)           -0.3        -0.1
Round start, extracted (setup, TNS)             -28.0, -663 -8.8, -18.9
After the flavour passes                        -10.2       -4.5
Round routed, touch-up start                    --          -6.4
Touch-up end (leaf steps 2 of 5 kept)           -8.8        +1.6
Final report, setup at SS                       -8.8        +1.2
Final report, hold at FF                        +6.9        +6.6
Final report, clock-pin slew at TT              55.6        51.5
=============================================== =========== ===========

The worst path at the round's start is ``bc_in_valid[1]`` into
``g_entry[14].u_entry.ready[0]``, whose root-to-branch stage now takes
34.7 ps. The round added 99 cells and routed 1,170 nets again; the touch-up
slowed the leaf buffers ``clkbuf_leaf_31_clk_regs`` and
``clkbuf_leaf_13_clk_regs`` from LVT to RVT (setup -6.4 to +1.6 ps, hold
down to 6.6 ps) and undid three other tries.

Slice sign-off 6, the tool's verdict line::

    SIGNOFF PASS isq_slice: 26 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults, record

and its figures: setup_slack_ns 0.001199, hold_slack_ns 0.006603,
power_mw 12.319, cell_area_um2 4336, wire_length_um 249184. Mutants: 29 of
30 and 18 of 20 in control were caught (the three survivors are listed in
the run's notes). The routed slice picture ``runs/isq_slice_routed.png`` is
drawn from this build's ``final.odb``.

5 What is left
==============

- The slice passes by 1.2 ps at SS. The broadcast paths into the entries'
  ready and early flops are still the worst; the capture registers are
  clocked about 39 ps ahead of the mean arrival that the port budget counts
  from (207.4 ps early against 246.1 ps late), which the 5% derates on a
  tree of about 240 ps insertion account for in the most part.
- The views of this build are taken at 50 ps of input slew
  (``runs/boundary_views.rst``), so the top sees the broadcast constraints
  some 8 to 12 ps tighter than the slice's own sign-off, whose driving cell
  gives about 20 ps.

6 The top of clean build C
==========================

The same ``make signoff`` ran the top on this build's slice: placement on
the view of the routed slice before its round, then the clock tree, global
route, detailed route, repair round, electrical touch-up, fill and stream
on the final views (``runs/boundary_views.rst``). ``make`` was stopped once
``final.gds`` was written, before its own sign-off steps, and **top sign-off
7** was run by hand: ``signoff run signoff/isq_top.toml -j 10 --out
build/signoff/isq_top --record`` at e520fcc (pending rows only after
f235b91). Slice sign-off 6 was run again beside it on the same build (same
verdict, SIGNOFF PASS), so that both sign-off folders belong to one build,
and ``make -j4 flat-timing`` was run on the two.

Flow figures of the top (its repair round times on the flow SDC, whose worst
paths are scan inputs into the slices, false in the functional mode):

=============================================== ===========================
Stage                                           Figure
=============================================== ===========================
Placement repair, slew misses found             858 (the views' 50 ps on
                                                slice pins; 1,547 buffers)
Clock tree repair, hold buffers                 1,770 (1,261 endpoints)
Global route after repair, slew misses          9, worst 690.7 ps at
                                                ``u_slice_4/scan_in[1]``
Repair round start, flow SDC                    setup -88.9 ps, hold
                                                -6.4 ps, 128 slew misses
Repair round end, before routing                hold +10.0 ps, 3 slew
                                                misses
Electrical touch-up, on the routed round        hold -0.5 ps, 2 slew
                                                misses (53.5 and 50.3 ps at
                                                ``u_slice_3/wr_op[5]`` and
                                                ``[16]``), left as they were
=============================================== ===========================

Top sign-off 7, failed items of the slack check::

    fail setup/func/SS: -0.020048 ns, u_slice_0/bc_out_tag[0] to
         u_slice_7/bc_in_tag[0]; 3 of 7775 endpoints miss
    fail hold/shift/FF: -0.000465 ns, u_slice_3/iss_op[28] to
         u_issue_out.op_q[175]$_DFF_P_/D; 1 of 7823 endpoints miss
    fail hold/func/FF:  -0.000465 ns, the same endpoint

The setup miss is the broadcast from ``u_slice_0`` (west end) to
``u_slice_7`` (east end): eight top repeaters, six of them RVT (BUFx6f_R,
BUFx3_R, BUFx2_R), take 405 ps across the die, and the slew at the slice
pin is 23 ps, inside the views' 50 ps. The top's repair round did not reach
these paths, because on the flow SDC its worst paths were the scan inputs.

Flat timing of the two sign-off folders:

======================= ============ ========= ====================
Session                 Worst (ps)   TNS (ps)  Failing endpoints
======================= ============ ========= ====================
SS func setup           -27.5        -794.5    82
SS shift setup          +556.6       0         0
FF func hold            +3.0         0         0
FF shift hold           +3.0         0         0
======================= ============ ========= ====================

Hold across the boundary now reads worse on the views (-0.5 ps) than flat
(+3.0 ps), as the fast view's shortest paths intend. Setup on the views
(-20.0 ps) still reads 7.5 ps better than flat (-27.5 ps, ``u_slice_0``'s
select register into ``u_slice_7``'s ``early_first`` flops); the row of
``u_slice_0`` in flat timing's broadcast table reads +266.8, +260.9,
+182.1, +27.8, +132.3, +41.5, +71.2 and -21.5 ps to slices 0 to 7. That
remaining difference was not analysed in this pass.

Top sign-off 7's verdict line::

    SIGNOFF FAIL isq_top (not signed off): 25 passed; failed: slack,
    levels; open: electrical; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

Its other figures: clock-pin slew 42.2 ps at TT, port skew 30.2 ps, drop
0.66% VDD and 0.74% VSS at 18.91 mW, DRC and LVS pass. The electrical item
is open on its two pending slew pins. The levels item failed because slice
sign-off 6 was being run again into its folder while the top's run read it;
``signoff run signoff/isq_top.toml --only levels`` right after, on the same
folders, passed (that run is no sign-off). The routed top picture
``runs/isq_top_route.png`` was drawn from this build's ``final.odb``
(it now shows clean build E's top).
