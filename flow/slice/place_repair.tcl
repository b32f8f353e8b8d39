# ==============================================================================
# place_repair.tcl
# Constraint checks, electrical and setup repair
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage
global_connect
read_sdc $::env(SDC)
check_constraints place_repair
check_supplies

set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers give every pin one driver or load near the edge, and let
# repair reach the nets that ports drive.
buffer_ports
repair_design

# SLVT is allowed from here on, and the placed report measures its share.
# Repair aims 20 ps past zero, which keeps it working on the wakeup cones that
# it otherwise leaves at -30 ps.
set_cell_limits 1
repair_timing -setup -repair_tns 100 -setup_margin 20 -verbose

# Input anchors. After repair the port buffers that buffer_ports gives the
# inputs no longer stand at every pin: on clean build F's placement, nine
# data inputs drove their first cell (a BUFx16f at the worst, placed among
# its loads) from 12.8 to 66.0 um away, and clean build E's early view gave
# such a pin 11.8 fF under the views' 50 ps slew limit. Each data input whose
# nearest load is more than input_anchor_distance um from its pin gets a
# buffer at the pin again, kept from later repair.
proc anchor_inputs {max_distance cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The pins lie on the south edge: each buffer goes straight above its pin.
    set anchor_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.3}]
    set anchors {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
            || [llength [$net getITerms]] == 0} {
            continue
        }
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest <= $max_distance} {
            continue
        }
        set name anchor_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
        set x [expr {$px / double($dbu)}]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $anchor_y] \
            -buffer_name $name
        # The tool appends a number to the name given: the buffer is the
        # pin's one load now.
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} {
            error "anchor: [$bterm getName] has [llength $loads] loads after its buffer"
        }
        lappend anchors [[[lindex $loads 0] getInst] getName]
        puts [format "anchor: %s nearest load %.1f um, %s at its pin" [$bterm getName] $nearest $cell]
    }
    # The supplies are connected before dont_touch, which global_connect
    # then leaves alone.
    global_connect
    foreach name $anchors {
        set_dont_touch [get_cells $name]
    }
    puts "anchor: [llength $anchors] inputs anchored"
}
anchor_inputs $input_anchor_distance $input_anchor_cell

write_db $::env(OUT)
