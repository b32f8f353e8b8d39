# ==============================================================================
# cts_repair.tcl
# Setup and hold repair on the built tree
# ==============================================================================

source [file dirname [info script]]/common.tcl

open_tree_stage
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_all

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

legalize
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_slack_by_scene $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -scenes SS -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes FF -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $::env(TOP_DB_OUT)
