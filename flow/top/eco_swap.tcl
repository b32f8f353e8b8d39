# ==============================================================================
# eco_swap.tcl
# Flavour swap on the routed top after the touch-up, with no routing
# ==============================================================================

# The touch-up routes the whole top again from its guides after its repair
# (eco.tcl), and nothing repairs that route: in clean build G the touch-up
# ended at +10.1 ps at SS on the flow SDC before its route, and top sign-off
# 13 then read -2.05 ps on one broadcast path, u_slice_7/bc_out_tag[4] to
# u_slice_4/bc_in_tag[60]. This stage reads the touch-up's own extraction and
# swaps the RVT cells on every path within swap_margin of a setup miss at SS
# to LVT. An LVT cell has the footprint, pins and metal of its RVT twin, so
# the routing stands as it is and nothing is placed or routed again.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_timing.tcl

set swap_margin 10.0
set swap_passes 3

open_tree_stage 0
set block [ord::get_db_block]
estimate_parasitics -placement
foreach scene $tree_corners {
    read_spef -corner $scene $::env(TOP_SPEF)
}
read_tree_sdc
set_repair_exceptions

proc master_state {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

report_slack_by_scene $reports/swap_before.txt
set before [master_state]
set swapped [swap_flavours $swap_margin $swap_passes]
report_slack_by_scene $reports/swap_after.txt

# Only masters of the same footprint may change: any other change would need
# placement and routing, which this stage does not do.
set after [master_state]
if {[dict size $after] != [dict size $before]} {
    error "eco_swap: the number of cells changed"
}
set changed 0
dict for {name value} $after {
    lassign [dict get $before $name] old_master old_location old_orient
    lassign $value new_master new_location new_orient
    if {$old_location ne $new_location || $old_orient ne $new_orient} {
        error "eco_swap: $name moved"
    }
    if {$old_master ne $new_master} {
        if {[footprint $old_master] ne [footprint $new_master]} {
            error "eco_swap: $name changed from $old_master to $new_master"
        }
        incr changed
    }
}
puts "eco_swap: $changed cells swapped to LVT, slack after:"
puts [string trim [read [set f [open $reports/swap_after.txt]]]][close $f]
write_db $::env(TOP_DB_OUT)
