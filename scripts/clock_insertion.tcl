# ==============================================================================
# clock_insertion.tcl
# Clock insertion of the routed top at one corner
# ==============================================================================

# One corner a session, so that each view keeps its own delays.
set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set lib_dir $::env(LIB_DIR)
set sdc     constraints/isq_top_func.sdc

# ------------------------------------------------------------------------------
# Views, netlist and parasitics
# ------------------------------------------------------------------------------

# The kit's SIMPLE views put timing groups on output pins (STA-1212).
suppress_msg 1212
set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib]
if {[llength $libraries] != 15} {
    error "clock_insertion: expected 15 $corner Liberty files in $lib_dir, found [llength $libraries]"
}
foreach library $libraries {
    read_liberty $library
}
set slice_view $handoff/isq_slice_$corner.lib
read_liberty $slice_view
read_verilog $handoff/isq_top.v
link_design isq_top
read_spef $handoff/isq_top_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Rising arrival at a clock pin, the midpoint of its early and late paths as
# in the sign-off's mean arrival
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            lappend times [sta::time_sta_ui [[$paths next] arrival]]
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Arrivals are read from the graph once timing is up to date.
with_output_to_variable worst { report_worst_slack -max }

foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "isq_slice"} { continue }
        set time [rise_arrival $pin]
        if {$time eq ""} { error "clock_insertion: no $clock arrival at [get_full_name $pin]" }
        lappend times $time
    }
    if {![llength $times]} { error "clock_insertion: no register on $clock" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock_insertion %s %s top_registers %d mean %.1f earliest %.1f latest %.1f" $corner $clock \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The slice's own insertion is the rising value of its view's
# max_clock_tree_path.
set file [open $slice_view]
set slice_insertion ""
set in_tree 0
while {[gets $file line] >= 0} {
    if {[string match "*timing_type : max_clock_tree_path;*" $line]} { set in_tree 1 }
    if {$in_tree && [regexp {values\("\s*([0-9.]+)"\)} $line -> slice_insertion]} { break }
}
close $file
if {$slice_insertion eq ""} {
    error "clock_insertion: no max_clock_tree_path in $slice_view"
}
set pins {}
foreach pin [get_pins u_slice_*/clk] {
    set time [rise_arrival $pin]
    if {$time eq ""} { error "clock_insertion: no clk arrival at [get_full_name $pin]" }
    lappend pins $time
}
puts [format "clock_insertion %s clk slice_pins %d earliest %.1f latest %.1f slice_view %.1f slice_registers %.1f to %.1f" \
    $corner [llength $pins] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $slice_insertion \
    [expr {[tcl::mathfunc::min {*}$pins] + $slice_insertion}] [expr {[tcl::mathfunc::max {*}$pins] + $slice_insertion}]]
