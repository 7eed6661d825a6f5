source $::env(SCRIPTS_DIR)/load.tcl

# views without input drivers
# write_timing_model counts a port's driving cell into every arc, which would hide hold at the top.
proc set_driving_cell {args} {}

load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
estimate_parasitics -placement

# one corner per session
# With several corners loaded, every view gets the slow corner's clock-to-output.
set corner $::env(CORNERS)
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
