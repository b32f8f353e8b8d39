# ==============================================================================
# eco.tcl
# Repair of the routed top on its extracted parasitics
# ==============================================================================
#
# The top's own repairs before this round run on placement estimates. Three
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
#   - The slice clock branch, balanced again on the extracted wires
#     (eco_timing.tcl).
#   - Slew, setup and hold, repaired on the SPEF at every corner, after a
#     flavour pass that gives LVT to the RVT cells of every path within
#     eco_flavour_margin of a setup miss (eco_timing.tcl).
#
# The electrical touch-up, on the round's own routed and extracted result,
# repairs slew and capacitance, gives a larger drive to the driver of any net
# that repair_design leaves over a slew limit, splits with a chain of buffers
# each net still over a limit whose driver has no larger size
# (eco_timing.tcl), repairs hold, and makes a last flavour pass, which moves
# no wire.
#
# The routed database is extracted in a session of its own (EXTRACT set),
# since extraction drops the router's patches from the database it reads.
# Only new, resized and moved cells are legalized; the wires of every net
# whose pins changed, or that touches such a cell, are removed and routed
# again, with the rest of the routing left as it is.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_timing.tcl

# Flavour passes treat every path within this many ps of a setup miss at SS.
# Flat timing of clean build C read the worst broadcast path 7.5 ps worse
# than the top on the slice views; the round's margin covers that, and the
# touch-up's covers what its own rerouted nets may take.
set eco_flavour_margin      15
set electrical_flavour_margin 10
set eco_flavour_passes      8
# Hold margin of the touch-up, on the wires that the round routed
set electrical_hold_margin  5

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
    puts [format "%-18s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps  slew misses %d  cap misses %d" \
              $name $setup $tns $hold $slew $cap]
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/${name}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.txt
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

# read_round_parasitics (eco_timing.tcl) is called again after each change
# of cells.
read_round_parasitics
read_tree_sdc
set_repair_exceptions
set electrical_only [info exists ::env(ELECTRICAL_ONLY)]
set round [expr {$electrical_only ? "electrical" : "eco"}]
report_round ${round}_before

set insts_before [instance_state]
set nets_before  [net_state]

# The round proper rebuilds the scan paths and moves far clock sinks
# (eco_paths.tcl). The electrical touch-up (ELECTRICAL_ONLY set), on the
# round's own routed and extracted result, repairs slew, capacitance and
# hold, and swaps flavours: a net that the round routed again can come out
# longer than the estimate that it was repaired on (u_steer_7.op_q[85] went from 19.0 to 24.9 fF and
# 337 ps of slew at sign-off, top route 6).
if {$electrical_only} {
    global_route -start_incremental
} else {
    # It starts incremental global routing once its buffers are removed.
    source [file join [file dirname [info script]] eco_paths.tcl]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A net that lost or gained pins keeps its name and would get its old
# extracted wire from the SPEF again: a scan output merged from three nets
# read the 20 um of the first for its 240 um, and sign-off then found 784 ps
# of slew there. Such nets are renamed, so that they keep their estimates.
# The touch-up has changed nothing by here, so its parasitics stand as read.
if {!$electrical_only} {
    set renamed 0
    dict for {name pins} [net_state] {
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne $pins} {
            [$block findNet $name] rename eco_net_$renamed
            incr renamed
        }
    }
    puts "eco: $renamed changed nets renamed"
    read_round_parasitics
    report_round ${round}_rebuilt
    balance_slice_clocks
    read_round_parasitics
    report_round ${round}_balanced
}

# Sign-off holds every pin to 320 ps at SS, slice pins too, whose views allow
# more; the SDC limit makes repair see the same bound.
set_max_transition 320 [current_design]
repair_design -slew_margin 10
if {!$electrical_only} {
    swap_flavours $eco_flavour_margin $eco_flavour_passes
    read_round_parasitics
    report_round ${round}_flavours
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $hold_margin
} else {
    upsize_slew_drivers 3
    if {[split_long_nets $reports/electrical_split.txt]} {
        read_round_parasitics
    }
    swap_flavours $electrical_flavour_margin $eco_flavour_passes
    read_round_parasitics
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $electrical_hold_margin
}
report_round ${round}_repaired
if {$electrical_only && [instance_state] eq $insts_before && [net_state] eq $nets_before} {
    puts "electrical: nothing to repair"
    write_db $::env(TOP_DB_OUT)
    exit
}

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

# Detailed routing that keeps the untouched wires stopped clean build G's
# round in its second optimisation iteration with DRT-1231 (no access point
# on u_steer_2.op_q[147]/SI), after the round had placed its cells beside
# routed pins. Every signal wire is therefore removed and the whole top is
# routed again from its global-route guides, which every net keeps, so that
# the router works out the access to every pin afresh. The top's first
# detailed route takes about 17 minutes at 8 threads.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: $cleared signal wires removed for detailed routing"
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
