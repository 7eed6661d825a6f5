source $::env(PROJECT_DIR)/sdc/yuhina_mtd_func.sdc

# scan enable left free
# Held by case analysis, the scan enable would be a constant net that the resizer neither buffers
# nor repairs for hold on the shift paths, so the flow times it as an idle scan input instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 5.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
