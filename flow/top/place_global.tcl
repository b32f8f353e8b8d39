# ==============================================================================
# place_global.tcl
# Timing-driven global placement of the top
# ==============================================================================

source [file dirname [info script]]/common.tcl

open_stage

# The placer's timing-driven repair stops the run with RSZ-2008 ("wire step
# options empty") on the net from an INVx1 into u_slice_6/wr_valid[0], a slice
# pin of 11.8 fF under the views' 50 ps slew limit (clean build E's early
# view). The slice's repair gives a few of its inputs a large port buffer, and
# such a pin is more load than the placer's buffering offers for. The nets
# into slice pins of more than 4 fF are kept out of the placer's repair and
# left to the placement repair stage, which repairs slew and timing on every
# net. In that view these are eight data pins a slice, from 4.5 to 11.8 fF,
# and the clock pin (11.5 fF), whose net the repair leaves to the clock tree
# in any case; every other pin is 3.9 fF or less. A net into several slices
# is kept once (65 nets from 72 pins in that build).
set heavy_pin_ff 4.0
set heavy_nets [dict create]
foreach pin [get_pins -quiet u_slice_*/*] {
    if {[get_property $pin direction] ne "input"} { continue }
    set lib_pin [lindex [get_lib_pins [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]] 0]
    if {[get_property $lib_pin capacitance] > $heavy_pin_ff} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { dict set heavy_nets [get_full_name $net] $net }
    }
}
set kept [dict values $heavy_nets]
puts "place_global: [llength $kept] nets into slice pins over $heavy_pin_ff fF kept out of the placer's repair"
if {[llength $kept]} { set_dont_touch $kept }

global_placement -timing_driven -density $place_density

if {[llength $kept]} { unset_dont_touch $kept }

write_db $::env(TOP_DB_OUT)
