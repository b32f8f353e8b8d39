# ==============================================================================
# route_global.tcl
# Global routing of the top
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
estimate_parasitics -placement
global_route \
    -congestion_iterations    50 \
    -congestion_report_file   $reports/route_congestion.rpt \
    -resistance_aware \
    -critical_nets_percentage $route_critical_nets \
    -verbose

# ------------------------------------------------------------------------------
# No repair on the routed wires
# ------------------------------------------------------------------------------

# The route is kept as it closes, and repair waits for the round after
# detailed routing, which times extracted wires: on the repaired RTL the
# router stopped every repair on the global route's wires in its first
# buffers, on a net that the repair had just made (GRT-0183), and the
# functional paths of the route itself read -29.0 ps at SS
# (runs/clean_build_j.rst, sections 4 and 5). Without -resistance_aware the
# same route read -390.0 ps. The reports below set the slice scan inputs
# aside, as the repair round does (set_repair_exceptions gives the reason).
set_repair_exceptions

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.txt
report_slack_by_scene $reports/route_global_timing.txt
report_wire_length -net * -global_route -summary > $reports/route_wire_length.txt

write_db $::env(TOP_DB_OUT)
