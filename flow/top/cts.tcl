# ==============================================================================
# cts.tcl
# Clock trees of clk and hclk
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_balance.tcl

read_all_views
read_db $::env(TOP_DB_IN)
set_parasitics
read_sdc $::env(TOP_SDC)
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The slice clock pins are taken off clk while the tree is built. Left on it,
# they formed a macro tree with one buffer for four slices and 250 um
# branches, and the builder then delayed every register to match it.
for {set slice 0} {$slice < 8} {incr slice} {
    [[$block findInst u_slice_$slice] findITerm clk] disconnect
}

# LVT buffers keep the insertion short, and the wire estimate stays on M5 as
# in the slice.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

clock_tree_synthesis \
    -buf_list                     $tree_buffers \
    -root_buf                     BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size         30 \
    -sink_clustering_max_diameter 50 \
    -repair_clock_nets

set register_root [get_pins -of_objects [get_nets clk] -filter "direction == input"]

# ------------------------------------------------------------------------------
# Remote branches
# ------------------------------------------------------------------------------

# The builder can leave a branch buffer far from the loads it drives: one sat
# 85 um east of its 20 leaves at the west end of the spine, whose inputs then
# had 400 ps of slew once routed. Such a net gets a buffer at its loads'
# centre. The leaf balance below takes up the added delay.
set remote_branch 40.0
set remote {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {$driver eq "" || $loads eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $loads] / $dbu}]
    set centre_y [expr {$sum_y / [llength $loads] / $dbu}]
    lassign [$driver getLocation] x y
    if {abs($x / double($dbu) - $centre_x) + abs($y / double($dbu) - $centre_y) > $remote_branch} {
        lappend remote [list [$net getName] $centre_x $centre_y]
    }
}
foreach entry $remote {
    lassign $entry name x y
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets $name] -location [list $x $y] \
        -buffer_name clkbuf_remote -net_name clknet_remote
}
puts "remote branches buffered at their loads: [llength $remote]"
legalize
# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

# The builder leaves about 120 ps between the dense west end of the spine and
# the centre columns at SS. Each early leaf buffer gets delay buffers at its
# input until its registers' mean is within half a step of the latest leaf.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc leaf_arrivals {} {
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] \
                     -filter "direction == input && is_clock == 1"] {
        if {[string match u_slice_* [get_full_name $pin]]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] \
            [dict get [rise_arrival [sta::get_port_pin_error pin $pin]] SS]
    }
    return [dict map {leaf times} $leaves {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# The first round counts 20 ps a buffer, which undershoots, and the second
# uses the step that the first one measured.
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 20.0
set leaves [leaf_arrivals]
for {set round 1} {$round <= 2} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $leaves]]
    set counts {}
    dict for {leaf time} $leaves {
        set count [expr {int(($latest - $time) / $delay_step + ($round == 1 ? 0.0 : 0.5))}]
        set location [[sta::sta_to_db_inst [get_cells $leaf]] getLocation]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $leaf/A] \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name clkbuf_skew_$round -net_name clk_skew_$round
        }
        dict set counts $leaf $count
    }
    legalize
    estimate_parasitics -placement
    set before $leaves
    set leaves [leaf_arrivals]
    set gain 0.0
    set added 0
    dict for {leaf count} $counts {
        if {$count > 0} {
            set gain [expr {$gain + [dict get $leaves $leaf] - [dict get $before $leaf]}]
            incr added $count
        }
    }
    if {$added > 0} {
        set delay_step [expr {$gain / $added}]
    }
    puts [format "leaves: round %d, %d delay buffers of %.1f ps, leaf means %.1f to %.1f ps" $round $added \
        $delay_step [tcl::mathfunc::min {*}[dict values $leaves]] [tcl::mathfunc::max {*}[dict values $leaves]]]
}

# ------------------------------------------------------------------------------
# Slice branch
# ------------------------------------------------------------------------------

