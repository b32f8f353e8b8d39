# ==============================================================================
# place_detail.tcl
# Legal placement of the top
# ==============================================================================

source [file dirname [info script]]/common.tcl

open_stage
global_connect

legalize
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(TOP_DB_OUT)
