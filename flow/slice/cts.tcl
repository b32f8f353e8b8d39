# ==============================================================================
# cts.tcl
# Slice clock tree and timing repair after it
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage_corners
global_connect
read_sdc $::env(SDC)
check_constraints cts_ideal
set_cell_limits 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The placer leaves some payload gates up to 25 um from the centre of their
# registers, whose subtree then grows and sets the gate's clock earlier still
# against its enable. Each gate goes to the centre of its registers.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
    }
    if {$sinks} {
        $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        incr moved
    }
}
puts "clock gates moved to the centre of their registers: $moved"
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The tree is built without the builder's own rule, because repair on a tree
# that carries it stops with ODB-0445. The rule is assigned after repair. No
# dummy loads are added for balance, since each is storm power on the grid.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

detailed_placement

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

read_sdc_propagated
check_constraints cts
estimate_parasitics -placement
report_clock_skew -digits 1

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_connect
check_placement -verbose
check_supplies 1

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Trunks are the clock nets that reach no register, gate or port directly.
# The rule covers the clock layers alone, so leaf nets and the pin access on
# M2 and M3 keep the default width and spacing. Width stays at the default
# because twice the M4 and M5 width is not in their width tables. With it,
# detailed routing still had 262 RectOnly markers on M4 and M5 after seven
# passes.
lassign $clock_ndr width spacing
set ndr_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -width [list $ndr_layers $width] -spacing [list $ndr_layers $spacing]
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![string match BUF* [$master getName]]} {
            set leaf 1
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock trunks with the rule: $trunks"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(OUT)
