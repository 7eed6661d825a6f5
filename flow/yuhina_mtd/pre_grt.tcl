source $::env(PROJECT_DIR)/flow/scripts/block_antennas.tcl
source $::env(PROJECT_DIR)/flow/scripts/layer_adjustments.tcl

# Metal2 in the west gaps
# The sample ports' buffers have no row in the 20 um gap between the die's west edge and the strips,
# so they sit in the channels and their nets run up and down that gap, the only vertical path beside
# a strip. The antenna repair's reroutes overflowed it by one track, so the top's global route gets
# more of Metal2 than the partition's.
set_global_routing_layer_adjustment Metal2 0.45
