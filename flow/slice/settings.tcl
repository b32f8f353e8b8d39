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
# Largest distance from a data input pin to its first cell, and the buffer
# that repairs a longer one (place_repair.tcl)
set input_anchor_distance 10.0
set input_anchor_cell     BUFx4f_ASAP7_75t_R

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
# Setup slack that repair at global route leaves for routing to take.
set route_setup_margin   30

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
