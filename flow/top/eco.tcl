# ==============================================================================
# eco.tcl
# Repair of the routed top on its extracted parasitics
# ==============================================================================
#
# The top's own repairs run on placement and global-route estimates. Three
# kinds of miss are left on the detailed wires, and this round mends them on
# the routed database, before fill:
#
#   - Scan paths. The scan ports of the spine and slice chains sit in the east
#     channel at the north edge. A buffer that repair placed on the straight
#     line between the spine and a port lands over a north-row slice and is
#     legalized into another channel, so the wire runs up that channel, back
#     down to the spine and up the east channel again. Those buffers are
#     removed, and each scan input and output whose far end lies in the spine
#     gets three buffers up its port's channel instead, and one every 70 um
#     along the spine towards a far slice. The fabric chain's
#     ports and registers share the channel beside the AHB-Lite pins, so its
#     paths are left as they are.
#   - Clock sinks far from their leaf buffer, which break the clock slew
#     limit: each is moved to the nearest leaf buffer of the same clock.
#   - Slew, setup and hold, repaired on the SPEF at every corner.
#
# The routed database is extracted in a session of its own (EXTRACT set),
# since extraction drops the router's patches from the database it reads.
# Only new, resized and moved cells are legalized; the wires of every net
# whose pins changed, or that touches such a cell, are removed and routed
# again, with the rest of the routing left as it is.

source [file dirname [info script]]/common.tcl

if {[info exists ::env(EXTRACT)]} {
    read_views
    read_db $::env(TOP_DB_IN)
    set_parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(EXTRACT)
    exit
}

open_tree_stage 0
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc report_round {name} {
    global reports
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    puts [format "eco %-10s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps  slew misses %d  cap misses %d" \
              $name $setup $tns $hold $slew $cap]
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/eco_${name}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/eco_${name}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_${name}_electrical.txt
}

proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inst_xy {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Estimates first, so that the nets the round changes have wires; the SPEF
# then replaces them on every net it holds (see the slice's repair round).
estimate_parasitics -placement
foreach scene $tree_corners {
    read_spef -corner $scene $::env(TOP_SPEF)
}
read_tree_sdc
report_round before

set insts_before [instance_state]
set nets_before  [net_state]

# ------------------------------------------------------------------------------
# Scan paths up the east channel
# ------------------------------------------------------------------------------

# Slice rows and the east channel, from the slices' placed boxes
set north_y 1e9
set south_y -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "isq_slice"} { continue }
    set box [$inst getBBox]
    if {[$box yMin] > 0} {
        set north_y [expr {min($north_y, [$box yMin] / double($dbu))}]
    } else {
        set south_y [expr {max($south_y, [$box yMax] / double($dbu))}]
    }
}
puts [format "eco: spine %.3f to %.3f um" $south_y $north_y]

proc port_x {bterm} {
    global dbu
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# A buffer on a scan path goes if it is a long-wire buffer of repair (wire*),
# wherever it stands, or if it stands above the spine outside its port's
# channel. Buffers of the scan stitch (scan_out_buffer_*) and the port
# buffers stay.
proc detour_buffer {inst channel_x} {
    global north_y
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_out_buffer* $name]} {
        return 0
    }
    lassign [inst_xy $inst] x y
    return [expr {[string match wire* $name] || ($y > $north_y && abs($x - $channel_x) >= 5.0)}]
}

