# ==============================================================================
# eco_timing.tcl
# Timing steps of the top's repair round and electrical touch-up
# ==============================================================================
#
# Sourced by eco.tcl and eco_swap.tcl, with the slice views of every tree corner, the routed
# database and its extracted wires loaded, and the tree SDC read.

source [file join [file dirname [info script]] clock_balance.tcl]

# ------------------------------------------------------------------------------
# Flavours
# ------------------------------------------------------------------------------

# The top uses RVT and LVT (common.tcl leaves SLVT out). A flavour shares its
# cell's outline and pins, so a swap moves no cell and keeps every wire.
proc split_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> base flavour]} {
        return [list $base $flavour]
    }
    return [list $master ""]
}

proc footprint {master} {
    return [lindex [split_flavour $master] 0]
}

# A cell that drives a clock net, or a clock gate, is part of the tree.
proc in_clock_tree {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Slice clock balance on the extracted wires
# ------------------------------------------------------------------------------

# The slice branch (cts.tcl) is balanced at the tree stage on estimated wires.
# Routed and extracted, the west branch of clean build C read 18 ps later than
# the east one at SS (clk_slices_west: 32.6 fF of wire against 22.3 fF for
# clk_slices_east on nearly equal lengths of M6 and M7, and 75 ps of slew at
# the slice buffers against 45), and the broadcast from u_slice_0 to
# u_slice_7 missed setup by 20.0 ps in top sign-off 7, while the paths the
# other way gained as much. No flavour makes the west branch earlier, so the
# early buffers are given RVT: each of the branch's buffers, the two side
# buffers first, is swapped from LVT to RVT where that narrows the spread of
# slice pin arrival plus the slice's own insertion at SS, and swapped back
# where it does not. The swap keeps the outline, so no wire moves.
proc slice_totals {} {
    global tree_corners
    sta::worst_slack_cmd max
    set insertion [slice_insertion $::env(SLICE_LIB)]
    set totals {}
    for {set slice 0} {$slice < 8} {incr slice} {
        lappend totals [expr {[dict get [rise_arrival [sta::get_port_pin_error pin u_slice_$slice/clk]] SS] + $insertion}]
    }
    return $totals
}

proc slice_spread {} {
    set totals [slice_totals]
    return [expr {[tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]}]
}

proc balance_slice_clocks {} {
    set block [ord::get_db_block]
    set spread [slice_spread]
    puts [format "balance: slice clock spread %.1f ps at SS, slices %s" $spread \
              [join [lmap total [slice_totals] {format %.1f $total}] " "]]
    set buffers {clkbuf_slices_west clkbuf_slices_east}
    for {set slice 0} {$slice < 8} {incr slice} {
        lappend buffers clkbuf_slice_$slice
    }
    foreach name $buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "balance: no slice clock buffer $name"
        }
        set master [[$inst getMaster] getName]
        if {[lindex [split_flavour $master] 1] ne "L"} { continue }
        replace_cell $name [footprint $master]_R
        set trial [slice_spread]
        if {$trial < $spread} {
            puts [format "balance: %s to RVT, spread %.1f ps" $name $trial]
            set spread $trial
        } else {
            replace_cell $name $master
        }
    }
    puts [format "balance: slice clock spread ends at %.1f ps, slices %s" $spread \
              [join [lmap total [slice_totals] {format %.1f $total}] " "]]
}

# ------------------------------------------------------------------------------
# Flavour pass
# ------------------------------------------------------------------------------

# Every RVT cell outside the clock tree on the worst path to each endpoint
# with less than margin ps of setup slack is given LVT, pass by pass, until no
# path is left under the margin or a pass swaps nothing. Repair left the
# broadcast from u_slice_0 to u_slice_7 with six RVT repeaters of eight
# (405 ps across the die, top sign-off 7).
proc swap_flavours {margin max_passes} {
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
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL"} { continue }
                set name [$db_inst getName]
                if {[dict exists $seen $name]} { continue }
                dict set seen $name 1
                if {[[$db_inst getMaster] isBlock] || [in_clock_tree $db_inst]} { continue }
                set master [[$db_inst getMaster] getName]
                if {[lindex [split_flavour $master] 1] ne "R"} { continue }
                replace_cell $inst [footprint $master]_L
                incr swapped
            }
        }
        incr total $swapped
        puts [format "eco flavour pass %d: %d endpoints under %.1f ps, %d cells to LVT, setup %.1f ps" \
                  $pass [llength $ends] $margin $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        if {$swapped == 0} { break }
    }
    return $total
}

# ------------------------------------------------------------------------------
# Cell state and parasitics (shared with eco_swap.tcl)
# ------------------------------------------------------------------------------

# A cell's state is its outline, place and orientation: a change of flavour
# keeps all three, so the cell stays locked and its wires stay in place.
proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Estimates first, so that the nets the round changes have wires; the SPEF
# then replaces them on every net it holds (see the slice's repair round).
# They are read again after each change of cells, since a swapped cell left
# the estimator's nets stale in the slice's round (EST-0104).
proc read_round_parasitics {} {
    global tree_corners
    estimate_parasitics -placement
    foreach scene $tree_corners {
        read_spef -corner $scene $::env(TOP_SPEF)
    }
}

# ------------------------------------------------------------------------------
# Slew misses that repair_design leaves
# ------------------------------------------------------------------------------

# repair_design buffers a net whose load breaks a slew limit, but a small
# driver whose own input is slow can break the limit into a short net: at
# u_slice_3/wr_op[5], an INVx1 behind a flop output of 268 ps gave 53.5 ps
# into 0.9 fF against the slice pin's 50 ps (top sign-off 7). The driver of
# each net that still breaks a slew limit is given its next drive strength of
# the same function and flavour, pass by pass.
proc next_size {master} {
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L)$} $master -> family size fast flavour]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${family}x*${fast}_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {![regexp "^${family}x(\\d+)${fast}_ASAP7_75t_${flavour}\$" $name -> other]} {
            continue
        }
        if {$other > $size && ($best eq "" || $other < [lindex $best 0])} {
            set best [list $other $name]
        }
    }
    return [lindex $best 1]
}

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
    return [lsort -unique $pins]
}

proc upsize_slew_drivers {max_passes} {
    global reports
    set total 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set pins [slew_violators $reports/electrical_slew_pass_$pass.txt]
        if {[llength $pins] == 0} { break }
        set resized 0
        set seen [dict create]
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 0} { continue }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} { continue }
            set cell [get_cells -of_objects $driver]
            set cell_name [get_full_name $cell]
            if {[dict exists $seen $cell_name]} { continue }
            dict set seen $cell_name 1
            set target [next_size [get_property $cell ref_name]]
            if {$target eq ""} {
                puts "electrical: no larger cell for $cell_name ([get_property $cell ref_name]) at $name"
                continue
            }
            puts "electrical: $cell_name [get_property $cell ref_name] to $target for the slew at $name"
            replace_cell $cell $target
            incr resized
        }
        incr total $resized
        if {$resized == 0} { break }
    }
    return $total
}
