source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_SOURCE).odb $::env(REPORT_SOURCE).sdc

# the functional constraints as sign-off reads them, afresh on the placed netlist
set ::clock_tree_built [expr {[lindex [find_sdc_file $::env(REPORT_SOURCE).odb] 0] >= 4}]
read_sdc $::env(PROJECT_DIR)/sdc/$::env(DESIGN_NAME)_func.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -fields input_pin
report_checks -path_delay min -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
