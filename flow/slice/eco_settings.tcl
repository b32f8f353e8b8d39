# ==============================================================================
# eco_settings.tcl
# Settings of the slice's repair round on the routed database
# ==============================================================================
#
# Only the repair round (eco.tcl) reads this file, so that a change here redoes
# the round and nothing before it.

# Routing took 32 ps of setup slack more than global routing showed (slice
# sign-off 1), and the nets that a repair round changed read up to 37 ps
# better on their estimates than once routed (slice repair round 5); the
# third pass's round, which repaired every path to 35 ps and routed the
# changed nets again, took the slice from -29.0 to -58.9 ps at SS. The round
# therefore first swaps flavours, which changes no wire, on every path within
# eco_flavour_margin of a miss, timed on the extracted wires, and repairs
# with buffers and sizes only the misses that are left. Slew is repaired to
# 20% inside the kit's limits: at 10%, clean build E's round left five pins
# over 320 ps at FF once routed (325.5 ps at worst, on a repair buffer's net
# across the slice's height, 13% over the 288 ps that a 10% margin aims
# at on the estimates); at 20% the same round, run on that build's routed slice, left
# none. The
# touch-up, on the functional SDC, then tries at most eco_leaf_swaps leaf
# clock buffers, each slowed by a flavour for the worst path left within
# eco_leaf_margin of a miss whose leaf has not been tried; on a clean build
# the step had stopped at its first undone try, with three of four kept.
# Each may spend hold down to eco_leaf_hold_floor, the 4 to 6 ps by which
# flat timing reads hold inside a block worse than the block alone.
set eco_flavour_margin   15
set eco_flavour_passes   12
set eco_leaf_margin      5
set eco_leaf_swaps       24
set eco_leaf_hold_floor  6
set eco_setup_margin     0
set eco_slew_margin      20
# Cells within this many um of a new, moved or resized cell have their nets
# routed again with it, since the new cell may take their pins' access.
set eco_access_halo      0.1
# Detailed routing runs again, with more wires removed, after a pin without
# access, at most this many times in all.
set eco_route_attempts   3
