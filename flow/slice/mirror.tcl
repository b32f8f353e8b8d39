# ==============================================================================
# mirror.tcl
# Cell orientation of the slice after its clock tree, in a session of its own
# ==============================================================================

# optimize_mirroring at the end of the tree stage's session gave a different
# result in a different process environment from the same database (HPWL
# 191,194.0 against 191,194.2 um), while the database before it was the same
# byte for byte. Run on that database as soon as it is read, it gave the same
# result in every environment tried. It therefore runs here, directly after
# the read.

source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN)
optimize_mirroring
check_placement -verbose

write_db $::env(OUT)
