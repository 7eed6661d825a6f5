set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$height / 2}]

# west edge: samples
set_io_pin_constraint -region left:20-[expr {$height - 20}] \
    -pin_names [get_ports {smp_tag[*] smp_data[*]}]

# east edge: detections, ring hop, bist and test
set_io_pin_constraint -region right:20-[expr {$height - 20}] \
    -pin_names [get_ports {det_valid det_data[*] det_credit ring_in_* ring_out_* bist_* test_mode scan_*}]

# clocks and resets at mid-height of the east edge
# The top's clock trees and reset retiming reach every strip from the top region this way. On a long
# edge the four strips' pins face four different channels at one x, and the top's trees and reset
# buffers then cross the strips, where the top has no vertical layer.
set_io_pin_constraint -region right:[expr {$middle - 20}]-[expr {$middle + 20}] \
    -pin_names [get_ports {clk rst_n ring_clk ring_rst_n}]
