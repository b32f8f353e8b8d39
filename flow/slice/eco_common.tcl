# ==============================================================================
# eco_common.tcl
# Procedures shared by the slice's repairs on routed databases
# ==============================================================================

proc report_round {name} {
    global build
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    puts [format "eco %-10s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps  slew misses %d  cap misses %d" \
              $name $setup $tns $hold $slew $cap]
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $build/eco_${name}_paths.rpt
    return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0}]
}

# The kit's flavours of one cell (flavours, slowest first) differ only in
# their threshold voltage, with the same outline and pins. A master's name is
# split into its footprint and its flavour ("" when it has none).
proc split_flavour {master} {
    global flavours
    if {[regexp "^(.*)_([join $flavours |])\$" $master -> base flavour]} {
        return [list $base $flavour]
    }
    return [list $master ""]
}

proc footprint {master} {
    return [lindex [split_flavour $master] 0]
}

# The flavour step flavours away from a master's (1 faster, -1 slower), or ""
# when there is none or the kit has no such cell.
proc next_flavour {master step} {
    global flavours
    lassign [split_flavour $master] base flavour
    set index [lsearch -exact $flavours $flavour]
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $flavours]} { return "" }
    set target ${base}_[lindex $flavours $next]
    if {[llength [get_lib_cells -quiet */$target]] == 0} { return "" }
    return $target
}

# Placed instances within halo um of any named instance, the named excluded.
proc neighbour_instances {names halo} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach [expr {round($halo * $dbu)}]
    # Buckets of 5 um hold each instance by its lower-left corner.
    set size [expr {5 * $dbu}]
    set buckets [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} { continue }
        set box [$inst getBBox]
        dict lappend buckets "[expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}]" $inst
    }
    set named [dict create]
    foreach name $names { dict set named $name 1 }
    set found [dict create]
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        # A cell whose corner lies a bucket below or left may still reach in.
        for {set bx [expr {$x0 / $size - 1}]} {$bx <= $x1 / $size} {incr bx} {
            for {set by [expr {$y0 / $size - 1}]} {$by <= $y1 / $size} {incr by} {
                if {![dict exists $buckets "$bx $by"]} { continue }
                foreach inst [dict get $buckets "$bx $by"] {
                    set other [$inst getBBox]
                    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
                        continue
                    }
                    set other_name [$inst getName]
                    if {![dict exists $named $other_name]} { dict set found $other_name 1 }
                }
            }
        }
    }
    return [dict keys $found]
}

# Adds every signal and clock net of an instance to the dict named by var.
proc touch_instance_nets {var inst} {
    upvar 1 $var touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

# Removes the wires of the named nets and returns how many there were.
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Pins over their slew limit, as report_check_types lists them into a file.
proc slew_violators {file_name} {
    report_check_types -max_slew -violators > $file_name
    set stream [open $file_name]
    set pins {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $stream
    return $pins
}
