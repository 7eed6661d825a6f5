source $::env(PROJECT_DIR)/sdc/yuhina_mtd_func.sdc

# scan enable left free
# Held by case analysis, the scan enable would be a constant net that the resizer neither buffers
# nor repairs for hold on the shift paths, so the flow times it as an idle scan input instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 5.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# The scan enable settles over a shift cycle of 40 ns, four core periods, so the flow gives it as much
# towards the core registers.
set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks clk]

# Launched on core edges, the enable would reach the ring registers one core period before each ring
# edge, and a multicycle on that pair also moved their hold check by 90 ns. The ring registers time it
# against the ring clock instead, which runs at 40 ns like a shift cycle, and each clock keeps to its
# own registers.
set_input_delay {*}$ring -max 5.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
