set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$width / 2}]

# west edge: samples
set_io_pin_constraint -region left:20-[expr {$height - 20}] \
    -pin_names [get_ports {smp_tag[*] smp_data[*]}]

# east edge: detections, ring hop, bist and test
set_io_pin_constraint -region right:20-[expr {$height - 20}] \
    -pin_names [get_ports {det_valid det_data[*] det_credit ring_in_* ring_out_* bist_* test_mode scan_*}]

# clocks and resets at mid-length of the south edge
set_io_pin_constraint -region bottom:[expr {$middle - 30}]-[expr {$middle + 30}] \
    -pin_names [get_ports {clk rst_n ring_clk ring_rst_n}]
