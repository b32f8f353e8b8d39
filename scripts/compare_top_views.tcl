# ==============================================================================
# compare_top_views.tcl
# Top Liberty view against the routed netlist at its ports
# ==============================================================================

set corner  $::env(COMPARE_CORNER)
set step    $::env(COMPARE_STEP)
set netlist $::env(TOP_NETLIST)
set view    $::env(TOP_VIEW)
set sdc     $::env(COMPARE_SDC)
set table   $::env(COMPARE_TABLE)
set work    [file dirname $table]

if {$corner ni {SS TT FF}} {
    error "compare_top_views: unknown corner $corner"
}
if {$step ni {netlist view}} {
    error "compare_top_views: unknown step $step"
}
foreach file [list $netlist $view $sdc] {
    if {![file exists $file]} {
        error "compare_top_views: no file $file"
    }
}

# The slow and typical views hold the longest clock-to-output paths, and the
# fast view the shortest.
set output_delay [expr {$corner eq "FF" ? "min" : "max"}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The kit's SIMPLE views put timing groups on output pins (STA-1212). The
# clocks have no common period within the timer's reach (STA-1010), and every
# path between them is bounded by a max delay that ignores it.
suppress_msg 1212 1010

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

proc write_text {name text} {
    set file [open $name w]
    puts -nonewline $file $text
    close $file
}

# The netlist step writes its port figures to the table, and the view step
# times the view in a one-instance wrapper and compares.
if {$step eq "netlist"} {
    set libraries [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]
    if {[llength $libraries] != 15} {
        error "compare_top_views: expected 15 $corner Liberty files in $::env(LIB_DIR), found [llength $libraries]"
    }
    foreach library $libraries {
        read_liberty $library
    }
    if {![file exists $::env(SLICE_VIEW)]} {
        error "compare_top_views: no file $::env(SLICE_VIEW)"
    }
    read_liberty $::env(SLICE_VIEW)
    read_verilog $netlist
    link_design isq_top
    read_spef $::env(TOP_SPEF)
    # A SPEF whose names miss the netlist only warns. Drivers without a load
    # have no net in the SPEF (unused inputs, the tree's dummy loads), and
    # every other driver must be annotated.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "compare_top_views: cannot read the parasitic annotation report"
    }
    set names [lmap line [lrange [split $annotation "\n"] 1 end] {
        expr {[string trim $line] eq "" || [string match "Found *" [string trim $line]] ? [continue] : [string trim $line]}
    }]
    if {[llength $names] != $unannotated} {
        error "compare_top_views: $unannotated unannotated drivers reported, [llength $names] read"
    }
    set loaded 0
    foreach name $names {
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr loaded
        }
    }
    puts "compare_top_views: $unannotated drivers without parasitics, $loaded of them with loads"
    if {$loaded} {
        error "compare_top_views: $loaded drivers of loaded nets have no parasitics"
    }
    read_sdc $sdc
} else {
    # The wrapper takes the routed netlist's port list, so that buses and
    # names are those of the netlist.
    set header [lindex [split [read_text $netlist] ";"] 0]
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} [read_text $netlist]]
    if {![regexp {^module isq_top\s*\(} [string trim $header]] || ![llength $declarations]} {
        error "compare_top_views: no isq_top port list in $netlist"
    }
    set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex [regexp -inline {\(([^)]*)\)} $header] 1]]
    set wrapper "module isq_top_wrapper ([join $ports {, }]);\n"
    foreach declaration $declarations {
        append wrapper "  [string trim $declaration]\n"
    }
    append wrapper "  isq_top u_top ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);\nendmodule\n"
    set stem [file rootname [file tail $view]]
    write_text $work/${stem}_wrapper.v $wrapper
    read_liberty $view
    read_verilog $work/${stem}_wrapper.v
    link_design isq_top_wrapper

    # Lines that name cells or pins inside the block are held by the view
    # itself, and the wrapper has no such objects.
    set kept [lmap line [split [read_text $sdc] "\n"] {
        expr {[regexp {get_pins|get_cells} $line] ? [continue] : $line}
    }]
    write_text $work/${stem}_ports.sdc [join $kept "\n"]
    read_sdc $work/${stem}_ports.sdc
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The view has no registers to take a mean clock arrival from, so in both
# steps the SDC is read before the clocks are propagated and its budgets
# count from the clock edge at the block's clock pin. Each input then arrives
# at 0 against its own clock, with no uncertainty, so that the figures are
# those that the view holds: a setup constraint is the clock's period less
# the worst setup slack from the input, a hold constraint the negated worst
# hold slack. Every data input takes the view's input slew, except at FF,
# whose view was taken at zero slew.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

