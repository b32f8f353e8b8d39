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
read_round_parasitics
read_tree_sdc
set_repair_exceptions

# Only flavours may change: a swap keeps every cell's outline, place and
# orientation (instance_state), and anything else would need placement and
# routing, which this stage does not do.
report_slack_by_scene $reports/swap_before.txt
set before [instance_state]
set swapped [swap_flavours $swap_margin $swap_passes]
report_slack_by_scene $reports/swap_after.txt
if {[instance_state] ne $before} {
    error "eco_swap: a cell was added, removed, moved or given another outline"
}
puts "eco_swap: $swapped cells swapped to LVT, slack after:"
puts [string trim [read [set f [open $reports/swap_after.txt]]]][close $f]
write_db $::env(TOP_DB_OUT)
