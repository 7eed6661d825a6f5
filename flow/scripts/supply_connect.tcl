# supply pins of the cells added since the grid
# Repair, port and scan buffers come after the power grid step, and the flow joins them to the
# supplies only at its final report, so every placed database is connected here.
global_connect