if {![regexp {max_transition : ([0-9.]+);} [read_text $view] -> view_slew]} {
    error "compare_top_views: no max_transition in $view"
}
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set data_inputs [lmap port [all_inputs] {
    expr {[get_name $port] in $clock_ports ? [continue] : $port}
}]
if {$corner ne "FF"} {
    set_input_transition $view_slew $data_inputs
}

# Each data input's clock is the launch clock of its worst path in the
# netlist step, and is taken from the table in the view step.
set input_clocks {}
if {$step eq "netlist"} {
    foreach port $data_inputs {
        set path [lindex [find_timing_paths -path_delay max -from $port] 0]
        if {$path ne ""} {
            dict set input_clocks [get_name $port] [get_name [get_property $path startpoint_clock]]
        }
    }
} else {
    foreach line [split [string trim [read_text $table]] "\n"] {
        if {[llength $line] != 5} {
            error "compare_top_views: unparsed line in $table: $line"
        }
        lassign $line kind port edge clock value
        if {$kind eq "setup"} {
            dict set input_clocks $port $clock
        }
    }
}
dict for {name clock} $input_clocks {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# {kind port edge clock value}, the value in ps or "none" where no path is
# timed
set figures {}
dict for {name clock} $input_clocks {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set path [lindex [find_timing_paths -path_delay max -${edge}_from $port -to [get_clocks $clock]] 0]
        set value [expr {$path eq "" ? "none" : $period - [sta::time_sta_ui [$path slack]]}]
        lappend figures [list setup $name $edge $clock $value]
        set path [lindex [find_timing_paths -path_delay min -${edge}_from $port -to [get_clocks $clock]] 0]
        set value [expr {$path eq "" ? "none" : -[sta::time_sta_ui [$path slack]]}]
        lappend figures [list hold $name $edge $clock $value]
    }
}
foreach port [all_outputs] {
    set name [get_name $port]
    foreach edge {rise fall} {
        set path [lindex [find_timing_paths -path_delay $output_delay -${edge}_to $port] 0]
        if {$path eq ""} {
            lappend figures [list output_$output_delay $name $edge - none]
        } else {
            lappend figures [list output_$output_delay $name $edge [get_name [get_property $path startpoint_clock]] \
                                 [sta::time_sta_ui [$path data_arrival_time]]]
        }
    }
}

# ------------------------------------------------------------------------------
# Load indexing
# ------------------------------------------------------------------------------

