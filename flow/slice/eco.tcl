# ==============================================================================
# eco.tcl
# Timing and slew repair on the routed slice, on its extracted parasitics
# ==============================================================================
#
# Routing costs the slice setup slack that the estimates of global routing do
# not show, so the last misses are repaired here, on the wires themselves. The
# routed database is extracted in a session of its own (EXTRACT set), since
# extraction drops the router's patches from the database it reads. The round
# reads that SPEF at SS and FF. It first gives the cells of the paths with
# little setup slack a faster flavour of the same footprint, which moves no
# pin and so no wire. It then repairs slew, the setup misses left and hold,
# legalizes only the new and resized cells, removes the wires of the nets
# that the repair changed and of the cells beside them, routes those again
# and fills. A touch-up (FLAVOUR_ONLY set) then swaps flavours once more on
# the round's own extraction, and slows the clock of a capture register whose
# path has no faster flavour left by a slower flavour of its leaf buffer.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_settings.tcl
source $::env(FLOW_DIR)/eco_common.tcl

if {[info exists ::env(EXTRACT)]} {
    read_views $corner
    read_db $::env(IN)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(EXTRACT)
    exit
}

open_stage_corners
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Placement and pin signature of every instance and net, to find what a
# repair changed. A change of flavour alone keeps an instance's signature.
proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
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
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# The extracted wires at every repair corner: one read serves only the first
# corner and leaves hold at FF on estimates.
proc read_extracted {} {
    global repair_corners
    foreach view $repair_corners {
        read_spef -corner $view $::env(SPEF)
    }
}

# Placement estimates are made first and the SPEF then replaces them, so the
# repair reads extracted wires on nets it leaves alone and re-estimates the
# nets it changes. With the SPEF alone a changed net had no wire at all
# (EST-0027): the first round cloned buffers onto 13 loads that then drove
# 31 fF in 197 ps, and setup went from -32.5 to -79.5 ps.
proc read_parasitics {} {
    estimate_parasitics -placement
    read_extracted
}

# Detailed routing of the removed wires. Where the router finds a pin with no
# access point, the wires of that cell and its neighbours are removed too and
# the router runs again, up to eco_route_attempts times. The router's output
# is printed after each attempt with its stop marked, so that the stage's log
# check counts only a stop that the round could not mend.
proc route_round {} {
    global build route_iterations eco_access_halo eco_route_attempts
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set log_file $build/eco_route_$attempt.log
        set failed [catch {
            tee -quiet -file $log_file [list detailed_route -droute_end_iter $route_iterations \
                                            -output_drc $build/eco_drc.rpt -verbose 1]
        } message]
        set route_log ""
        if {[file exists $log_file]} {
            set stream [open $log_file]
            set route_log [read $stream]
            close $stream
        }
        # The router names a pin without access in a warning (DRT-0073) or in
        # the error that stops it (DRT-1231).
        set pins [concat \
            [regexp -all -inline {No access point for ([^ ]+)/[^/ ]+ \(} $route_log] \
            [regexp -all -inline {Pin ([^ ]+)/[^/ ]+ does not have access point} $route_log]]
        if {$failed} {
            regsub -all -line {^\[ERROR } $route_log {eco: router stop [} route_log
        }
        puts -nonewline $route_log
        if {!$failed} { return }
        if {$attempt >= $eco_route_attempts || [llength $pins] == 0} {
            error "eco: detailed routing stopped on attempt $attempt: $message"
        }
        set insts {}
        foreach {match inst} $pins { lappend insts $inst }
        set insts [lsort -unique $insts]
        set touched [dict create]
        foreach name [concat $insts [neighbour_instances $insts $eco_access_halo]] {
            touch_instance_nets touched [$block findInst $name]
        }
        set removed [destroy_wires [dict keys $touched]]
        puts "eco: attempt $attempt stopped on [llength $insts] cells without pin access;\
              $removed more wires removed"
    }
}

# Clock gates and every cell that drives a clock net keep their flavour, so
# that the tree's balance stays as built.
proc in_clock_tree {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Swaps each cell on a path with less than margin ps of setup slack to its
# next faster flavour, pass by pass, until no path is left under the margin,
# a pass swaps nothing, or SLVT reaches max_share of the cells. A flavour
# shares its cell's outline and pins, so every wire stays in place and the
# paths are timed on the extracted wires throughout.
proc swap_flavours {margin max_share max_passes} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match FILLER* $name] || [string match TAPCELL* $name]} { continue }
        incr cells
        if {[string match *_SL $name]} { incr slvt }
    }
    set total 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack]
        if {[llength $ends] == 0} { break }
        set seen [dict create]
        set swapped 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set inst [[get_property $point pin] instance]
                if {$inst eq "NULL"} { continue }
                # The database keeps the escaped name ("g_entry\[14\]..."), so
                # the timer's instance is mapped, not looked up by name.
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL"} { continue }
                set name [$db_inst getName]
                if {[dict exists $seen $name]} { continue }
                dict set seen $name 1
                # Input anchors are dont_touch, so that repair keeps them at
                # their pins, and the database refuses to swap them.
                if {[in_clock_tree $db_inst] || [$db_inst isDoNotTouch]} { continue }
                set target [next_flavour [[$db_inst getMaster] getName] 1]
                if {$target eq ""} { continue }
                if {[string match *_SL $target]} {
                    if {$slvt + 1 > $max_share * $cells} { continue }
                    incr slvt
                }
                replace_cell $inst $target
                incr swapped
            }
        }
        incr total $swapped
        puts [format "eco flavour pass %d: %d endpoints under %.1f ps, %d cells swapped, setup %.1f ps, SLVT %.1f%%" \
                  $pass [llength $ends] $margin $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                  [expr {100.0 * $slvt / $cells}]]
        if {$swapped == 0} { break }
    }
    return $total
}

