# ==============================================================================
# flat_timing.tcl
# Flat timing of isq_top with every slice inside
# ==============================================================================

# One session times one corner in one mode: setup at SS, hold at FF.
set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef      [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set slice_spef    [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : ""}]
set lib_dir       $::env(LIB_DIR)
set slices        {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

switch $corner {
    SS { set delay max; set check setup }
    FF { set delay min; set check hold }
    default { error "flat_timing: unknown corner $corner" }
}
set sdc constraints/isq_top_$mode.sdc
foreach file [list $top_netlist $slice_netlist $sdc] {
    if {![file exists $file]} { error "flat_timing: no file $file" }
}

# ------------------------------------------------------------------------------
# Views and netlists
# ------------------------------------------------------------------------------

# The kit's SIMPLE views put timing groups on output pins (STA-1212).
suppress_msg 1212
set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib]
if {[llength $libraries] != 15} {
    error "flat_timing: expected 15 $corner Liberty files in $lib_dir, found [llength $libraries]"
}
foreach library $libraries {
    read_liberty $library
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design isq_top

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$top_spef ne "" && $slice_spef ne ""} {
    read_spef $top_spef
    foreach instance $slices {
        read_spef -path $instance $slice_spef
    }
    # A SPEF whose names miss the netlist only warns, so every driver of a net
    # with a load must be annotated. Drivers without a load have no net in the
    # SPEF: unused input ports and the clock tree's dummy loads.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "flat_timing: cannot read the parasitic annotation report"
    }
    set loaded 0
    set unloaded 0
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} { continue }
        set object [get_pins -quiet $name]
        if {$object ne ""} {
            set net [get_nets -quiet -of_objects $object]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "flat_timing: unannotated driver $name not found"
        }
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        if {$loads > 0} { incr loaded } else { incr unloaded }
    }
    if {$loaded + $unloaded != $unannotated} {
        error "flat_timing: $unannotated unannotated drivers reported, [expr {$loaded + $unloaded}] read"
    }
    puts "flat_timing: $unannotated drivers without parasitics, $loaded of them with loads"
    if {$loaded > 0} {
        error "flat_timing: $loaded drivers of loaded nets have no parasitics"
    }
    set label "extracted parasitics, propagated clocks"
    # The budgets of the SDC then count from the built tree's mean arrival.
    set ::clock_tree_built 1
} elseif {$top_spef eq "" && $slice_spef eq ""} {
    set label "NO PARASITICS, ideal clocks (netlists before routing)"
} else {
    error "flat_timing: give the parasitics of both levels or of neither"
}

read_sdc $sdc

# The functional SDC declares the slices' scan_in pins false as endpoints of
# the slice views. Flat they are hierarchical pins, which the timer drops from
# -to with a warning (1551), so the same exception is given here as -through.
# Its proof is the slice's equivalence check in sign-off, which holds scan_en
# at 0 and proves every register's next state equal to that of the
# synthesized netlist, in which scan_in drives nothing. The
# ASAP7 scan flops' SI arcs do not depend on SE, so without the exception the
# timer times them in func as well.
set scan_pins [get_pins u_slice_*/scan_in*]
if {[llength $scan_pins] != 64} {
    error "flat_timing: expected 64 slice scan_in pins, found [llength $scan_pins]"
}
if {$mode eq "func"} {
    set_false_path -through $scan_pins
}
if {$top_spef ne ""} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "flat_timing: $corner $mode $check, $label"
puts "flat_timing: top   [file normalize $top_netlist]"
puts "flat_timing: slice [file normalize $slice_netlist]"

set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
set failing [llength [find_timing_paths -path_delay $delay -slack_max -1e-6 \
                          -group_path_count 1000000 -endpoint_path_count 1]]
puts [format "flat_timing: %-5s %-5s %-5s worst %9.1f ps  TNS %10.1f ps  failing endpoints %d" \
          $corner $mode $check $worst $total $failing]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -fields {fanout} -digits 1

# ------------------------------------------------------------------------------
# Broadcast bus
# ------------------------------------------------------------------------------

