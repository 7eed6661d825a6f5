source $::env(PROJECT_DIR)/flow/scripts/partition_antennas.tcl
source $::env(PROJECT_DIR)/flow/scripts/layer_adjustments.tcl
