# ==============================================================================
# top_views_shifted_arc.tcl
# Bad input: one top clock-to-output arc 5 ps short
# ==============================================================================
#
# Usage: tclsh tests/cases/top_views_shifted_arc.tcl IN OUT

lassign $argv in out
set file [open $in]
set lines [split [read $file] "\n"]
close $file

# Every value of the cell_rise table of iss_op[0], less 5 ps
set pin ""
set kind ""
set shifted 0
set result {}
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> kind
    if {$pin eq "iss_op\[0\]" && $kind eq "cell_rise" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
        set values [lmap value [split $values ,] {format %.5f [expr {$value - 5.0}]}]
        set line "${indent}values(\"[join $values ,]\");"
        incr shifted
    }
    lappend result $line
}
if {$shifted != 1} {
    error "top_views_shifted_arc: $shifted cell_rise tables of iss_op\[0\] found in $in, not 1"
}

set file [open $out w]
puts -nonewline $file [join $result "\n"]
close $file
puts "top_views_shifted_arc: cell_rise of iss_op\[0\] 5 ps short in $out"
