# ==============================================================================
# eco_paths.tcl
# Scan paths and clock sinks of the top's repair round (sourced by eco.tcl)
# ==============================================================================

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
# buffer stands where it is placed. One in the foot of a channel, less than
# spine_reach um above the spine, is reached from the spine. In clean build
# F the register at the end of scan_in[69] stood 0.5 um above the spine in
# the centre channel; its path was not rebuilt and kept two repair buffers,
# one in the east channel and one 48 um up the centre channel, joined by a
# net of 124 um (half-perimeter) that runs round the north slices and broke
# the slew limit with a BUFx24 driving it.
set spine_reach 10.0
proc above_spine {inst} {
    global north_y spine_reach
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    return [expr {[lindex [inst_xy $inst] 1] > $north_y + $spine_reach}]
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
set port_moves {}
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
        # The first cell on the port's net is taken as its port buffer. In
        # clean build G a long-wire buffer of repair stood there on
        # scan_in[1] and scan_in[3], in the centre channel 80 um from their
        # port in the east channel: the round's repair then drove it from
        # beside the port over about 200 um round the north slices, and
        # sign-off found 445 ps of slew at its input. Such a buffer is moved
        # beside its port and serves as the port buffer (legalisation below
        # places it), so that the path is rebuilt from there.
        set first [expr {[detour_buffer $current $channel_x] ? $current : ""}]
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
        if {$first ne ""} {
            lappend port_moves [list $first $bterm]
        }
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
# A moved port buffer stands 3 um inside the die from its port's centre.
set die [$block getDieArea]
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach move $port_moves {
    lassign $move inst bterm
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[$box yMin] > $die_mid_y ? [$box yMin] - 3 * $dbu - [[$inst getMaster] getHeight] : [$box yMax] + 3 * $dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $port_moves] long-wire buffers first on a scan input moved beside their port"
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
