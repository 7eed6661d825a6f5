# clock gates ahead of the flip-flop mapping
# Every set of at least CLOCK_GATE_MIN_FLOPS flops that share a clock and an enable gets one gate
# with a test enable, which the scan step joins to scan_en. The stock script runs unchanged, and
# this procedure stands in for its dfflibmap command, since yosys -import keeps a command that
# already exists.
proc dfflibmap {args} {
    yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
