# ==============================================================================
# eco.tcl
# Repair of the routed top on its extracted parasitics
# ==============================================================================
#
# The top's own repairs run on placement and global-route estimates. Three
# kinds of miss are left on the detailed wires, and this round mends them on
# the routed database, before fill:
#
#   - Scan paths. Every scan port sits in the east channel at the north edge.
#     A buffer that repair placed on the straight line between the spine and
#     a port lands over a north-row slice and is legalized into the centre
#     channel, so the wire runs up that channel, back down to the spine and up
#     the east channel again. Those buffers are removed, and each of the 148
#     scan inputs and outputs gets three buffers up the east channel instead.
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

open_tree_stage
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
set scan_x {}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend scan_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}
set channel_x [expr {([tcl::mathfunc::min {*}$scan_x] + [tcl::mathfunc::max {*}$scan_x]) / 2.0}]
puts [format "eco: spine %.3f to %.3f um, scan channel at x %.3f um" $south_y $north_y $channel_x]

# A buffer on a scan path goes if it is a long-wire buffer of repair (wire*),
# wherever it stands, or if it stands above the spine outside the east
# channel. Buffers of the scan stitch (scan_out_buffer_*) and the port
# buffers stay.
proc detour_buffer {inst} {
    global channel_x north_y
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_out_buffer* $name]} {
        return 0
    }
    lassign [inst_xy $inst] x y
    return [expr {[string match wire* $name] || ($y > $north_y && abs($x - $channel_x) >= 5.0)}]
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
            if {[detour_buffer $current]} {
                lappend chain [$current getName]
            }
        }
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
            if {[detour_buffer $current]} {
                lappend chain [$current getName]
            }
        }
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

# Port buffers and the new buffers have plain names, with pins A and Y.
set index 0
foreach port $rebuilt_out {
    set load [[[driver_iterm [[$block findBTerm $port] getNet]] getInst] getName]
    lassign [inst_xy [$block findInst $load]] port_x port_y
    foreach fraction {0.67 0.33 0.0} step {c f s} {
        set y [expr {$north_y - 1.0 + $fraction * ($port_y - $north_y)}]
        set load [insert_channel_buffer eco_scan_out_${index}_$step [get_pins $load/A] $channel_x $y]
    }
    incr index
}
set index 0
foreach port $rebuilt_in {
    set port_inst [[[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst] getName]
    lassign [inst_xy [$block findInst $port_inst]] port_x port_y
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $port_inst/Y]] -filter "direction == input"]
    foreach fraction {0.0 0.33 0.67} step {s f c} {
        set y [expr {$north_y - 1.0 + $fraction * ($port_y - $north_y)}]
        set cell [insert_channel_buffer eco_scan_in_${index}_$step $loads $channel_x $y]
        set loads [get_pins $cell/A]
    }
    incr index
}

# ------------------------------------------------------------------------------
# Clock sinks far from their leaf buffer
# ------------------------------------------------------------------------------

# On the routed top of route 2, the sinks of all but five of the 96 leaves lay
# within 38 um of their buffer; the pin over the clock slew limit in top
# sign-off 1 lay 80.7 um from it.
set far_um 40.0
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} { continue }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { continue }
    lappend leaves [list $net {*}[inst_xy [$driver getInst]]]
}
set moved 0
foreach leaf $leaves {
    lassign $leaf net dx dy
    set root [lindex [split [$net getName] _] end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [inst_xy [$iterm getInst]] sx sy
        if {abs($sx - $dx) + abs($sy - $dy) <= $far_um} { continue }
        set best $net
        set best_d [expr {abs($sx - $dx) + abs($sy - $dy)}]
        foreach other $leaves {
            lassign $other onet ox oy
            if {[lindex [split [$onet getName] _] end] ne $root} { continue }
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
repair_timing -hold -hold_margin 10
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
detailed_placement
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
# Nets beside the new supply stitches, and nets named for a rule that the
# router does not check, are routed again too.
set listed 0
set gone 0
if {[info exists ::env(TOP_REROUTE)]} {
    set file [open $::env(TOP_REROUTE)]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        # A net that the repair merged away is gone, and its successor has
        # changed pins anyway.
        if {[$block findNet $line] eq "NULL"} {
            incr gone
            continue
        }
        dict set touched $line 1
        incr listed
    }
    close $file
}
if {[info exists ::env(TOP_DRC_NETS)]} {
    foreach name $::env(TOP_DRC_NETS) {
        if {[$block findNet $name] ne "NULL"} {
            dict set touched $name 1
            incr listed
        }
    }
}
puts "eco: $listed nets listed to be routed again ($gone listed nets merged away by the repair)"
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