# The view's clock-to-output tables hold the netlist's arrivals at their
# index loads, and the budget load lies between two of them, where the chip's
# timer interpolates along a straight line. The netlist step therefore also
# times every output at those two loads and writes, per output and edge, the
# netlist's own departure from that line at the budget load. That departure,
# and 0.001 ps for the values' written form (0.00001 ps), is the bound of the
# output's difference. A load set on a timed port is not seen by the delay
# calculator on SPEF parasitics, so the SPEF is read again after each load.
if {$step eq "netlist"} {
    if {![regexp {set_load\s+([0-9.]+)\s+\[all_outputs\]} [read_text $sdc] -> budget_load]} {
        error "compare_top_views: no load on all outputs in $sdc"
    }
    set indexes [lsort -unique [lmap {match index} [regexp -all -inline {cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\)} [read_text $view]] {
        join [lmap load [split $index ,] {expr {double([string trim $load])}}] " "
    }]]
    if {[llength $indexes] != 1} {
        error "compare_top_views: the clock-to-output tables of $view have [llength $indexes] indexes, not one"
    }
    set index [lindex $indexes 0]
    set low ""
    foreach load $index {
        if {$load <= $budget_load} {
            set low $load
        } elseif {$low ne ""} {
            set high $load
            break
        }
    }
    if {$low eq "" || ![info exists high]} {
        error "compare_top_views: the budget load of $budget_load fF lies outside the index $index"
    }
    set bracket {}
    foreach load [list $low $high] {
        set_load $load [all_outputs]
        read_spef $::env(TOP_SPEF)
        foreach port [all_outputs] {
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -path_delay $output_delay -${edge}_to $port] 0]
                if {$path ne ""} {
                    dict set bracket [get_name $port] $edge $load [sta::time_sta_ui [$path data_arrival_time]]
                }
            }
        }
    }
    set share [expr {($budget_load - $low) / ($high - $low)}]
    foreach figure $figures {
        lassign $figure kind name edge clock value
        if {[string match output_* $kind] && $value ne "none"} {
            set line_value [expr {[dict get $bracket $name $edge $low]
                                  + $share * ([dict get $bracket $name $edge $high] - [dict get $bracket $name $edge $low])}]
            lappend figures [list interpolation $name $edge $clock [expr {$line_value - $value}]]
        }
    }
    write_text $table [join [lmap figure $figures {join $figure " "}] "\n"]\n
    puts "compare_top_views: $corner netlist, [llength $figures] port figures in $table,\
          outputs also timed at $low and $high fF about the budget load of $budget_load fF"
    exit
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set timed {}
set departure {}
foreach line [split [string trim [read_text $table]] "\n"] {
    lassign $line kind port edge clock value
    if {$kind eq "interpolation"} {
        dict set departure [list $port $edge] $value
    } else {
        dict set timed [list $kind $port $edge] [list $clock $value]
    }
}

# An input that the netlist does not time must have no constrained path in
# the view either.
foreach port $data_inputs {
    set name [get_name $port]
    if {![dict exists $input_clocks $name] && [llength [find_timing_paths -path_delay max -from $port]]} {
        lappend figures [list setup $name rise - timed]
    }
}

set written_form 0.001
set largest {}
set failures {}
foreach figure $figures {
    lassign $figure kind port edge clock value
    set key [list $kind $port $edge]
    if {![dict exists $timed $key]} {
        lappend failures "$kind $port $edge: timed in the view, not in the netlist"
        continue
    }
    lassign [dict get $timed $key] netlist_clock netlist_value
    dict unset timed $key
    if {$value eq "none" || $netlist_value eq "none"} {
        if {$value ne $netlist_value} {
            lappend failures "$kind $port $edge: netlist $netlist_value, view $value"
        }
        continue
    }
    if {$clock ne $netlist_clock} {
        lappend failures "$kind $port $edge: clock $netlist_clock in the netlist, $clock in the view"
        continue
    }
    set bound $written_form
    if {[string match output_* $kind]} {
        set bound [expr {$bound + abs([dict get $departure [list $port $edge]])}]
    }
    set difference [expr {$value - $netlist_value}]
    if {abs($difference) > $bound} {
        lappend failures [format "%s %s %s: difference %.3f ps, bound %.3f ps (netlist %.3f, view %.3f)" \
                              $kind $port $edge $difference $bound $netlist_value $value]
    }
    if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
        dict set largest $kind [list $difference $bound $port $edge]
    }
}
dict for {key figure} $timed {
    lappend failures "$key: timed in the netlist, not in the view"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set summary {}
dict for {kind figure} $largest {
    lassign $figure difference bound port edge
    puts [format "compare_top_views: %s %-10s largest difference %7.3f ps at %s %s, bound there %.3f ps" \
              $corner $kind $difference $port $edge $bound]
    lappend summary [format "%s %.3f ps (%s %s)" $kind $difference $port $edge]
}
if {[dict size $largest] != 3} {
    lappend failures "[dict size $largest] kinds of figure compared, not 3"
}
if {[llength $failures]} {
    foreach line [lrange $failures 0 19] {
        puts "compare_top_views: $line"
    }
    puts "compare_top_views: FAIL: $corner, [llength $failures] port figures of the view outside their bounds"
    exit 1
}
puts "compare_top_views: PASS: $corner [join $summary {, }]"
