# port budgets against the built tree
# The flow drops the SDC after clock tree synthesis, so it is read again by its own name. With
# the tree built, at_mean_arrival gives each port delay its reference register.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper

# Hold buffers in front of the memories left their data pins above the macros' 0.6 ns slew limit,
# so slew and load are repaired again before legalizing.
repair_design_helper

# The slew repair's wire buffers speed up some hold-repaired paths again (the BIST address into a
# pulse store by 0.15 ns), so hold is repaired once more on the final buffering.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
