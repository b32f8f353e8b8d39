# ==============================================================================
# handoff_sdc.tcl
# Standalone hand-off SDC of one level and mode
# ==============================================================================

set step      $::env(STEP)
set level     $::env(LEVEL)
set mode      $::env(MODE)
set sdc       $::env(SDC)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set lib_dir   $::env(LIB_DIR)
set budgets   $::env(BUDGETS)
set slacks    $::env(SLACKS)
set slice_lib [expr {$level eq "isq_top" ? $::env(SLICE_LIB) : ""}]
set tolerance 0.01

set failures 0
proc fail {message} {
    puts "handoff_sdc: FAIL $::level $::mode: $message"
    incr ::failures
}

proc stop_on_failure {} {
    if {$::failures} {
        puts "handoff_sdc: FAIL $::level $::mode: [expr {$::failures == 1 ? "1 failure" : "$::failures failures"}]"
        exit 1
    }
}

if {$step ni {write check}} {
    fail "unknown step $step"
}
set inputs [list $sdc $netlist $spef {*}$slice_lib]
if {$step eq "check"} {
    lappend inputs $budgets $slacks
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
stop_on_failure

# ------------------------------------------------------------------------------
# Views, netlist and parasitics
# ------------------------------------------------------------------------------

# The kit's SIMPLE views put timing groups on output pins (STA-1212).
suppress_msg 1212
set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib]]
if {[llength $libraries] != 15} {
    fail "expected 15 SS Liberty files in $lib_dir, found [llength $libraries]"
    stop_on_failure
}
# The kit's clock gates have a falling CLK to GCLK arc under the condition
# (ENA) + (!ENA * SE), and with SE held at 1 in the shift mode OpenSTA then
# disables the gate's default arc, so that no rising edge reaches the
# registers behind it. Both steps read a run-time copy of each library with
# that condition removed, so that those registers are timed.
set mended_dir $slacks.liberty
file mkdir $mended_dir
foreach library $libraries {
    set file [open $library]
    set text [read $file]
    close $file
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set library $mended_dir/[file tail $library]
        set file [open $library w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty $library
}
if {$slice_lib ne ""} {
    read_liberty $slice_lib
}
read_verilog $netlist
link_design $level

# A reader's warning or error fails the session, since a name that misses
# only warns.
proc read_strictly {command file} {
    sta::redirect_string_begin
    set status [catch { $command $file } message]
    set log [sta::redirect_string_end]
    if {$status} {
        fail "$command stopped: $message"
    }
    foreach line [split $log "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$command $file: $line"
        }
    }
}

read_strictly read_spef $spef
stop_on_failure

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set file [open $sdc]
set sdc_text [read $file]
close $file

# The written SDC is read alone, so it may load no file and name nothing
# of the sign-off installation.
if {$step eq "check"} {
    foreach line [split $sdc_text "\n"] {
        if {[regexp {^\s*(source|include|read_\w+|exec|open|load|package)\M} $line -> command]} {
            fail "the SDC runs $command: $line"
        }
    }
    if {[regexp {/opt/signoff|clock_tree_built|at_mean_arrival} $sdc_text name]} {
        fail "the SDC names $name"
    }
    stop_on_failure
}

# The committed SDC picks its reference pins on the built tree once this is
# set (at_mean_arrival, from /opt/signoff/sdc.tcl). The check never sets it.
if {$step eq "write"} {
    set ::clock_tree_built 1
}
read_strictly read_sdc $sdc
if {$step eq "check" && ([info exists ::clock_tree_built] || [info commands ::at_mean_arrival] ne "")} {
    fail "the session holds the sign-off's clock arrival procedures"
}
if {$step eq "write"} {
    stop_on_failure
}

sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
set setup_lines [expr {$setup_log eq "" ? 0 : [llength [split $setup_log "\n"]]}]
if {$setup_lines} {
    puts $setup_log
    puts "handoff_sdc: check_setup reports $setup_lines lines"
}
if {$step eq "check" && $setup_lines} {
    fail "check_setup reports $setup_lines lines, the first: [lindex [split $setup_log "\n"] 0]"
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# Port delays as the timer holds them, one row per port, side, edge and
# clock, read from write_sdc so that both steps see the same text.
proc port_delays {file_name} {
    set file [open $file_name]
    set lines [split [read $file] "\n"]
    close $file
    set rows {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line \
                  -> direction delay options port]} {
            error "handoff_sdc: cannot read the port delay: $line"
        }
        set clock -
        set reference -
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
            regsub {\-clock \[get_clocks \{[^\}]+\}\]} $options {} options
        }
        if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference]} {
            regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $options {} options
        }
        set sides {min max}
        set edges {rise fall}
        set clock_edge rise
        foreach flag $options {
            switch -- $flag {
                -min - -max   { set sides [string range $flag 1 end] }
                -rise - -fall { set edges [string range $flag 1 end] }
                -clock_fall   { set clock_edge fall }
                -add_delay    {}
                default       { error "handoff_sdc: cannot read $flag in: $line" }
            }
        }
        foreach side $sides {
            foreach edge $edges {
                lappend rows [list $port [expr {$direction eq "input" ? "in" : "out"}] $side $edge \
                                  $clock $clock_edge $reference [format %.4f $delay]]
            }
        }
    }
    return $rows
}