# Where paths are left within margin ps of a setup miss after the flavour
# swaps, the buffer that drives the clock pin of the worst one's capture
# register is given its next slower flavour. That delays the clock of the
# registers on that leaf by a few ps and moves no wire. A swap stays only if
# the worst setup slack improves and the worst hold slack over the loaded
# corners stays at or above the smaller of its former value and hold_floor
# ps; otherwise it is undone, and that leaf is not tried again. Each try
# counts towards max_swaps; the step ends early when no path within margin
# has a leaf left to try.
proc capture_leaf {end} {
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} { return "" }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] \
                     -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    return [[lindex $drivers 0] instance]
}

proc slow_capture_leaves {margin max_swaps hold_floor} {
    set hold_floor [sta::time_ui_sta $hold_floor]
    set tried {}
    for {set swap 1} {$swap <= $max_swaps} {incr swap} {
        set sta_leaf ""
        foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                         -slack_max $margin] {
            set candidate [capture_leaf $end]
            if {$candidate eq ""} { continue }
            set leaf [sta::sta_to_db_inst $candidate]
            set master [[$leaf getMaster] getName]
            if {[$leaf getName] in $tried || ![string match BUF* $master]
                || [next_flavour $master -1] eq ""} {
                continue
            }
            set sta_leaf $candidate
            break
        }
        if {$sta_leaf eq ""} {
            puts "eco leaf: no path within $margin ps has a leaf left to slow"
            return
        }
        lappend tried [$leaf getName]
        set slower [next_flavour $master -1]
        set setup_before [sta::worst_slack_cmd max]
        set hold_before  [sta::worst_slack_cmd min]
        replace_cell $sta_leaf $slower
        set setup_after [sta::worst_slack_cmd max]
        set hold_after  [sta::worst_slack_cmd min]
        set kept [expr {$setup_after > $setup_before && $hold_after >= min($hold_before, $hold_floor)}]
        puts [format "eco leaf %d: %s %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" \
                  $swap [$leaf getName] $master $slower \
                  [sta::time_sta_ui $setup_before] [sta::time_sta_ui $setup_after] \
                  [sta::time_sta_ui $hold_before] [sta::time_sta_ui $hold_after] \
                  [expr {$kept ? "kept" : "undone"}]]
        if {!$kept} {
            replace_cell $sta_leaf $master
        }
    }
}

