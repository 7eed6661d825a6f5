# core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift
# The tester pulses both clocks in phase, so chain hops between the two domains are timed as
# synchronous paths here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# scan chains, from the top's south pins
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 15.0 $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max 15.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# samples, straight from the top's west pins
set samples [get_ports {smp_tag[*] smp_data[*]}]
set_input_delay {*}$core -max 5.0 $samples
set_input_delay {*}$core -min 0.0 $samples

# detection link and bist, registered at both ends
set link_in [get_ports {det_credit bist_start}]
set link_out [get_ports {det_valid det_data[*] bist_done bist_fail}]
set_input_delay {*}$core -max 7.0 $link_in
set_input_delay {*}$core -min 0.0 $link_in
set_output_delay {*}$core -max 7.0 $link_out
set_output_delay {*}$core -min 0.0 $link_out

# core reset from the retiming flop beside the partition
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# ring hop, registered at both ends
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 30.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 30.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out
set_input_delay {*}$ring -max 12.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# functional clock domain crossings
proc crossing_ends {from to} {
    set targets {}
    foreach cell [all_registers -clock $to] {
        dict set targets [get_full_name $cell] 1
    }
    set ends {}
    foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $from -output_pins]] {
        if {[get_property $pin is_port]} continue
        if {[get_property $pin lib_pin_name] eq "SCD"} continue
        if {[dict exists $targets [get_full_name [get_cells -of_objects $pin]]]} {
            lappend ends $pin
        }
    }
    return $ends
}

# Both clocks are pulsed in phase while shifting, but the functional crossings keep their
# synchronizers, whose contents are not shifted and are discarded after the shift. Those endpoints
# keep the functional bound and have no hold check. Chain hops between the clocks end on scan data
# pins and stay timed as synchronous paths.
set ring_to_core [crossing_ends ring_clk clk]
set core_to_ring [crossing_ends clk ring_clk]
if {[llength $ring_to_core]} {
    # ring to core: synchronizer inputs and the qualified bus
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
    # functional crossing, idle while shifting
    set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
}
if {[llength $core_to_ring]} {
    # core to ring: acknowledge and read data
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
    # functional crossing, idle while shifting
    set_false_path -hold -from [get_clocks clk] -to $core_to_ring
}
