# ==============================================================================
# cell_area.tcl
# Cell area of a database by cell family, and its buffers by origin
# ==============================================================================
#
# Usage: DB=build/isq_slice/final.odb openroad -no_init -no_splash -exit scripts/cell_area.tcl
#
# Prints the area of every cell family (the master's name without drive and
# flavour), fill and taps included, the total without fill, and the area of
# the buffers and inverters by the prefix of their instance names, which
# names the repair that added them (hold, rebuffer, place, load_slew, wire,
# split and so on; a synthesized cell's name starts with an underscore).

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    error "cell_area: set DB to a database"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Adds one cell of the given area to the count and area of key in a table.
proc tally {table_name key area} {
    upvar $table_name table
    lassign [expr {[dict exists $table $key] ? [dict get $table $key] : {0 0.0}}] count sum
    dict set table $key [list [expr {$count + 1}] [expr {$sum + $area}]]
}

set families [dict create]
set origins  [dict create]
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    regsub {_ASAP7_75t_.*$} $name {} base
    regsub {x[0-9p]+f?$} $base {} family
    tally families $family $area
    if {$family ne "FILLER"} {
        set total [expr {$total + $area}]
    }
    if {$family in {BUF INV}} {
        regsub {^.*/} [$inst getName] {} prefix
        if {[string match _* $prefix]} {
            set prefix synthesis
        } else {
            regsub {[0-9_]+$} $prefix {} prefix
        }
        tally origins "$family $prefix" $area
    }
}

proc by_area {table} {
    return [lsort -real -decreasing -index 1 [lmap {key value} $table {list $key [lindex $value 1] [lindex $value 0]}]]
}

puts [format "%-28s %8s %10s" family cells "area um2"]
foreach row [by_area $families] {
    lassign $row key area count
    puts [format "%-28s %8d %10.1f" $key $count $area]
}
puts [format "%-28s %8s %10.1f" "total without fill" "" $total]
puts ""
puts [format "%-28s %8s %10s" "buffers by origin" cells "area um2"]
foreach row [by_area $origins] {
    lassign $row key area count
    if {$area < 1.0} { continue }
    puts [format "%-28s %8d %10.1f" $key $count $area]
}
