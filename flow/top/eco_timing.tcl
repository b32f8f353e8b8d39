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

# ------------------------------------------------------------------------------
# Long nets that no drive strength mends
# ------------------------------------------------------------------------------

# The slices block M1 to M7 over their whole outline, so a net between two
# channels runs down one channel, along the spine and up the other. In the
# touch-up of clean build J (e478173), net4317, from a buffer in the east
# channel to two loads 80 um west of it in the middle channel, all near the
# north edge, had about 300 um of wire on M2 and M3, and the snapshot
# registers' scan enables behind it read 593 ps of slew against the kit's
# 320 ps, with the buffers upsized to BUFx16f, the largest. repair_design
# times its own straight estimate of such a net and leaves it, and a larger
# driver does not mend it: the scan output net of scan_out_buffer_72 read
# 474 ps from a BUFx3 and from a BUFx8 alike. Each net that still breaks a
# slew limit after the upsizing passes, and whose driver is a port, has no
# larger size, or leaves a load over split_slew, is split: its loads more
# than split_step um from the driver go to a chain of buffers laid at most
# split_step um apart along the path that the router must take, from the
# driver along its channel to the middle of the spine, along the spine and
# up or down the loads' channel to their centroid (straight along the spine
# when both ends lie in it), where the last buffer sits; the last buffer's own net is split again in the same way if its
# loads spread farther than split_step from it.
#
# A slice data input can also miss the 50 ps of the slice's view behind a
# driver whose own input is slow: u_slice_0/wr_op[38] read 51.7 ps behind an
# INVx2 fed over 68 um from u_steer_0.op_q[38], and 58.4 ps once the INV was
# upsized to INVx4, whose input then read 378 ps. The net into the driver of
# each slice data input over slice_slew_target, a tenth inside the limit,
# whose input is over slow_input, is split in the same way.
set split_step        50.0
set split_slew        400.0
set split_buffer      BUFx4f_ASAP7_75t_R
set slice_slew_target 45.0
set slow_input        150.0

proc pin_xy {object} {
    global dbu
    if {[string match *dbBTerm $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        lassign [[$object getInst] getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The spine's lower edge, middle and upper edge, between the two rows of
# slices
proc spine_y {} {
    global dbu
    set block [ord::get_db_block]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]
    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2.0 < $middle} {
            lappend south [$box yMax]
        } else {
            lappend north [$box yMin]
        }
    }
    if {![llength $south] || ![llength $north]} {
        error "split: no spine between two rows of slices"
    }
    set low  [expr {[tcl::mathfunc::max {*}$south] / double($dbu)}]
    set high [expr {[tcl::mathfunc::min {*}$north] / double($dbu)}]
    return [list $low [expr {($low + $high) / 2.0}] $high]
}

# Points at distances step, 2 step, ... along a path of corners, the last
# one at its end
proc path_points {corners step} {
    set legs {}
    set length 0.0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        lappend legs [list $a $b $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {int(ceil($length / $step))}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        set at [expr {$length * $k / $count}]
        foreach leg $legs {
            lassign $leg a b size
            if {$at <= $size + 1e-6 || $leg eq [lindex $legs end]} {
                set f [expr {$size > 0 ? min(1.0, $at / $size) : 1.0}]
                lappend points [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $f}] \
                                    [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $f}]]
                break
            }
            set at [expr {$at - $size}]
        }
    }
    return [list $length $points]
}

# Nets into the drivers of slice data inputs over slice_slew_target, where
# the driver's own input is over slow_input
proc slow_slice_feeds {} {
    global slice_slew_target slow_input
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] eq "CLOCK"
                || [[$iterm getMTerm] getName] eq "clk"} { continue }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] != 1 || [get_property $pin slew_max] <= $slice_slew_target} { continue }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} { continue }
            foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                if {[get_property $input slew_max] > $slow_input} {
                    lappend nets [get_full_name [get_nets -of_objects $input]]
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# Splits one net; returns the number of buffers added
proc split_net {name spine depth} {
    global split_step split_buffer
    set block [ord::get_db_block]
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set port 0
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
        }
        set port 1
    }
    if {$driver eq "" || [llength $loads] == 0} { return 0 }
    lassign [pin_xy $driver] dx dy
    set far {}
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) > $split_step} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} {
        puts [format "split: %s, every load within %.1f um of the driver, not split" $name $split_step]
        return 0
    }
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
        lassign $entry iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    # A net with both ends in the spine runs straight along it.
    lassign $spine low middle high
    if {$dy >= $low && $dy <= $high && $cy >= $low && $cy <= $high} {
        set corners [list [list $dx $dy] [list $cx $dy] [list $cx $cy]]
    } else {
        set corners [list [list $dx $dy] [list $dx $middle] [list $cx $middle] [list $cx $cy]]
    }
    lassign [path_points $corners $split_step] length points
    set base split[string repeat _ $depth]_[regsub -all {[^A-Za-z0-9]} $name _]
    set load_pins $pins
    set last ""
    for {set k [llength $points]} {$k >= 1} {incr k -1} {
        lassign [lindex $points [expr {$k - 1}]] x y
        if {[llength $load_pins] > 1} {
            set buffer [insert_buffer -buffer_cell $split_buffer -net $name -load_pins $load_pins \
                            -location [list $x $y] -buffer_name ${base}_$k]
        } else {
            set buffer [insert_buffer -buffer_cell $split_buffer -load_pins $load_pins \
                            -location [list $x $y] -buffer_name ${base}_$k]
        }
        if {$last eq ""} { set last $buffer }
        set load_pins [get_pins -of_objects $buffer -filter "direction == input"]
    }
    # A net that lost pins would read its old wire from the SPEF again
    # (see eco.tcl), so it is renamed; a port's net keeps its name.
    if {!$port} {
        $net rename ${name}_split
    }
    puts [format "split: %s, %d of %d loads to a chain of %d %s over %.1f um" $name [llength $far] \
              [llength $loads] [llength $points] $split_buffer $length]
    set added [llength $points]
    if {$depth < 2 && [llength $far] > 1} {
        set out [get_full_name [get_nets -of_objects [get_pins -of_objects $last -filter "direction == output"]]]
        incr added [split_net $out $spine [expr {$depth + 1}]]
    }
    return $added
}

proc split_long_nets {file_name} {
    global split_slew
    set block [ord::get_db_block]
    set spine [spine_y]
    set worst [dict create]
    foreach name [slew_violators $file_name] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} { continue }
        set net [get_full_name [get_nets -of_objects $pin]]
        set slew [get_property $pin slew_max]
        if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
            dict set worst $net $slew
        }
    }
    set feeds [slow_slice_feeds]
    set added 0
    foreach name [lsort -unique [concat [dict keys $worst] $feeds]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver ne "" && [in_clock_tree [$driver getInst]]} { continue }
        if {$driver ne "" && $name ni $feeds
            && [next_size [[[$driver getInst] getMaster] getName]] ne ""
            && [dict get $worst $name] <= $split_slew} {
            puts "split: $name left to upsizing"
            continue
        }
        incr added [split_net $name $spine 0]
    }
    return $added
}