# A tag leaves the select register of one slice, crosses the top and sets the
# ready flops of every slice. OpenSTA matches only one -through on a net that
# joins two slice pins, so paths start at the sending slice's registers.
proc broadcast_paths {delay sender receiver} {
    set from [get_cells $sender/u_select.*]
    set through [get_pins $receiver/bc_in_*]
    set to [get_cells $receiver/g_entry*.u_entry.ready*]
    if {[llength $from] == 0 || [llength $through] == 0 || [llength $to] == 0} {
        error "flat_timing: no select register, bc_in pin or ready flop in $sender or $receiver"
    }
    return [find_timing_paths -path_delay $delay -from $from -through $through -to $to]
}

puts "flat_timing: broadcast $check slack (ps) from the select register of each slice (row)"
puts "flat_timing: to the ready flops of each slice (column)"
puts "  [format %-10s sender] [join [lmap instance $slices { format %8s [string range $instance 2 end] }] { }]"
set worst_broadcast ""
foreach sender $slices {
    set row {}
    foreach receiver $slices {
        set paths [broadcast_paths $delay $sender $receiver]
        if {[llength $paths] == 0} {
            error "flat_timing: no timed broadcast path from $sender to $receiver"
        }
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        lappend row [format %8.1f $slack]
        if {$worst_broadcast eq "" || $slack < $worst_broadcast} {
            set worst_broadcast $slack
            set worst_pair [list $sender $receiver]
        }
    }
    puts "  [format %-10s $sender] [join $row { }]"
}
puts [format "flat_timing: worst broadcast %.1f ps from %s to %s" $worst_broadcast {*}$worst_pair]
lassign $worst_pair sender receiver
report_checks -path_delay $delay -from [get_cells $sender/u_select.*] -through [get_pins $receiver/bc_in_*] \
    -to [get_cells $receiver/g_entry*.u_entry.ready*] -fields {fanout} -digits 1

# ------------------------------------------------------------------------------
# Failing endpoints and the slice boundary
# ------------------------------------------------------------------------------

# One line per failing endpoint (at most 50): its slack, start and end, and
# each point where the path enters or leaves a slice, as the net there (named
# for the slice port inside a slice) with its arrival and worst slew. The
# worst 25 are then reported with the clock paths expanded, so that the
# launch and capture insertion inside each slice can be read against the
# slice views' single latency.
proc slice_of {name} {
    return [expr {[regexp {^(u_slice_\d+)/} $name -> instance] ? $instance : "top"}]
}
set failing_ends [find_timing_paths -path_delay $delay -slack_max -1e-6 \
                      -group_path_count 50 -endpoint_path_count 1]
puts "flat_timing: [llength $failing_ends] failing endpoints listed (at most 50), slack in ps"
foreach end $failing_ends {
    set crossings {}
    set level ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set here [slice_of $name]
        if {$level ne "" && $here ne $level} {
            # A port has no net of its own in this query; its name stands.
            if {[catch {get_full_name [get_nets -of_objects $pin]} net_name]} {
                set net_name $name
            }
            lappend crossings [format "%s>%s %s @%.1f/%.1f" $level $here $net_name \
                                   [get_property $point arrival] [get_property $pin slew_max]]
        }
        set level $here
    }
    puts [format "  end %8.1f %s -> %s | %s" [get_property $end slack] \
              [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
              [expr {[llength $crossings] ? [join $crossings "; "] : "inside one level"}]]
}
if {[llength $failing_ends] > 0} {
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        -slack_max -1e-6 -group_path_count 25 -endpoint_path_count 1
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# In shift the chains must be timed through the slices' scan_in pins, and in
# func none may be.
set scan_paths [llength [find_timing_paths -path_delay $delay -through $scan_pins \
                             -group_path_count 1000 -endpoint_path_count 1]]
puts "flat_timing: $scan_paths paths through the slices' scan_in pins in $mode"
if {$mode eq "func" && $scan_paths > 0} {
    error "flat_timing: $scan_paths paths run through slice scan_in pins in func"
}
if {$mode eq "shift" && $scan_paths == 0} {
    error "flat_timing: no path runs through the slice scan_in pins in shift"
}

if {$worst < 0} {
    puts "flat_timing: FAIL: $corner $mode $check worst slack [format %.1f $worst] ps"
    exit 1
}
puts "flat_timing: PASS: $corner $mode $check"
