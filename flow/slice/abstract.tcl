# ==============================================================================
# abstract.tcl
# Routed slice LEF or one Liberty timing view
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

if {![info exists ::env(VIEW_CORNER)]} {
    read_db $::env(IN)
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
    exit
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# One corner a session, since several loaded give every view the slow
# clock to output.
set view_corner $::env(VIEW_CORNER)
read_views $view_corner
read_db $::env(IN)
set_parasitics
extract_routed abstract_$view_corner
read_sdc_propagated
check_constraints abstract_$view_corner

# The model's input constraints are scalars, taken at the slew that the SDC
# gives the inputs, and without a driving cell that slew is zero. At the top
# a slice pin at the end of a long wire saw 248 ps, and from 0 to 250 ps of
# input slew the worst broadcast path of slice round 10 lost 38.5 ps, which
# the view did not show and flat timing did. The slow and typical views are
# therefore taken at view_input_slew, and every data input of every view
# carries that slew as its max_transition, so that the top repairs and signs
# off its wires into the slice pins against it. The fast view keeps the zero
# slew, the shortest internal paths for hold.
set view_input_slew 50
set data_inputs [lmap port [all_inputs] {
    expr {[get_name $port] eq "clk" ? [continue] : $port}
}]
set data_names [lmap port $data_inputs {get_name $port}]
if {$view_corner ne "FF"} {
    set_input_transition $view_input_slew $data_inputs
}

set raw $::env(OUT).raw
write_timing_model -library_name isq_slice_$view_corner -cell_name isq_slice $raw
set file [open $raw]
set lines [split [read $file] "\n"]
close $file
file delete $raw

# The pin that a line of the written model belongs to: a pin group names it,
# and a bus group's own lines belong to none.
proc lib_pin {line pin} {
    if {[regexp {^\s*bus\(} $line]} {
        return ""
    }
    regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
    return $pin
}

# A model arc from the clock to an output takes the longest path, which at
# the top hides hold on paths out of the slice: flat timing found a 167 ps
# path to iss_op[0] at FF where the fast view gave 304 ps at the least load.
# In the fast view each clock-to-output delay table is therefore replaced by
# the shortest path's arrival at each load of its index, timed in this
# session. Setup is timed at the slow corner, whose view keeps the longest
# paths, and flat timing judges paths across the boundary.
proc shortest_tables {lines} {
    set tables {}
    set pin ""
    set kind ""
    foreach line $lines {
        set pin [lib_pin $line $pin]
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> kind
        if {$kind ni {cell_rise cell_fall} || ![regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
            continue
        }
        set port [get_ports $pin]
        set edge [expr {$kind eq "cell_rise" ? "-rise_to" : "-fall_to"}]
        set values {}
        foreach load [split $index ","] {
            set_load [string trim $load] $port
            set path [lindex [find_timing_paths -path_delay min $edge $port] 0]
            if {$path eq ""} {
                error "abstract: no shortest path to $pin for $kind"
            }
            lappend values [format %.5f [sta::time_sta_ui [$path data_arrival_time]]]
        }
        dict set tables $pin $kind [join $values ","]
    }
    return $tables
}

set shortest {}
if {$view_corner eq "FF"} {
    set shortest [shortest_tables $lines]
}

# write_timing_model leaves out the SDC's derates (5% late and early on
# cells and wires), and the top's derates apply to the model's delay arcs
# but not to its setup and hold constraints. On clean build F the setup
# constraint of cfg_early_en was 560.9 ps, the underated path (722 ps to
# u_select.select_slot[2], 28.1 ps of setup, 189 ps of clock); timed with
# the derates it is 606.4 ps, and flat timing found the path 35 ps worse than
# the top on the view. Each input's setup and hold constraints are therefore
# timed here with the derates, from an arrival of 0 at the pin (input delay
# 0, no uncertainty, the view's input slew): a setup constraint is the
# period less the worst setup slack, a hold constraint the negated worst
# hold slack, for a rising and a falling input each. A value is replaced
# only where it is larger than the model's.
proc derated_constraints {lines} {
    set period [get_property [get_clocks clk] period]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set constraints {}
    set pin ""
    set type ""
    foreach line $lines {
        set pin [lib_pin $line $pin]
        regexp {^\s*timing_type : (setup_rising|hold_rising);} $line -> type
        if {$pin eq "" || $type eq "" || [dict exists $constraints $pin $type]} {
            continue
        }
        set port [get_ports $pin]
        set_input_delay 0 -clock clk $port
        set setup [expr {$type eq "setup_rising"}]
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -path_delay [expr {$setup ? "max" : "min"}] -${edge}_from $port] 0]
            set value [expr {$path eq "" ? "" : ($setup ? $period : 0) - [sta::time_sta_ui [$path slack]]}]
            dict set constraints $pin $type $edge $value
        }
        set type ""
    }
    return $constraints
}
set derated [derated_constraints $lines]

# The view is written again with each data input's max_transition after its
# direction (a bus's own direction line is left alone) and, in the fast view,
# the shortest paths' delays.
set out [open $::env(OUT) w]
set pin ""
set kind ""
set type ""
set limited 0
set replaced 0
set constrained 0
set raised 0
foreach line $lines {
    set pin [lib_pin $line $pin]
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> kind
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[dict exists $shortest $pin $kind] && [regexp {^(\s*)values\(} $line -> indent]} {
        set line "${indent}values(\"[dict get $shortest $pin $kind]\");"
        incr replaced
    }
    if {$kind in {rise_constraint fall_constraint} && [dict exists $derated $pin $type]
        && [regexp {^(\s*)values\("([^",]+)"\);} $line -> indent model]} {
        set value [dict get $derated $pin $type [expr {$kind eq "rise_constraint" ? "rise" : "fall"}]]
        incr constrained
        if {$value ne "" && $value > $model} {
            set line "${indent}values(\"[format %.5f $value]\");"
            incr raised
        }
    }
    puts $out $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $data_names} {
        puts $out "${indent}max_transition : $view_input_slew;"
        incr limited
    }
}
close $out
if {$limited != [llength $data_names]} {
    error "abstract: max_transition on $limited pins for [llength $data_names] data inputs"
}
set tables [expr {2 * [dict size $shortest]}]
if {$replaced != $tables} {
    error "abstract: $replaced of $tables delay tables replaced by the shortest paths"
}
set expected [llength [concat {*}[dict values $derated]]]
if {$constrained != $expected} {
    error "abstract: $constrained of $expected setup and hold constraints read again with the derates"
}
puts "abstract: $view_corner view, $limited data inputs limited to $view_input_slew ps,\
      $replaced delay tables of shortest paths, $raised of $constrained constraints raised by the derates"
