# ==============================================================================
# settings.tcl
# Slice flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set site                 asap7sc7p5t
set corner               SS
set flavours             {R L SL}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline frozen at RTL freeze from the routed cell area of the first full
# pass, 52% of the core net of the keep-out (specification, section 9.1).
set die_width            75.168
set die_height           120.960
set utilization          0.52
set utilization_margin   0.04
set aspect_ratio         1.6
set repair_allowance     0.20
set core_margin          1.08
set keepout_size         12.0
set keepout_layers       {M1 M2 M3 M4 M5 M6 M7}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers           {M3 M5}
set pin_edge             south
set pin_length           0.432
set pin_edge_margin      2.16

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set strap_m5             {0.12 0.072 5.4 0.300}
set strap_m6             {0.288 0.096 5.4 0.513}
set strap_m7             {0.544 0.448 10.8 1.728}
set cut_pitch_m6_m7      0.078

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains          8
set scan_chain_max       400

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers        M2-M6
set clock_layers         M4-M6
set place_density        0.60
set slvt_share_max       0.35

# ------------------------------------------------------------------------------
# Broadcast distribution
# ------------------------------------------------------------------------------

# Each broadcast input feeds about 200 compare gates over the whole slice. Its
# tree is built from the placed loads: leaves of 20 loads, four leaves or
# branches a buffer, and a root at the pin.
set broadcast_leaf_loads     20
set broadcast_fanout         4
set broadcast_leaf_buffer    BUFx6f_ASAP7_75t_L
set broadcast_branch_buffer  BUFx8_ASAP7_75t_L
set broadcast_root_buffer    BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set repair_corners       {SS FF}
# Leaves of 16 sinks within 25 um need no buffer above x8 for the 60 ps
# clock-pin slew at TT, so the larger ones are left to the tree's root.
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_cluster_size     16
set cts_cluster_diameter 25
set clock_ndr            {*1 *2}
set setup_margin         10
set hold_margin          12

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set supply_top_layer     M7
set route_adjustments    {M2 0.45 M3 0.30 M4 0.15 M5 0.15 M6 0.15}
set route_iterations     64
set route_critical_nets  10

# ------------------------------------------------------------------------------
# Repair on the routed slice
# ------------------------------------------------------------------------------

# Routing took 32 ps of setup slack more than global routing showed (slice
# sign-off 1), and the nets that a repair round changed read up to 37 ps
# better on their estimates than once routed (slice repair round 5); the
# third pass's round, which repaired every path to 35 ps and routed the
# changed nets again, took the slice from -29.0 to -58.9 ps at SS. The round
# therefore first swaps flavours, which changes no wire, on every path within
# eco_flavour_margin of a miss, timed on the extracted wires, and repairs
# with buffers and sizes only the misses that are left. Slew is repaired to
# 10% inside the kit's limits, whose misses were at most 8 ps over. The
# touch-up, on the functional SDC, then tries at most eco_leaf_swaps leaf
# clock buffers, each slowed by a flavour for the worst path left within
# eco_leaf_margin of a miss whose leaf has not been tried; on a clean build
# the step had stopped at its first undone try, with three of four kept.
# Each may spend hold down to eco_leaf_hold_floor, the 4 to 6 ps by which
# flat timing reads hold inside a block worse than the block alone.
set eco_flavour_margin   15
set eco_flavour_passes   12
set eco_leaf_margin      5
set eco_leaf_swaps       24
set eco_leaf_hold_floor  6
set eco_setup_margin     0
set eco_slew_margin      10
# Cells within this many um of a new, moved or resized cell have their nets
# routed again with it, since the new cell may take their pins' access.
set eco_access_halo      0.1
# Detailed routing runs again, with more wires removed, after a pin without
# access, at most this many times in all.
set eco_route_attempts   3
set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
