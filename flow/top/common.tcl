# ==============================================================================
# common.tcl
# Kit and slice views shared by the top stages
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(LIB_DIR)
set reports  $::env(TOP_REPORTS)

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

set corner          SS
set flavours        {R L SL}
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.50
# Hold is repaired at all three corners: on the placed slice views, hold
# repaired at SS and FF alone missed by 3.5 ps at TT.
set tree_corners    {SS TT FF}
set hold_margin     10
set route_critical_nets 10
# Repair can put a long-wire buffer on the straight line over a slice, up to
# 37.6 um from the nearest channel: the legalizer's default reach of 500
# sites and 100 rows (27 um) left one such buffer unplaced (DPL-0036, a
# clean build's top on its own slice views). This reach, in um across and
# up, covers half a slice's width and its whole height; that buffer then
# went 27 um west into the channel beside its slice.
set legal_reach     {45 125}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The kit's SIMPLE views put timing groups on output pins (STA-1212).
proc read_corner_views {corner {scene ""}} {
    global lib_dir flavours
    suppress_message STA 1212
    set names {R RVT L LVT SL SLVT}
    set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach flavour $flavours {
        set vt [dict get $names $flavour]
        foreach group [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                           OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                           SEQ_${vt}_${corner}_nldm_220123] {
            read_liberty {*}$where $lib_dir/asap7sc7p5t_$group.lib
        }
    }
    set slice_lib [string map [list _SS.lib _${corner}.lib] $::env(SLICE_LIB)]
    if {![file exists $slice_lib]} {
        error "no timing view of isq_slice at $slice_lib"
    }
    read_liberty {*}$where $slice_lib
}

proc read_views {} {
    global corner
    read_corner_views $corner
}

# From the clock tree on, setup is repaired at SS and hold at every corner.
proc read_all_views {} {
    global tree_corners
    define_corners {*}$tree_corners
    foreach scene $tree_corners {
        read_corner_views $scene $scene
    }
}

# M8 and M9 carry only supply, but the power checks stop without their values
# (PSM-0021). Clock wires are estimated on M5, as in the slice.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer M5
}

# SLVT is left out of the top until its share is measured with the slices.
proc set_cell_limits {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

proc open_stage {} {
    global signal_layers clock_layers
    read_views
    read_db $::env(TOP_DB_IN)
    set_parasitics
    read_sdc $::env(TOP_SDC)
    set_cell_limits
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Port budgets move to the mean register arrival once the tree exists, so the
# SDC is read only after the flag is set. The SDC picks the clock pin of mean
# arrival when it is read, on the parasitics loaded then: a stage that reads
# a SPEF passes 0 and reads the SDC after it with read_tree_sdc.
proc open_tree_stage {{with_sdc 1}} {
    global signal_layers clock_layers
    read_all_views
    read_db $::env(TOP_DB_IN)
    set_parasitics
    if {$with_sdc} {
        read_tree_sdc
    }
    set_cell_limits
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc read_tree_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
}

# Slew, setup and hold repair, after the tree.
# Hold is repaired with hold_margin to spare. A margin of 25 ps, for the 13 ps
# by which flat timing read the dispatch inputs worse, put a 254 ps delay cell
# ahead of an input's fan-out and cost 96 ps of setup (top route 3), so the
# margin stays at 10 ps. The kit's delay cells are
# freed for it, because with buffers alone the hold cells of the dispatch
# inputs crowded the west end of the spine and global routing diverged.
proc repair_all {} {
    repair_design
    repair_timing -setup -setup_margin 10
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $::hold_margin
}

# The flow SDC leaves scan_en free, so that shift paths get hold repair, and
# so times the slice scan inputs against the functional period, where the
# functional SDC holds them false (the reason and its proof are given
# there). Their setup is timed in the shift mode at sign-off (+556.6 ps at SS
# in flat timing of clean build C). The repair round spent its setup repair
# on them (-191.1 ps at u_slice_0 from scan_in[1]) and left the broadcast
# paths, so the round sets their setup aside, and the global-route report
# too; their hold stays.
proc set_repair_exceptions {} {
    set_false_path -setup -to [get_pins u_slice_*/scan_in*]
}

# Worst setup and hold slack over all path groups at each corner
proc report_slack_by_scene {file_name} {
    global tree_corners
    set out [open $file_name w]
    foreach scene $tree_corners {
        foreach {side label} {max setup min hold} {
            set slacks [lmap path [find_timing_paths -path_delay $side -scenes $scene] {$path slack}]
            if {![llength $slacks]} {
                error "no $label path at $scene"
            }
            set slack [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
            puts $out [format "%-4s %-6s worst slack %10.1f ps" $scene $label $slack]
        }
    }
    close $out
    set summary [open $file_name]
    puts [read $summary]
    close $summary
}

# Detailed placement with the reach that every top stage uses.
proc legalize {} {
    detailed_placement -max_displacement $::legal_reach
}