# The slices hang on a branch of their own from the clk port: one trunk buffer
# under the centre channel, one for each pair of columns, and one at each
# slice pin. Their own insertion then comes on top of a short branch, which is
# balanced against the registers below.
set spine_low  0
set spine_high 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    }
}
set spine_centre [expr {($spine_low + $spine_high) / 2.0 / $dbu}]

proc pin_centre_x {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Buffers and nets take different names, because a netlist with a cell and a
# net of one name is refused by Yosys.
proc add_buffer {name cell input output x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net  [odb::dbNet_create $block $output]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $input]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
add_buffer clkbuf_slices_trunk BUFx16f_ASAP7_75t_L clk clk_slices $port_x $spine_centre

foreach {side columns} {west {0 1} east {2 3}} {
    set pair_x 0.0
    foreach column $columns {
        set pair_x [expr {$pair_x + [pin_centre_x [[$block findInst u_slice_$column] findITerm clk]] / 2.0}]
    }
    add_buffer clkbuf_slices_$side BUFx16f_ASAP7_75t_L clk_slices clk_slices_$side $pair_x $spine_centre
    foreach column $columns {
        foreach slice [list $column [expr {$column + 4}]] {
            set iterm [[$block findInst u_slice_$slice] findITerm clk]
            set box [$iterm getBBox]
            if {[$box yMin] >= $spine_high} {
                set y [expr {$spine_high / double($dbu) - 2.0}]
            } else {
                set y [expr {$spine_low / double($dbu) + 2.0}]
            }
            add_buffer clkbuf_slice_$slice BUFx16f_ASAP7_75t_L clk_slices_$side clk_slice_$slice \
                [pin_centre_x $iterm] $y
            $iterm connect [$block findNet clk_slice_$slice]
        }
    }
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

global_connect
legalize
estimate_parasitics -placement

# The mean of slice pin plus insertion is brought within half a delay step of the
# mean register arrival at SS, by buffers ahead of whichever branch is early.
proc slice_offset {} {
    sta::worst_slack_cmd max
    set registers {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] \
                     -filter "direction == input && is_clock == 1"] {
        if {![string match u_slice_* [get_full_name $pin]]} {
            lappend registers [dict get [rise_arrival [sta::get_port_pin_error pin $pin]] SS]
        }
    }
    set insertion [slice_insertion $::env(SLICE_LIB)]
    set slices 0.0
    for {set slice 0} {$slice < 8} {incr slice} {
        set slices [expr {$slices + [dict get [rise_arrival [sta::get_port_pin_error pin u_slice_$slice/clk]] SS] / 8.0}]
    }
    return [expr {$slices + $insertion - [tcl::mathop::+ {*}$registers] / [llength $registers]}]
}

set offset [slice_offset]
set change 0.0
puts [format "balance: slices %+.1f ps from the registers" $offset]
for {set step 1} {$step <= 20 && abs($offset) > abs($change) / 2.0} {incr step} {
    if {$offset > 0} {
        set late_pins $register_root
    } else {
        set late_pins [get_pins clkbuf_slices_trunk/A]
    }
    set location [[$block findInst [get_full_name [get_cells -of_objects $late_pins]]] getLocation]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $late_pins \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name clkbuf_balance_$step -net_name clk_balance_$step
    legalize
    estimate_parasitics -placement
    set previous $offset
    set offset [slice_offset]
    set change [expr {$offset - $previous}]
    puts [format "balance: step %d, slices %+.1f ps from the registers" $step $offset]
}
puts [format "balance: slices end %+.1f ps from the registers" $offset]

# ------------------------------------------------------------------------------
# Legal placement and reports
# ------------------------------------------------------------------------------

check_placement -verbose
report_clock_skew -include_internal_latency -digits 1 > $reports/cts_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.txt
report_clock_balance $reports/cts_balance.txt

write_db $::env(TOP_DB_OUT)
