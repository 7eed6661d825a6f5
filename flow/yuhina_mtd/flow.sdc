source $::env(PROJECT_DIR)/sdc/yuhina_mtd_func.sdc

# scan enable left free
# Held by case analysis, the scan enable would be a constant net that the resizer neither buffers
# nor repairs for hold on the shift paths, so the flow times it as an idle scan input instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 5.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# The scan enable settles over a shift cycle of 40 ns, four core periods, so the flow gives it as much
# towards the core registers. The ring registers already see a 40 ns period.
set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks clk]
