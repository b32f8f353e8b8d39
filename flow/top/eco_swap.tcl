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
# to LVT, and then those next to a slew miss (swap_slew_drivers). An LVT cell
# has the footprint, pins and metal of its RVT twin, so the routing stands as
# it is and nothing is placed or routed again.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_timing.tcl

set swap_margin 10.0
set swap_passes 3

# The touch-up's own route can leave a slice data input just over the 50 ps
# of the slice's view: in clean build J at 23366c3, u_slice_6/wr_op[146] read
# 50.8 ps behind a BUFx5 in RVT and u_slice_4/wr_op[62] 50.2 ps behind an
# INVx1 in LVT. With no route left to follow a new size, each RVT cell among
# the driver of a pin over its limit and the drivers of that driver's inputs
# takes LVT, pass by pass; a faster input edge gives a faster output edge.
# A pin still over its limit then gives SLVT to the LVT drivers of its
# driver's inputs, but not to the driver: at SS the kit's SLVT INVx1 gave
# u_slice_4/wr_op[62] a slower edge than its LVT twin (52.2 against
# 50.2 ps), while SLVT on the flop that feeds it gave 47.3 ps. The clock tree
# and the slices keep their flavours.
proc swap_slew_drivers {file_name max_passes} {
    set total 0
    set faster R
    for {set pass 1} {$pass <= 2 * $max_passes} {incr pass} {
        if {$pass > $max_passes} { set faster L }
        set cells {}
        foreach name [slew_violators $file_name] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 0} { continue }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} { continue }
            set cell [get_cells -of_objects $driver]
            if {$faster eq "R"} { lappend cells $cell }
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set feed [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
                if {[llength $feed] == 1} {
                    lappend cells [get_cells -of_objects $feed]
                }
            }
        }
        set swapped 0
        set seen [dict create]
        foreach cell $cells {
            set db_inst [sta::sta_to_db_inst $cell]
            if {$db_inst eq "NULL" || [dict exists $seen [$db_inst getName]]} { continue }
            dict set seen [$db_inst getName] 1
            if {[[$db_inst getMaster] isBlock] || [in_clock_tree $db_inst]} { continue }
            set master [[$db_inst getMaster] getName]
            if {[lindex [split_flavour $master] 1] ne $faster} { continue }
            set target [footprint $master]_[dict get {R L L SL} $faster]
            puts "eco_swap: [$db_inst getName] $master to $target for slew"
            replace_cell $cell $target
            incr swapped
        }
        incr total $swapped
        if {$swapped == 0 && $faster eq "R"} {
            set pass $max_passes
        } elseif {$swapped == 0} {
            break
        }
    }
    return $total
}

open_tree_stage 0
read_round_parasitics
read_tree_sdc
set_repair_exceptions

# Only flavours may change: a swap keeps every cell's outline, place and
# orientation (instance_state), and anything else would need placement and
# routing, which this stage does not do.
report_slack_by_scene $reports/swap_before.txt
set before [instance_state]
set swapped [swap_flavours $swap_margin $swap_passes]
set slew_swapped [swap_slew_drivers $reports/swap_slew.txt 3]
report_slack_by_scene $reports/swap_after.txt
report_check_types -max_slew -max_capacitance -violators > $reports/swap_electrical.txt
if {[instance_state] ne $before} {
    error "eco_swap: a cell was added, removed, moved or given another outline"
}
puts "eco_swap: $swapped cells swapped to LVT for setup and $slew_swapped to a faster flavour for slew, slack after:"
puts [string trim [read [set f [open $reports/swap_after.txt]]]][close $f]
write_db $::env(TOP_DB_OUT)
