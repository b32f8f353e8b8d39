# ==============================================================================
# abstract.tcl
# Routed top LEF or one Liberty timing view
# ==============================================================================

source [file dirname [info script]]/common.tcl

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# The grid leaves supply pins wherever a strap or rail meets the die edge (M1,
# M2, M6 and M8 slivers beside the M9 straps). The chip joins the block only
# through its bumps on M9, so each supply pin is rebuilt in this session from
# the net's M9 straps alone. The database is never written.
proc m9_supply_pins {} {
    set block [ord::get_db_block]
    set m9 [[[ord::get_db] getTech] findLayer M9]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "abstract: no supply net $name"
        }
        set straps {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m9} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {![llength $straps]} {
            error "abstract: $name has no strap on M9"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $name]
        }
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        foreach strap $straps {
            odb::dbBox_create $pin $m9 {*}$strap
        }
        $pin setPlacementStatus FIRM
        puts "abstract: $name pin of [llength $straps] M9 straps"
    }
}

if {![info exists ::env(VIEW_CORNER)]} {
    read_db $::env(TOP_DB_IN)
    m9_supply_pins
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
    exit
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# One corner a session, since several loaded give every view the slow clock
# to output.
set view_corner $::env(VIEW_CORNER)
read_corner_views $view_corner
# The clocks have no common period within the timer's reach, and every path
# between them is bounded by a max delay that ignores it, so the warning is
# only repeated with every search.
suppress_message STA 1010
read_db $::env(TOP_DB_IN)
set_parasitics
read_spef $::env(TOP_SPEF)
read_tree_sdc

set check_file $reports/abstract_${view_corner}_check_setup.txt
check_setup -verbose > $check_file
set file [open $check_file]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    puts $text
    error "abstract: check_setup is not clean, see $check_file"
}

# The view's input constraints are scalars, taken at the slew that the SDC
# gives the inputs, which is zero without a driving cell. The slow and typical
# views are therefore taken at view_input_slew, and every constrained input
# carries it as its max_transition, which the chip must meet. Sign-off's
# BUFx4 gives the data inputs 13 to 22 ps at SS, but rst_n 70 ps. The fast
# view keeps the zero slew, which gives the shortest paths for hold.
set view_input_slew 50
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set data_inputs [lmap port [all_inputs] {
    expr {[get_name $port] in $clock_ports ? [continue] : $port}
}]
if {$view_corner ne "FF"} {
    set_input_transition $view_input_slew $data_inputs
}

set raw $::env(OUT).raw
write_timing_model -library_name isq_top_$view_corner -cell_name isq_top $raw
set file [open $raw]
set lines [split [read $file] "\n"]
close $file
file delete $raw

# ------------------------------------------------------------------------------
# Model groups
# ------------------------------------------------------------------------------