# ------------------------------------------------------------------------------
# Round
# ------------------------------------------------------------------------------

# The SDC is read once the extracted wires are in: its port budgets are
# measured from the clock pin of mean arrival, which it picks when it is
# read. Read on the placement estimates, it picked a pin whose arrival made
# the broadcast paths read 4.2 ps better than at sign-off (-5.5 against
# -9.7 ps at SS on one database); read after the SPEF, it gives sign-off's
# figure.

# Touch-up on the routed result of the round (FLAVOUR_ONLY set), timed on its
# own extraction: wires that the round routed again can come out slower than
# their estimates, and only a change of flavour mends them without routing.
# It reads the functional SDC, the mode in which setup binds at sign-off.
if {[info exists ::env(FLAVOUR_ONLY)]} {
    read_extracted
    read_sdc_propagated
    check_constraints eco_flavour
    set_cell_limits 1
    report_round routed
    swap_flavours $eco_flavour_margin $slvt_share_max $eco_flavour_passes
    slow_capture_leaves $eco_leaf_margin $eco_leaf_swaps $eco_leaf_hold_floor
    report_round final
    write_db $::env(OUT)
    write_def $::env(DEF)
    exit
}

# Fillers are removed first: removing them after the estimate leaves the
# estimator with stale nets, and repair then stops (EST-0104).
remove_fillers
read_parasitics
read_sdc_propagated
check_constraints eco
if {![report_round before]} {
    puts "eco: nothing to repair"
} else {
    set insts_before [instance_state]
    set nets_before  [net_state]

    set_cell_limits 1
    swap_flavours $eco_flavour_margin $slvt_share_max $eco_flavour_passes
    # The swaps leave the estimator's nets stale, and repair then stops
    # (EST-0104), so the parasitics are read again.
    read_parasitics
    report_round flavours

    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin
    # Removing a buffer stopped the repair on the routed slice (GRT-0703, no
    # routed segment at the pin position), so buffers stay.
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin

    # Only new and resized cells move: the rest is locked around legalization.
    set insts_after [instance_state]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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

    # Nets whose pins changed, and every net of a cell that is new, moved or
    # changed its footprint, lose their wires and are routed again; so are the
    # nets of the unchanged cells beside them, whose pins the new cells may
    # crowd (DRT-1231 stopped a round on such a flop's pin). A change of
    # threshold voltage keeps the footprint and the pins, and so the wires.
    # Every other net keeps its routing: the round of dce34db removed every
    # wire, and its incremental global route had to leave overflow to the
    # detailed router, which detoured a repair buffer's net by 139.6 ps.
    set insts_after [instance_state]
    set nets_after  [net_state]
    set touched [dict create]
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set changed {}
    dict for {name value} $insts_after {
        if {![dict exists $insts_before $name]} {
            lappend changed $name
            continue
        }
        if {[dict get $insts_before $name] ne $value} {
            lappend changed $name
        }
    }
    set block [ord::get_db_block]
    set neighbours [neighbour_instances $changed $eco_access_halo]
    foreach name [concat $changed $neighbours] {
        touch_instance_nets touched [$block findInst $name]
    }
    set rerouted [destroy_wires [dict keys $touched]]
    puts "eco: [expr {[dict size $insts_after] - [dict size $insts_before]}] cells added,\
          [llength $changed] cells new, moved or of a new footprint, [llength $neighbours] beside them,\
          [dict size $touched] nets changed or beside a change, $rerouted wires removed"

    global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
    route_round
}
filler_placement $filler_cells
global_connect

check_antennas -report_file $build/eco_antennas.rpt
check_placement -verbose
check_supplies 1

write_db $::env(OUT)