# The worst arrival or required time (seconds) at a vertex for one edge,
# side and clock edge, over clock or data paths, or "" when none is timed.
proc vertex_time {vertex edges side clock clock_edge clock_paths quantity} {
    set mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
    set worst ""
    foreach edge $edges {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $tag -> path_clock path_mark]} {
                continue
            }
            if {$path_clock ne $clock || $path_mark ne $mark} {
                continue
            }
            if {[string match "*(clock *" $tag] != $clock_paths} {
                continue
            }
            # A path that no check ends holds an infinite required time.
            set time [$path $quantity]
            if {abs($time) > 1e-3} {
                continue
            }
            # The latest arrival and the earliest required bound setup, and
            # the reverse bounds hold.
            set later [expr {($side eq "max") == ($quantity eq "arrival")}]
            if {$worst eq "" || ($later ? $time > $worst : $time < $worst)} {
                set worst $time
            }
        }
        $paths finish
    }
    return $worst
}

proc time_text {time} {
    return [expr {$time eq "" ? "-" : [format %.4f [sta::time_sta_ui $time]]}]
}

# Each row gains the clock arrival at its reference pin and the port's
# arrival (input) or required time (output), in ps.
proc budget_rows {file_name} {
    sta::find_requireds
    set rows {}
    foreach row [port_delays $file_name] {
        lassign $row port direction side edge clock clock_edge reference delay
        set reference_arrival -
        if {$reference ne "-"} {
            set pin [get_pins $reference]
            set reference_arrival [time_text [vertex_time [lindex [$pin vertices] 0] {rise fall} $side \
                                                  $clock $clock_edge 1 arrival]]
        }
        set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
        set quantity [expr {$direction eq "in" ? "arrival" : "required"}]
        set time [time_text [vertex_time $vertex $edge $side $clock $clock_edge 0 $quantity]]
        lappend rows [list {*}$row $reference_arrival $time]
    }
    return $rows
}

proc slack_text {value} {
    return [expr {[string is double -strict $value] ? [format %.4f $value] : $value}]
}

proc endpoint_rows {} {
    set rows {}
    foreach pin [sta::endpoints] {
        lappend rows [list [get_full_name $pin] [slack_text [get_property $pin slack_max]] \
                          [slack_text [get_property $pin slack_min]]]
    }
    return [lsort -index 0 $rows]
}

set budget_columns   {port direction side edge clock clock_edge reference_pin delay reference_arrival time}
set endpoint_columns {endpoint setup_slack hold_slack}

proc banner {name description} {
    set rule "# [string repeat = 78]"
    return [join [list $rule "# $name" "# $description" $rule] "\n"]
}

