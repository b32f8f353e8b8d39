# ==============================================================================
# eco_signoff.tcl
# Flavour touch-up on the final slice, at SS alone
# ==============================================================================
#
# The round and the touch-up time SS and FF in one session, which read one
# routed slice 3.6 ps better at SS than a session of SS alone on the same
# wires (+0.7 against -2.9 ps on one path), and sign-off times each corner
# alone. This stage reads the touch-up's result and extraction at SS alone,
# as sign-off does. The driver of each pin over its slew limit takes its next
# faster flavour, and then the cells of every path within signoff_margin of a
# setup miss take theirs. Only flavours change, so every wire stays as
# routed. The clock tree keeps its flavours. Hold is judged at FF by the final
# reports and by sign-off.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set signoff_margin 3
set signoff_passes 12

open_stage
read_spef $::env(SPEF)
read_sdc_propagated
check_constraints eco_signoff
set_cell_limits 1

# ------------------------------------------------------------------------------
# Cells and flavours
# ------------------------------------------------------------------------------

# The clock tree is every buffer, inverter and clock gate reached from the
# clk pin before a register. The broadcast trunks are typed CLOCK for their
# routing layers and are not part of it.
proc clock_tree_cells {} {
    set cells [dict create]
    set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $cells [$inst getName]]} { continue }
            if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $cells
}

set clock_cells [clock_tree_cells]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} { continue }
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}

proc swappable {inst} {
    global clock_cells
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} { return 0 }
    if {[dict exists $clock_cells [$db_inst getName]] || [$db_inst isDoNotTouch]} { return 0 }
    return 1
}

proc swap {inst reason} {
    global cells slvt slvt_share_max
    set master [get_property $inst ref_name]
    set target [next_flavour $master 1]
    if {$target eq ""} { return 0 }
    if {[string match *_SL $target]} {
        if {$slvt + 1 > $slvt_share_max * $cells} { return 0 }
        incr slvt
    }
    puts "eco: [get_full_name $inst] $master to $target, $reason"
    replace_cell $inst $target
    return 1
}

# ------------------------------------------------------------------------------
# Slew, then setup
# ------------------------------------------------------------------------------

report_round one_before

for {set pass 1} {$pass <= $signoff_passes} {incr pass} {
    set drivers {}
    foreach pin [slew_violators $build/eco_signoff_slew_$pass.txt] {
        lappend drivers {*}[get_cells -quiet -of_objects \
            [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
    }
    set swapped 0
    foreach inst [lsort -unique $drivers] {
        if {[swappable $inst]} { incr swapped [swap $inst "for its slew"] }
    }
    if {$swapped == 0} { break }
}

for {set pass 1} {$pass <= $signoff_passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $signoff_margin -sort_by_slack]
    set seen [dict create]
    set swapped 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set inst [[get_property $point pin] instance]
            if {$inst eq "NULL" || ![swappable $inst]} { continue }
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} { continue }
            dict set seen $name 1
            incr swapped [swap $inst "on a path within $signoff_margin ps"]
        }
    }
    if {$swapped == 0} { break }
}

# A capture register whose path has no faster flavour left gets its leaf
# buffer slowed by a flavour, which moves its clock later. A swap stays only
# if it raises the worst setup slack, and each leaf is tried once.
set tried [dict create]
for {set swap 1} {$swap <= $signoff_passes} {incr swap} {
    set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$before >= 0} { break }
    set leaf ""
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                     -slack_max 0 -sort_by_slack] {
        set register [get_cells -of_objects [get_property $end endpoint]]
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $clock_pin] == 0} { continue }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
                                               -filter "direction == output"]]
        if {[dict exists $tried [get_full_name $driver]]} { continue }
        set leaf $driver
        break
    }
    if {$leaf eq ""} { break }
    dict set tried [get_full_name $leaf] 1
    set master [get_property $leaf ref_name]
    set slower [next_flavour $master -1]
    if {$slower eq ""} { continue }
    replace_cell $leaf $slower
    set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$after > $before} {
        puts [format "eco: leaf %s %s to %s, setup %.1f to %.1f ps, kept" [get_full_name $leaf] $master $slower $before $after]
    } else {
        replace_cell $leaf $master
        puts [format "eco: leaf %s %s to %s, setup %.1f to %.1f ps, undone" [get_full_name $leaf] $master $slower $before $after]
    }
}

report_round one_final
write_db $::env(OUT)
write_def $::env(DEF)
