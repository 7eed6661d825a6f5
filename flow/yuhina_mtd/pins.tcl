source [file dirname [info script]]/geometry.tcl

# west edge: each beam's samples beside its strip, the weather bus in its channel
for {set b 0} {$b < 4} {incr b} {
    set y0 [lindex $strip_y $b]
    set_io_pin_constraint -region left:[expr {$y0 + 20}]-[expr {$y0 + $strip_height - 20}] \
        -pin_names [get_ports "beam${b}_tag\[*\] beam${b}_data\[*\]"]
}
set_io_pin_constraint -region left:[expr {$bus_y0 + 4}]-[expr {$bus_y1 - 4}] \
    -pin_names [get_ports {wx_in[*]}]

# east edge: weather bus out at the bus height, plot reports beside it
set_io_pin_constraint -region right:[expr {$bus_y0 + 4}]-[expr {$bus_y1 - 4}] \
    -pin_names [get_ports {wx_out[*]}]
set_io_pin_constraint -region right:[expr {$bus_y1 + 20}]-[expr {$bus_y1 + 220}] \
    -pin_names [get_ports {plot_valid plot_ready plot_data[*]}]

# north edge over the top region: register ring
set_io_pin_constraint -region top:[expr {$region_x0 + 50}]-[expr {$region_x0 + 350}] \
    -pin_names [get_ports {ring_clk ring_rst_n ring_in_* ring_out_*}]

# south edge over the top region: clock, reset and test
set_io_pin_constraint -region bottom:[expr {$region_x0 + 50}]-[expr {$region_x0 + 350}] \
    -pin_names [get_ports {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