proc write_table {file_name head columns rows} {
    set widths [lmap column $columns { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
    }
    set layout [join [lmap width $widths { string cat %- $width s }] "  "]
    set file [open $file_name w]
    puts $file $head
    puts $file [string trimright [format $layout {*}$columns]]
    foreach row $rows {
        puts $file [string trimright [format $layout {*}$row]]
    }
    close $file
}

proc read_table {file_name columns} {
    set file [open $file_name]
    set lines [split [read $file] "\n"]
    close $file
    set rows {}
    set head 1
    foreach line $lines {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {$head} {
            if {$fields ne $columns} {
                error "handoff_sdc: $file_name has the columns $fields, not $columns"
            }
            set head 0
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            error "handoff_sdc: cannot read the line of $file_name: $line"
        }
        lappend rows $fields
    }
    if {$head} {
        error "handoff_sdc: $file_name holds no table"
    }
    return $rows
}

# Both steps tabulate the timer's own dump of the constraints.
set dump_channel [file tempfile dump_name .sdc]
close $dump_channel
write_sdc -no_timestamp $dump_name
set budget_rows   [budget_rows $dump_name]
set endpoint_rows [endpoint_rows]
set ports [llength [lsort -unique [lmap row $budget_rows { lindex $row 0 }]]]

# ------------------------------------------------------------------------------
# Written SDC and tables
# ------------------------------------------------------------------------------

if {$step eq "write"} {
    set out $::env(OUT)
    set file [open $dump_name]
    set body [read $file]
    close $file
    file delete $dump_name
    regsub {^(#[^\n]*\n)+} $body {} body

    # Every kind of command of the committed SDC must be written again. The
    # units head the written SDC, so write_sdc need not give them.
    set committed [lsort -unique [regexp -all -line -inline {^\s*(?:set|create|group|reset)_\w+} $sdc_text]]
    set written   [lsort -unique [regexp -all -line -inline {^(?:set|create|group|reset)_\w+} $body]]
    foreach command [lmap command $committed { string trim $command }] {
        if {$command ni $written && $command ne "set_units"} {
            fail "write_sdc wrote no $command"
        }
    }
    if {[string match *at_mean_arrival* $sdc_text] && ![string match *-reference_pin* $body]} {
        fail "no budget was given a reference pin on the built tree"
    }
    stop_on_failure

    set sources {}
    set width [tcl::mathfunc::max {*}[lmap file $inputs { string length $file }]]
    foreach file $inputs {
        lappend sources [format "#   %-*s  sha256 %s" $width $file [lindex [exec sha256sum $file] 0]]
    }
    set note [join [list \
        "#" \
        "# Written by scripts/handoff_sdc.tcl with OpenSTA [sta::version] from the committed SDC" \
        "# below, read at SS on the hand-off netlist and parasitics after the clock" \
        "# tree was built. Port budgets count from the clock arrival at their" \
        "# -reference_pin, the register clock pin nearest the mean arrival of its" \
        "# clock, so the clocks are propagated. Times are in ps." \
        "#" \
        {*}$sources \
        "#"] "\n"]

    set mode_name [dict get {func "functional mode" shift "scan shift"} $mode]
    set file [open $out.tmp w]
    puts $file [banner [file tail $out] "Hand-off [string range $level 4 end] constraints in $mode_name"]
    puts $file $note
    puts $file ""
    puts $file "set_units -time ps -capacitance fF"
    puts -nonewline $file $body
    close $file
    file rename -force $out.tmp $out

    set budget_note [join [list \
        "#" \
        "# Port budgets of [file tail $out] as timed at SS on the hand-off views. The" \
        "# reference arrival is the clock's arrival at the reference pin, and time" \
        "# is the arrival at an input and the required time at an output, in ps," \
        "# or - where no path of that clock is timed." \
        "#"] "\n"]
    write_table $budgets "[banner [file tail $budgets] "Port budgets of [file tail $out]"]\n$budget_note" \
        $budget_columns $budget_rows
    write_table $slacks [banner [file tail $slacks] "Endpoint slacks under [file tail $out] at SS"] \
        $endpoint_columns $endpoint_rows

    set references [dict create]
    foreach row $budget_rows {
        dict set references [lindex $row 4] [lindex $row 6] 1
    }
    dict for {clock pins} $references {
        puts "handoff_sdc: $clock budgets count from [dict keys $pins]"
    }
    puts "handoff_sdc: wrote $out, $ports ports ([llength $budget_rows] budgets), [llength $endpoint_rows] endpoints"
    exit 0
}

# ------------------------------------------------------------------------------
# Comparison with the writer's tables
# ------------------------------------------------------------------------------

file delete $dump_name

proc same_number {left right} {
    if {$left eq $right} {
        return 1
    }
    if {[string is double -strict $left] && [string is double -strict $right]} {
        return [expr {abs($left - $right) <= $::tolerance}]
    }
    return [expr {$left eq $right}]
}

# The fields listed in key name a row, those in numbers are compared within
# the tolerance, and every other field must match exactly.
proc compare_tables {label columns expected found key numbers} {
    set reference [dict create]
    foreach row $expected {
        dict set reference [join [lmap index $key { lindex $row $index }]] $row
    }
    set differences 0
    set seen [dict create]
    foreach row $found {
        set name [join [lmap index $key { lindex $row $index }]]
        dict set seen $name 1
        if {![dict exists $reference $name]} {
            incr differences
            if {$differences <= 20} { fail "$label $name is not in the writer's table" }
            continue
        }
        set wanted [dict get $reference $name]
        for {set index 0} {$index < [llength $row]} {incr index} {
            set field [lindex $row $index]
            set expected_field [lindex $wanted $index]
            set same [expr {$index in $numbers ? [same_number $field $expected_field] : $field eq $expected_field}]
            if {!$same} {
                incr differences
                if {$differences <= 20} {
                    fail "$label $name: [lindex $columns $index] $field, the writer's table holds $expected_field"
                }
                break
            }
        }
    }
    dict for {name row} $reference {
        if {![dict exists $seen $name]} {
            incr differences
            if {$differences <= 20} { fail "$label $name is in the writer's table but missing here" }
        }
    }
    if {$differences > 20} {
        fail "$label: $differences differences in all"
    }
}

compare_tables endpoint $endpoint_columns [read_table $slacks $endpoint_columns] $endpoint_rows {0} {1 2}
compare_tables budget $budget_columns [read_table $budgets $budget_columns] $budget_rows {0 2 3 4 5} {7 8 9}
stop_on_failure

puts "handoff_sdc: PASS $level $mode: $ports ports ([llength $budget_rows] budgets) and\
      [llength $endpoint_rows] endpoints agree with the writer within $tolerance ps, none unconstrained"
