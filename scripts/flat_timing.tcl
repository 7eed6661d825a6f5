# flat timing of the top with its four partitions
# Reads the final netlists and extracted parasitics that the sign-off runs of both levels leave,
# links the partition netlist under every copy and times one mode at one corner.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(TOP_OUT)
set beam_out $::env(BEAM_OUT)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

# libraries
# The flow and sign-off take the standard cells and, where it has them, the memories from the flow's
# platform folder, whose standard cell views are an older revision than the kit's own. Flat timing
# reads the same files, since with the kit's views every cell came out up to 4% slower.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty $platform/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $macros {
    set view $platform/${macro}_[lindex $suffix 1].lib
    if {![file exists $view]} {
        set view $sram/${macro}_[lindex $suffix 1].lib
    }
    read_liberty $view
}

# netlists
foreach file [list $beam_out/layout/final.v $top_out/layout/final.v] {
    if {![file exists $file]} {
        puts "FLAT ERROR missing $file"
        exit 1
    }
}
read_verilog $beam_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design yuhina_mtd

# parasitics, each partition copy under its instance
set spef [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
read_spef $top_out/parasitics/$spef
set copies [get_cells -filter "ref_name == mtd_beam" *]
if {[llength $copies] != 4} {
    puts "FLAT ERROR found [llength $copies] partition copies"
    exit 1
}
foreach copy $copies {
    read_spef -path [get_full_name $copy] $beam_out/parasitics/$spef
}

# constraints of the top, which name only ports and registers found by query
# With the tree built, the port delays count from the mean clock arrival at the registers, which
# flat means the registers of both levels.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/sdc/yuhina_mtd_$mode.sdc
set_propagated_clock [all_clocks]

# reports
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $report_dir/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $report_dir/hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 \
    > $report_dir/setup_violators.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 \
    > $report_dir/hold_violators.rpt
report_tns -digits 3 > $report_dir/tns.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.rpt

# paths that cross a partition edge
foreach copy $copies {
    set name [get_full_name $copy]
    report_checks -path_delay max -through [get_pins $name/*] -group_path_count 5 -digits 3 \
        > $report_dir/${name}_setup.rpt
    report_checks -path_delay min -through [get_pins $name/*] -group_path_count 5 -digits 3 \
        > $report_dir/${name}_hold.rpt
}

# clock insertion across the hierarchy
# Each register's clock pin arrival, grouped into the top's own registers and each partition copy.
set insertion [open $report_dir/clock_insertion.rpt w]
foreach clock [all_clocks] {
    set groups [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set group top
        regexp {^(u_beam[0-9])/} [get_full_name $pin] -> group
        dict lappend groups $group $arrival
    }
    set every {}
    dict for {group values} $groups {
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        set line [format "%-10s %-8s registers %6d  min %.3f  mean %.3f  max %.3f" [get_name $clock] $group \
            [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
        puts $insertion $line
        puts "FLAT $mode $corner insertion $line"
        set every [concat $every $values]
    }
    if {[llength $every]} {
        set line [format "%-10s spread over the hierarchy %.3f" [get_name $clock] \
            [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]
        puts $insertion $line
        puts "FLAT $mode $corner insertion $line"
    }
}
close $insertion
report_clock_skew > $report_dir/clock_skew.rpt

# worst slack of each port group, at the top's ports and at the partitions' pins
proc group_slack {how objects delay} {
    if {[llength $objects] == 0} {
        return none
    }
    set paths [find_timing_paths $how $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
set ports [open $report_dir/ports.rpt w]
foreach {group how pattern} {
    samples -from {beam*_tag[*] beam*_data[*]}
    wx_in -from {wx_in[*]}
    wx_out -to {wx_out[*]}
    plot_out -to {plot_valid plot_data[*]}
    plot_ready -from {plot_ready}
    ring_in -from {ring_in_valid ring_in_data[*]}
    ring_out -to {ring_out_valid ring_out_data[*]}
    scan_in -from {scan_in[*]}
    scan_out -to {scan_out[*]}
} {
    set objects [get_ports -quiet $pattern]
    puts $ports [format "PORT top %-12s setup %s hold %s" $group \
        [group_slack $how $objects max] [group_slack $how $objects min]]
}
foreach {group pattern} {
    smp {smp_tag[*] smp_data[*]}
    det_out {det_valid det_data[*]}
    det_credit {det_credit}
    ring_in {ring_in_valid ring_in_data[*]}
    ring_out {ring_out_valid ring_out_data[*]}
    bist_in {bist_start}
    bist_out {bist_done bist_fail}
    scan_in {scan_in[*] scan_en}
    scan_out {scan_out[*]}
    resets {rst_n ring_rst_n}
} {
    set objects {}
    foreach copy $copies {
        foreach name $pattern {
            set objects [concat $objects [get_pins -quiet [get_full_name $copy]/$name]]
        }
    }
    puts $ports [format "PORT partition %-12s setup %s hold %s" $group \
        [group_slack -through $objects max] [group_slack -through $objects min]]
}
close $ports

puts [format "FLAT %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL $mode $corner"
    exit 1
}
exit 0
