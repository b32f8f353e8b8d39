# ==============================================================================
# route_global.tcl
# Global routing of the top and repair on its parasitics
# ==============================================================================

source [file dirname [info script]]/common.tcl

open_tree_stage

# ------------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------------

# The kit's own 0.25 on every layer. The spine's east-west bus on M4 and M6
# took about a third of their tracks at placement with it, and 0.50 on M2 and
# 0.30 on M3 still left overflow after 33 extra iterations.
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The router stops with an error while overflow is left, so that detailed
# routing only ever starts from a clean global route.
# The critical tenth of the nets, the spine's long wires among them, are
# routed with the layers' resistance in view.
proc route_design {report} {
    global route_critical_nets
    global_route \
        -congestion_iterations    50 \
        -congestion_report_file   $report \
        -resistance_aware \
        -critical_nets_percentage $route_critical_nets \
        -verbose
}
estimate_parasitics -placement
route_design $reports/route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

# Wires that cross a slice row detour round the slices, which block M2 to M7,
# and placement's estimates do not see it: the top routed on the slices'
# placed views missed setup by 430 ps on scan wiring into u_slice_4 and broke
# the slew limit on 918 pins. Repair therefore runs again on the global
# route's parasitics, and the changed nets are routed again incrementally.
#
# The slice scan inputs are set aside from setup repair here as in the
# repair round (set_repair_exceptions in common.tcl gives the reason): on
# clean build F's placement the repair started from -63.5 ps at
# u_slice_4/scan_in[2], with a start-point TNS of -46,596 ps over 68
# endpoints. The reports below are taken with them set aside.
#
# In that build the router, updating the repaired nets inside the repair,
# stopped the stage with GRT-0232 on one gcell at the die's west edge
# (x 2.28 um, y 120.27 um) with an overflow of 1, after a first route that
# had reached none. Congestion is therefore allowed while the repair runs.
# The router writes its congestion report only where overflow is left: then
# the design is routed again from scratch under the same rule as the first
# route, which stops the stage on any overflow. Otherwise the incremental
# route is kept. On clean build F's placed top with the derated slice views
# (trial in runs/top_global_route_keep.rst), the kept route read -17.8 ps at
# SS after the repair against -39.3 ps for the route from scratch.
#
# The stage does not mirror cells after its repair's legalisation:
# optimize_mirroring there followed the process environment, so that the
# same database gave two results (runs/build_repeatability.rst).
estimate_parasitics -global_routing
report_slack_by_scene $reports/route_global_before_repair.txt
set_repair_exceptions
global_route -start_incremental -allow_congestion
repair_all
legalize
check_placement -verbose
set repair_congestion $reports/route_congestion_repair.rpt
file delete $repair_congestion
# The incremental update can also stop on an edge whose usage wrapped below
# zero (GRT-0228 or GRT-0229 with a usage of 65535, clean build J at the
# repair's legalised placement): that too is routed again from scratch.
if {[catch {
    global_route -end_incremental -allow_congestion -congestion_report_file $repair_congestion
} message]} {
    if {![regexp {GRT-022[89]} $message]} {
        error $message
    }
    puts "route_global: the incremental route stopped ($message), routing again from scratch"
    route_design $reports/route_congestion_final.rpt
} elseif {[file exists $repair_congestion]} {
    puts "route_global: overflow left after the repair, routing again from scratch"
    route_design $reports/route_congestion_final.rpt
} else {
    puts "route_global: no overflow after the repair, incremental route kept"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.txt
report_slack_by_scene $reports/route_global_timing.txt
report_wire_length -net * -global_route -summary > $reports/route_wire_length.txt

write_db $::env(TOP_DB_OUT)
