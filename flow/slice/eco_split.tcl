# ==============================================================================
# eco_split.tcl
# Buffer splits of long nets near the slew limit
# ==============================================================================
#
# The repair rounds buffer a net by the slew at its driver, and a long net
# routed again can still break the kit's limit at its far loads with its
# driver at the largest size and fastest flavour. Each net with a load over
# split_share of its limit at SS or FF gets a buffer that takes the loads
# farther from the driver than the median, placed at their centroid. Only the
# new buffers move: the rest is locked around legalization, and the wires of
# the split nets and of the cells beside the buffers are routed again.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set split_share  0.95
set split_buffer BUFx12f_ASAP7_75t_SL
set split_halo   0.1

open_stage_corners
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach view $repair_corners {
    read_spef -corner $view $::env(SPEF)
}
read_sdc_propagated
set_cell_limits 1

# ------------------------------------------------------------------------------
# Nets to split
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_max_transition [expr {$split_share * 320}] [current_design]
set split_nets {}
foreach pin [slew_violators $build/eco_split_before.txt] {
    lappend split_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set split_nets [lsort -unique $split_nets]
puts "eco split: [llength $split_nets] nets with a load over [expr {$split_share * 320}] ps"

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# ------------------------------------------------------------------------------
# Split, legalize and route again
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set touched [dict create]
foreach name $split_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 4} { continue }
    lassign [iterm_xy $driver] dx dy
    set ranked {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign $entry distance iterm x y
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / double([llength $far]) / $dbu}]
    set y [expr {$sum_y / double([llength $far]) / $dbu}]
    set buffer_name split_[regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -buffer_cell $split_buffer -net $name -load_pins [get_pins $pins] \
        -location [list $x $y] -buffer_name $buffer_name
    dict set touched $name 1
    puts [format "eco split: %s, %d of %d loads to a %s at %.2f %.2f um" $name [llength $far] [llength $loads] \
              $split_buffer $x $y]
}

# The buffer takes a suffix to its given name.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match split_* [$inst getName]]} { lappend buffers [$inst getName] }
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $buffers [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The buffers' own nets and those of the cells beside them lose their wires.
foreach name [concat $buffers [neighbour_instances $buffers $split_halo]] {
    touch_instance_nets touched [$block findInst $name]
}
set removed [destroy_wires [dict keys $touched]]
puts "eco split: [llength $buffers] buffers, [dict size $touched] nets routed again, $removed wires removed"

global_route -end_incremental -congestion_report_file $build/eco_split_congestion.rpt
detailed_route -droute_end_iter $route_iterations -output_drc $build/eco_split_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $::env(OUT)