# The written model as a list of items: {line PIN TEXT} outside a timing
# group, {timing PIN LINES} for a whole timing group. A bus group's own lines
# belong to no pin.
proc model_items {lines} {
    set items {}
    set pin ""
    set group {}
    set depth 0
    foreach line $lines {
        if {!$depth} {
            if {[regexp {^\s*bus\(} $line]} {
                set pin ""
            }
            regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
            if {![regexp {^\s*timing\(\)\s*\{} $line]} {
                lappend items [list line $pin $line]
                continue
            }
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {!$depth} {
            lappend items [list timing $pin $group]
            set group {}
        }
    }
    if {$depth} {
        error "abstract: the written model ends inside a timing group"
    }
    return $items
}

proc group_field {group field} {
    foreach line $group {
        if {[regexp "^\\s*$field : \"?(\[^\";\]+)\"?;" $line -> value]} {
            return $value
        }
    }
    return ""
}

# Table values of a group by kind: cell_rise, rise_constraint and so on, each
# as {index values}, the index empty for a scalar.
proc group_tables {group} {
    set tables {}
    set kind ""
    set index ""
    foreach line $group {
        if {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> kind]} {
            set index ""
        }
        regexp {^\s*index_1\("([^"]+)"\)} $line -> index
        if {[regexp {^\s*values\(} $line]} {
            if {![regexp {^\s*values\("([^"]+)"\);\s*$} $line -> values]} {
                error "abstract: a table of more than one row: [string trim $line]"
            }
            dict set tables $kind [list [lmap value [split $index ,] {string trim $value}] \
                                       [lmap value [split $values ,] {string trim $value}]]
        }
    }
    return $tables
}

# The group again with the values of the kinds in tables replaced
proc replace_values {group tables} {
    set kind ""
    set lines {}
    foreach line $group {
        regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> kind
        if {[dict exists $tables $kind] && [regexp {^(\s*)values\(} $line -> indent]} {
            set line "${indent}values(\"[join [dict get $tables $kind] ,]\");"
        }
        lappend lines $line
    }
    return $lines
}

set items [model_items $lines]
set constrained_inputs [lsort -unique [lmap item $items {
    lassign $item what pin group
    expr {$what eq "timing" && [group_field $group timing_type] in {setup_rising hold_rising} ? $pin : [continue]}
}]]

# ------------------------------------------------------------------------------
# False combinational arcs
# ------------------------------------------------------------------------------

# write_timing_model keeps a combinational arc that the SDC declares false
# (hresetn to the AHB-Lite outputs), and a view cannot hold the exception, so
# the chip would time it. Such an arc is left out when the session finds no
# constrained path from its input to its output.
set false_arcs {}
foreach item $items {
    lassign $item what pin group
    if {$what eq "timing" && [group_field $group timing_type] eq "combinational"} {
        set from [group_field $group related_pin]
        if {![llength [find_timing_paths -path_delay max -from [get_ports $from] -to [get_ports $pin]]]
            && ![llength [find_timing_paths -path_delay min -from [get_ports $from] -to [get_ports $pin]]]} {
            dict set false_arcs $pin $from 1
        }
    }
}

# ------------------------------------------------------------------------------
# Derated setup and hold constraints
# ------------------------------------------------------------------------------

# write_timing_model leaves the SDC's derates out of the model. The chip's
# derates then apply to the view's delay arcs but not to its setup and hold
# constraints, which would read each input path 5% short. Each constraint is
# therefore timed here with the derates, from an arrival of 0 at the pin
# against its related clock, with no uncertainty: setup as the clock's period
# less the worst setup slack, hold as the negated worst hold slack, per edge
# of the input. On rst_n the period stands for the SDC's bound of one period,
# which ignores clock latency. A value replaces the model's only where it is
# larger.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set derated {}
foreach item $items {
    lassign $item what pin group
    set type [expr {$what eq "timing" ? [group_field $group timing_type] : ""}]
    if {$type ni {setup_rising hold_rising}} {
        continue
    }
    set clock [get_clocks [group_field $group related_pin]]
    set port [get_ports $pin]
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
        if {$type eq "setup_rising"} {
            set path [lindex [find_timing_paths -path_delay max -${edge}_from $port -to $clock] 0]
        } else {
            set path [lindex [find_timing_paths -path_delay min -${edge}_from $port -to $clock] 0]
        }
        if {$path eq ""} {
            error "abstract: no $type path from $pin on [get_name $clock] for a $edge"
        }
        set slack [sta::time_sta_ui [$path slack]]
        set value [expr {$type eq "setup_rising" ? [get_property $clock period] - $slack : -$slack}]
        dict set derated $pin $type ${edge}_constraint $value
    }
}

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

# write_timing_model's clock-to-output arcs do not follow the paths of the
# session. At SS they read 14 to 23 ps longer than the longest path to each
# output (clean build G), and the fast view takes the longest path as well,
# which hides hold at the chip. Each clock-to-output delay table is therefore
# replaced by the arrival of the longest path, or the shortest in the fast
# view, at each load of its index. The arrivals are taken without the
# derates, which the chip applies to the arc.
set output_delay [expr {$view_corner eq "FF" ? "min" : "max"}]
unset_timing_derate
set arcs {}
foreach item $items {
    lassign $item what pin group
    if {$what ne "timing" || [group_field $group timing_type] ne "rising_edge"} {
        continue
    }
    set clock [group_field $group related_pin]
    dict for {kind table} [group_tables $group] {
        if {$kind in {cell_rise cell_fall}} {
            dict set arcs $pin $clock $kind $table
        }
    }
}

set by_load {}
dict for {pin clocks} $arcs {
    dict for {clock kinds} $clocks {
        dict for {kind table} $kinds {
            foreach load [lindex $table 0] {
                dict lappend by_load $load [list $pin $clock $kind]
            }
        }
    }
}
# A load set on a port whose net has been timed on SPEF parasitics is not
# seen by the delay calculator: a smaller load keeps the delay of the larger,
# and a larger one loses the net's wire. The SPEF is therefore read again
# after each load is set.
set arrivals {}
dict for {load load_arcs} $by_load {
    set_load $load [get_ports [lsort -unique [lmap arc $load_arcs {lindex $arc 0}]]]
    read_spef $::env(TOP_SPEF)
    foreach arc $load_arcs {
        lassign $arc pin clock kind
        set to [expr {$kind eq "cell_rise" ? "-rise_to" : "-fall_to"}]
        set path [lindex [find_timing_paths -path_delay $output_delay -from [get_clocks $clock] $to [get_ports $pin]] 0]
        if {$path eq ""} {
            error "abstract: no $output_delay path from $clock to $pin for $kind"
        }
        dict set arrivals $pin $clock $kind $load [sta::time_sta_ui [$path data_arrival_time]]
    }
}

set timed_tables {}
set largest_change 0
dict for {pin clocks} $arcs {
    dict for {clock kinds} $clocks {
        dict for {kind table} $kinds {
            lassign $table index model
            set values [lmap load $index {dict get $arrivals $pin $clock $kind $load}]
            foreach value $values written $model {
                if {abs($value - $written) > abs($largest_change)} {
                    set largest_change [expr {$value - $written}]
                }
            }
            dict set timed_tables $pin $clock $kind [lmap value $values {format %.5f $value}]
        }
    }
}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

# The model gives each output pin its port net's capacitance, which the
# timed tables already hold, and the chip's timer adds a driver pin's own
# capacitance to its load (3.3 ps at scan_out[68] at SS, 0.95 fF). Output
# pins are therefore written with none.
set out [open $::env(OUT).tmp w]
set limited 0
set removed 0
set constrained 0
set raised 0
set replaced 0
set output_pin ""
set cleared 0
foreach item $items {
    lassign $item what pin body
    if {$what eq "line"} {
        if {$pin ne "" && [regexp {^\s*direction : output;} $body]} {
            set output_pin $pin
        }
        if {$pin ne "" && $pin eq $output_pin && [regexp {^(\s*)capacitance : } $body -> indent]} {
            set body "${indent}capacitance : 0.0000;"
            set output_pin ""
            incr cleared
        }
        puts $out $body
        if {[regexp {^(\s*)direction : input;} $body -> indent] && $pin in $constrained_inputs} {
            puts $out "${indent}max_transition : $view_input_slew;"
            incr limited
        }
        continue
    }
    set type  [group_field $body timing_type]
    set clock [group_field $body related_pin]
    if {$type eq "combinational" && [dict exists $false_arcs $pin $clock]} {
        incr removed
        continue
    }
    if {[dict exists $derated $pin $type]} {
        set values {}
        dict for {kind table} [group_tables $body] {
            if {$kind ni {rise_constraint fall_constraint} || [llength [lindex $table 1]] != 1} {
                error "abstract: $type of $pin holds a $kind table, not one value"
            }
            set value [dict get $derated $pin $type $kind]
            incr constrained
            if {$value > [lindex $table 1 0]} {
                dict set values $kind [format %.5f $value]
                incr raised
            }
        }
        set body [replace_values $body $values]
    }
    if {[dict exists $timed_tables $pin $clock]} {
        set body [replace_values $body [dict get $timed_tables $pin $clock]]
        incr replaced [dict size [dict get $timed_tables $pin $clock]]
    }
    puts $out [join $body "\n"]
}
close $out

if {$limited != [llength $constrained_inputs]} {
    error "abstract: max_transition on $limited pins for [llength $constrained_inputs] constrained inputs"
}
proc leaf_count {tree depth} {
    if {!$depth} {
        return 1
    }
    set count 0
    dict for {key branch} $tree {
        incr count [leaf_count $branch [expr {$depth - 1}]]
    }
    return $count
}
if {$constrained != [leaf_count $derated 3]} {
    error "abstract: $constrained of [leaf_count $derated 3] constraints read again with the derates"
}
if {$removed != [leaf_count $false_arcs 2]} {
    error "abstract: $removed of [leaf_count $false_arcs 2] false combinational arcs left out"
}
if {$cleared != [llength [all_outputs]]} {
    error "abstract: capacitance cleared on $cleared pins for [llength [all_outputs]] outputs"
}
if {$replaced != [leaf_count $timed_tables 3]} {
    error "abstract: $replaced of [leaf_count $timed_tables 3] clock-to-output tables replaced"
}
file rename -force $::env(OUT).tmp $::env(OUT)
puts "abstract: $view_corner view, $limited constrained inputs limited to $view_input_slew ps,\
      $raised of $constrained constraints raised by the derates, $removed false combinational arcs left out,\
      $replaced clock-to-output tables of $output_delay paths (largest change [format %+.1f $largest_change] ps),\
      $cleared output pins without capacitance"
