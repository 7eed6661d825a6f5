# setup repair on the placed netlist
# Placed for wire length, the top still drives its long nets with the smallest buffers. One round of
# setup repair before the tree makes its placed slack a figure of the design rather than of the placer.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
