source $::env(SCRIPTS_DIR)/load.tcl

# views without input drivers
# write_timing_model counts a port's driving cell into every arc, which would hide hold at the top.
proc set_driving_cell {args} {}

load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
set stage [lindex [find_sdc_file $::env(ABSTRACT_SOURCE).odb] 0]

# root buffer on each clock before the tree
# A placed partition has no tree yet, so its clock pins would show the top every clock sink
# at once (9.3 pF on clk). A root buffer at each clock pin stands in for the tree's, in this
# session only, so the top builds its tree against one buffer input.
set block [ord::get_db_block]
set root [[ord::get_db] findMaster sg13g2_buf_16]
foreach clock [get_clocks *] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$stage >= 4 || [llength [$net getITerms]] < 2} continue
        set tree [odb::dbNet_create $block [$net getName]_root]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $tree
        }
        set buffer [odb::dbInst_create $block $root [$net getName]_root_buffer]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tree
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        $buffer setLocation [$pin xMin] [$pin yMax]
        $buffer setPlacementStatus PLACED
    }
}
# parasitics: sign-off's extraction where given, so that the views and the latency file give the
# delays that sign-off and flat timing see (the flow's own extraction put the partition's register
# mean about 0.17 ns early at the slow corner, and the top's repair trimmed its clock to that)
if {$stage >= 6 && [info exists ::env(ABSTRACT_SPEF)]} {
    set spef [glob -nocomplain $::env(ABSTRACT_SPEF)/$::env(CORNERS)_*.spef]
    if {[llength $spef] != 1} {
        utl::error FLW 147 "no single $::env(CORNERS) parasitics file in $::env(ABSTRACT_SPEF): $spef"
    }
    read_spef [lindex $spef 0]
} elseif {$stage >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

# With the tree built, the view carries its latency in every arc.
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# one corner per session
# With several corners loaded, every view gets the slow corner's clock-to-output.
set corner $::env(CORNERS)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# register latency behind each clock pin
# The Liberty gives the earliest and latest clock pin inside as clock-tree-path arcs. The top's
# registers are balanced against the registers' mean, which a file beside the views gives: one line
# a clock with an ideal edge at the pin (name, mean, registers), then one a transition at the pin
# (name@transition), since the partition's first clock stage slows with the edge that the top's tree
# brings. The Liberty above is written with the ideal edge.
proc abstract_register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [list [expr {$sum / $count}] $count]
}
set latency [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_${corner}_latency.txt w]
foreach clock [get_clocks *] {
    lassign [abstract_register_mean $clock] mean count
    puts $latency [format "%s %.4f %d" [get_name $clock] $mean $count]
}
foreach transition {0.1 0.2 0.3 0.4 0.6 0.8} {
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            set_input_transition $transition [get_ports [get_full_name $source]]
        }
        lassign [abstract_register_mean $clock] mean count
        puts $latency [format "%s@%.1f %.4f %d" [get_name $clock] $transition $mean $count]
    }
}
close $latency
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