# The far end of a path: a slice's pins face the spine, a register or
# buffer stands where it is placed.
proc above_spine {inst} {
    global north_y
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    return [expr {[lindex [inst_xy $inst] 1] > $north_y}]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Scan outputs: back from the port buffer through every buffer in a row.
# Scan inputs: on from the port buffer while each net has one load, a buffer.
# Every scan path is rebuilt, whether a detour buffer was found on it or not:
# a long net from the east channel into the spine otherwise gets its repair
# buffers on the straight line over the slices again.
set removed {}
set rebuilt_out {}
set rebuilt_in {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set chain {}
    if {![string match scan_* $port]} { continue }
    set channel_x [port_x $bterm]
    if {[string match scan_out* $port]} {
        set driver [driver_iterm [$bterm getNet]]
        if {$driver eq "NULL"} { continue }
        set current [$driver getInst]
        while 1 {
            set input [input_iterm $current]
            if {$input eq "NULL"} { break }
            set driver [driver_iterm [$input getNet]]
            if {$driver eq "NULL"} { break }
            set current [$driver getInst]
            if {![string match BUF* [[$current getMaster] getName]] || [string match scan_out_buffer* [$current getName]]} {
                break
            }
            if {[detour_buffer $current $channel_x]} {
                lappend chain [$current getName]
            }
        }
        if {[above_spine $current]} { continue }
        lappend rebuilt_out $port
    } elseif {[string match scan_in* $port]} {
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} { continue }
        set current [[lindex $iterms 0] getInst]
        while 1 {
            set output [output_iterm $current]
            if {$output eq "NULL"} { break }
            set net [$output getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1 || [llength [$net getBTerms]]} { break }
            set current [[lindex $loads 0] getInst]
            if {![string match BUF* [[$current getMaster] getName]]} { break }
            if {[detour_buffer $current $channel_x]} {
                lappend chain [$current getName]
            }
        }
        if {[above_spine $current]} { continue }
        lappend rebuilt_in $port
    }
    lappend removed {*}$chain
}
puts "eco: [llength $removed] detour buffers removed; [llength $rebuilt_out] scan outputs and [llength $rebuilt_in] scan inputs rebuilt"
# Removal merges the nets on each side of a buffer, which incremental global
# routing cannot do on nets that have only detailed routes (GRT-0703), so the
# buffers go before it starts; the merged nets are marked for routing when
# the new buffers are inserted on them below.
if {[llength $removed]} {
    remove_buffers {*}$removed
}
global_route -start_incremental

# Three buffers up the east channel on every rebuilt path: at the spine's
# north edge, and at a third and two thirds of the way to the port buffer.
# Each is inserted before the loads of the last: towards the port on an
# output, towards the spine on an input.
proc insert_channel_buffer {name loads x y} {
    set net [get_nets -of_objects [lindex $loads 0]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # The new buffer may get a suffix on its name: it is the load pins' driver.
    set net [get_nets -of_objects [lindex $loads 0]]
    set cell [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    if {![string match ${name}* $cell]} {
        error "eco: buffer $name was not inserted before [get_full_name [lindex $loads 0]]"
    }
    return $cell
}

# Along the spine, a path to a slice or register far from the port's channel
# gets a buffer every spine_step um or less, from the channel outwards: the
# repair round of the first full pass left 160 um of spine unbuffered on the
# scan outputs of u_slice_0 (352 ps of slew).
set spine_step 70.0
proc spine_steps {channel_x far_x} {
    global spine_step
    set count [expr {int(abs($far_x - $channel_x) / $spine_step)}]
    set steps {}
    for {set k 1} {$k <= $count} {incr k} {
        lappend steps [expr {$channel_x + ($far_x - $channel_x) * $k / ($count + 1.0)}]
    }
    return $steps
}

proc iterm_xy {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Port buffers and the new buffers have plain names, with pins A and Y.
set spine_buffers 0
set index 0
foreach port $rebuilt_out {
    set load [[[driver_iterm [[$block findBTerm $port] getNet]] getInst] getName]
    set channel_x [port_x [$block findBTerm $port]]
    lassign [inst_xy [$block findInst $load]] port_x port_y
    foreach fraction {0.67 0.33 0.0} step {c f s} {
        set y [expr {$north_y - 1.0 + $fraction * ($port_y - $north_y)}]
        set load [insert_channel_buffer eco_scan_out_${index}_$step [get_pins $load/A] $channel_x $y]
    }
    set far_x [lindex [iterm_xy [driver_iterm [[[$block findInst $load] findITerm A] getNet]]] 0]
    foreach x [spine_steps $channel_x $far_x] step {1 2 3 4 5} {
        if {$x eq ""} { continue }
        set load [insert_channel_buffer eco_scan_out_${index}_h$step [get_pins $load/A] $x [expr {$north_y - 1.0}]]
        incr spine_buffers
    }
    incr index
}
set index 0
foreach port $rebuilt_in {
    set port_inst [[[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst] getName]
    set channel_x [port_x [$block findBTerm $port]]
    lassign [inst_xy [$block findInst $port_inst]] port_x port_y
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $port_inst/Y]] -filter "direction == input"]
    set far_x [lindex [iterm_xy [sta::sta_to_db_pin [lindex $loads 0]]] 0]
    foreach x [lreverse [spine_steps $channel_x $far_x]] step {5 4 3 2 1} {
        if {$x eq ""} { continue }
        set cell [insert_channel_buffer eco_scan_in_${index}_h$step $loads $x [expr {$north_y - 1.0}]]
        set loads [get_pins $cell/A]
        incr spine_buffers
    }
    foreach fraction {0.0 0.33 0.67} step {s f c} {
        set y [expr {$north_y - 1.0 + $fraction * ($port_y - $north_y)}]
        set cell [insert_channel_buffer eco_scan_in_${index}_$step $loads $channel_x $y]
        set loads [get_pins $cell/A]
    }
    incr index
}
puts "eco: $spine_buffers buffers along the spine"

# ------------------------------------------------------------------------------
# Clock sinks far from their leaf buffer
# ------------------------------------------------------------------------------

# On the routed top of route 2, the sinks of all but five of the 96 leaves lay
# within 38 um of their buffer; the pin over the clock slew limit in top
# sign-off 1 lay 80.7 um from it.
set far_um 40.0

# A leaf is a net driven by a clock buffer that reaches a register's clock
# pin, and its clock is the port that the buffers lead back to.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { return "" }
        set input [input_iterm [$driver getInst]]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
    }
    if {!$sinks} { continue }
    lappend leaves [list $net [clock_root $net] {*}[inst_xy [$driver getInst]]]
}
puts "eco: [llength $leaves] clock leaves"
set moved 0
foreach leaf $leaves {
    lassign $leaf net root dx dy
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
        lassign [inst_xy [$iterm getInst]] sx sy
        if {abs($sx - $dx) + abs($sy - $dy) <= $far_um} { continue }
        set best $net
        set best_d [expr {abs($sx - $dx) + abs($sy - $dy)}]
        foreach other $leaves {
            lassign $other onet oroot ox oy
            if {$oroot ne $root} { continue }
            set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
            if {$d < $best_d} {
                set best $onet
                set best_d $d
            }
        }
        if {$best ne $net} {
            puts [format "eco: clock sink %s moved from %s to %s (%.1f um)" \
                      [[$iterm getInst] getName] [$net getName] [$best getName] $best_d]
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}
puts "eco: $moved clock sinks moved"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A net that lost or gained pins keeps its name and would get its old
# extracted wire from the SPEF again: a scan output merged from three nets
# read the 20 um of the first for its 240 um, and sign-off then found 784 ps
# of slew there. Such nets are renamed, so that they keep their estimates.
set renamed 0
dict for {name pins} [net_state] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne $pins} {
        [$block findNet $name] rename eco_net_$renamed
        incr renamed
    }
}
puts "eco: $renamed changed nets renamed"
estimate_parasitics -placement
foreach scene $tree_corners {
    read_spef -corner $scene $::env(TOP_SPEF)
}
report_round rebuilt

# Sign-off holds every pin to 320 ps at SS, slice pins too, whose views allow
# more; the SDC limit makes repair see the same bound.
set_max_transition 320 [current_design]
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
report_round repaired

# ------------------------------------------------------------------------------
# Legalize and route again
# ------------------------------------------------------------------------------

# Only new and resized cells move: the rest is locked around legalization.
set insts_after [instance_state]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [dict get $insts_after $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set insts_after [instance_state]
set nets_after  [net_state]
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name value} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $value} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
# Each such net loses its wires and is marked for incremental global routing
# by taking one pin off and putting it back: a net that only lost its wires
# would get no guide.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
}
puts "eco: [expr {[dict size $insts_after] - [dict size $insts_before]}] cells added,\
      [dict size $touched] nets changed, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route \
    -output_drc           $reports/eco_drc.rpt \
    -droute_end_iter      64 \
    -drc_report_iter_step 10 \
    -verbose              1
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
check_antennas -report_file $reports/eco_antennas.txt

write_db $::env(TOP_DB_OUT)
