# post-route repair on the routed database
# The database and its sign-off parasitics come from the routed variant; only the nets of new,
# resized or moved cells lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# connections and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set before [$net getName] [lsort $pins]
}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set top_layer [expr {[info exists ::env(ECO_TOP_SIGNAL_LAYER)] ? $::env(ECO_TOP_SIGNAL_LAYER) : $::env(MAX_ROUTING_LAYER)}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer

# clock balance trimmed on extracted parasitics
# The tree step sized the stage chains at the roots of the top's register trees on estimated
# parasitics, which put the partitions' ring pins about 0.5 ns late. With sign-off's parasitics read,
# stages are taken out of each chain until the top's registers come no more than half a stage after
# the partitions' registers.
proc eco_register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "mtd_beam" || [string match RM_IHPSG13_* $cell]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}
if {[info exists ::env(PARTITION_LATENCY)]} {
    set half_stage 0.054
    set channel [open $::env(PARTITION_LATENCY)]
    set partition_latency [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 3} {
            dict set partition_latency [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel
    # a partition's register mean behind its pin, from the arrival and the transition at the pin,
    # between the transitions that the latency file gives (the ideal edge counts as 0)
    proc eco_partition_registers {table clock pin} {
        set points [list [list 0.0 [dict get $table $clock]]]
        foreach key [lsort [dict keys $table $clock@*]] {
            lappend points [list [string range $key [string length $clock@] end] [dict get $table $key]]
        }
        set points [lsort -real -index 0 $points]
        set transition [get_property $pin slew_max]
        set latency [lindex $points end 1]
        for {set index 1} {$index < [llength $points]} {incr index} {
            lassign [lindex $points [expr {$index - 1}]] t0 l0
            lassign [lindex $points $index] t1 l1
            if {$transition <= $t1} {
                set latency [expr {$l0 + ($l1 - $l0) * (max($transition, $t0) - $t0) / ($t1 - $t0)}]
                break
            }
        }
        return [expr {[get_property $pin arrival_max_rise] + $latency}]
    }
    foreach clock {clk ring_clk} {
        set sum 0.0
        set copies 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "mtd_beam"} {
                set sum [expr {$sum + [eco_partition_registers $partition_latency $clock [get_pins [$inst getName]/$clock]]}]
                incr copies
            }
        }
        set target [expr {$sum / $copies}]
        set start [eco_register_mean $clock]
        set stages 0
        while {[$block findInst clock_balance_${clock}_$stages] ne "NULL"} {
            incr stages
        }
        set removed 0
        while {$stages > 0 && [eco_register_mean $clock] > $target + $half_stage} {
            incr stages -1
            set stage [$block findInst clock_balance_${clock}_$stages]
            set nets [list [[[$stage findITerm A] getNet] getName] [[[$stage findITerm X] getNet] getName]]
            remove_buffers [get_cells clock_balance_${clock}_$stages]
            foreach name $nets {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            incr removed
        }
        utl::info FLW 146 [format "%s: partitions' registers at %.3f ns, top registers from %.3f to %.3f ns, %d stages removed" \
            $clock $target $start [eco_register_mean $clock] $removed]

        # partitions that come early
        # Where the chain is gone and the top's registers still come later, each partition whose
        # registers come more than half a stage early, with the edge that the top's tree brings to
        # its pin, gets stages at its clock pin, as the tree step gives them. A new net has no
        # extracted parasitics, so the count is taken from the arrivals before the first stage, one
        # stage being a sg13g2_buf_16 into the next (0.108 ns at the slow corner, implementation plan,
        # Clock trees). The last stage gives the pin a sharp edge again, so the count is taken against
        # the partition's mean behind an ideal edge; so counted, the ring clock's partitions came
        # within 0.055 ns of the top's registers in flat timing, and 0.23 ns early when counted with
        # the edge before the stages (runs/top-11.rst).
        set mean [eco_register_mean $clock]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "mtd_beam"} continue
            set pin [get_pins [$inst getName]/$clock]
            set early [expr {$mean - [eco_partition_registers $partition_latency $clock $pin]}]
            if {$early <= $half_stage} continue
            set count [expr {int(($mean - [get_property $pin arrival_max_rise] - [dict get $partition_latency $clock]) / 0.108 + 0.5)}]
            set iterm [$inst findITerm $clock]
            lassign [$iterm getAvgXY] ok x y
            for {set index 0} {$index < $count} {incr index} {
                set name eco_balance_[$inst getName]_${clock}_$index
                set net [$iterm getNet]
                set stage_net [odb::dbNet_create $block ${name}_net]
                $stage_net setSigType CLOCK
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
                $iterm disconnect
                $iterm connect $stage_net
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $stage_net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            utl::info FLW 148 [format "%s of %s: registers %.3f ns before the top's, %d stages at its pin" \
                $clock [$inst getName] $early $count]
        }
    }
}

global_route -start_incremental

# register clock pins on a long trunk
# A register that the tree left on a trunk net sees a slow edge (sign-off holds clock pins to
# 150 ps at the typical corner), so it gets a clock buffer of its own beside it.
set clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.2}]
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[get_property $pin slew_max] <= $clock_slew} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_buffer_$count -net_name eco_clock_net_$count
    incr count
}
utl::info FLW 141 "$count register clock pins given a buffer of their own"

# macro outputs near their load limit
# repair_design leaves a macro's output pin alone, so each one that the parasitics put within
# ECO_MACRO_LOAD_PCT of the kit's limit (64 fF on every SRAM output) gets a buffer just outside the
# macro's edge beside the pin. The margin covers the nets that this repair routes again: a pulse
# store output read 64.56 fF after the repair of a run that took only pins over the limit.
set load_limit [expr {0.064e-12 * [expr {[info exists ::env(ECO_MACRO_LOAD_PCT)] ? $::env(ECO_MACRO_LOAD_PCT) : 90}] / 100.0}]
set scene [sta::find_scene slow]
set violators [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [get_nets -quiet [[$iterm getNet] getName]]
        if {[llength $net] != 1} continue
        if {[$net capacitance $scene max] >= $load_limit} {
            dict set violators [$inst getName]/[[$iterm getMTerm] getName] 1
        }
    }
}
set count 0
foreach name [dict keys $violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 {set x [expr {[$box xMin] - 4000}]}
        1 {set x [expr {[$box xMax] + 4000}]}
        2 {set y [expr {[$box yMin] - 4000}]}
        3 {set y [expr {[$box yMax] + 4000}]}
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_output_buffer_$count -net_name eco_output_net_$count
    incr count
}
utl::info FLW 142 "$count macro outputs given a buffer beside the pin"
set before_repair [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before_repair [$inst getName] 1
}
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
repair_design -slew_margin $slew_margin -cap_margin 5 -match_cell_footprint
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

# delay cells on long nets
# The hold repair puts a delay cell at the driver of a net, and when that net is long the delay
# cell's weak output gives its far loads a slow edge: in runs/beam-19.rst a sg13g2_dlygate4sd3_1
# drove 420 um to a memory's BIST address pin at 0.90 ns against the macros' 0.595 ns. The kit has
# no stronger delay cell, so each new delay cell whose net spans more than 150 um gets a buffer
# beside it that drives the net, ahead of the setup repair, which sees the added delay.
set count 0
foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]]} continue
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= 150} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_[expr {$span > 400 ? 8 : 4}] -net [get_nets [[$output getNet] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_delay_buffer_$count -net_name eco_delay_net_$count
    incr count
}
utl::info FLW 149 "$count delay cells on nets over 150 um given a buffer"
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint

# weak drivers of long nets on paths that the setup repair left short
# The repair sizes a cell only within its footprint, and the kit has a single size of some complex
# gates: in the top's probe of this pass a sg13g2_a22oi_1 drove 151 fF to a bank's address register
# at 1.95 ns of slew, 1.54 ns of a path that the repair left at +0.056 ns on its own estimate and
# that missed by 0.006 ns once routed. On the worst path of each endpoint that stays within the
# setup margin, the slowest stage driven by a cell other than a buffer or inverter into more than
# 60 fF gets a buffer beside the driver, which then drives the net, where the pin's hold slack
# exceeds that stage's delay, so that the faster stage cannot break hold.
# The points of every path are read first, since a later query that updates the timing would
# free the paths.
set worst_paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
    set points {}
    foreach point [get_property $path_end points] {
        lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    lappend worst_paths $points
}
set drivers [dict create]
foreach points $worst_paths {
    set previous ""
    set slowest ""
    set slowest_delay 0.0
    foreach point $points {
        lassign $point name arrival
        set pin [get_pins $name]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set ref [get_property [get_cells -of_objects $pin] ref_name]
            set net [get_nets -quiet -of_objects $pin]
            if {![regexp {^sg13g2_(buf|inv)_} $ref] && [string match sg13g2_* $ref] && [llength $net] == 1 &&
                [$net capacitance $scene max] > 0.06e-12 && $arrival - $previous > $slowest_delay} {
                set slowest_delay [expr {$arrival - $previous}]
                set slowest $name
            }
        }
        set previous $arrival
    }
    if {$slowest ne "" && [get_property [get_pins $slowest] slack_min] > $slowest_delay} {
        dict set drivers $slowest 1
    }
}
set count 0
foreach name [dict keys $drivers] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_buffer_$count -net_name eco_drive_net_$count
    incr count
}
utl::info FLW 156 "$count weak drivers of long nets on paths within the setup margin given a buffer"

# drivers still over a slew or load limit
# repair_design left some buffers over a limit (the partition's memory data inputs at 0.607 ns
# against 0.595, a port buffer of the top at 625 fF against 600), so each such buffer or inverter
# is sized up by one step here.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set drivers [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[llength $line] == 0} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set count 0
foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [get_property $cell ref_name] -> kind size]} continue
    if {$size >= 8} continue
    replace_cell $cell sg13g2_${kind}_[expr {$size * 2}]
    incr count
}
utl::info FLW 144 "$count drivers over a slew or load limit sized up"

# new buffers on long nets
# The repair sees the nets that it makes through wire load models, so a buffer that it put on a
# long net could come out of routing far over the slew limit (a sg13g2_buf_1 over 500 um to a pulse
# store data input, 1.05 ns against 0.595). Each new buffer or inverter is sized by the span of the
# net that it drives.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before_repair [$inst getName]]} continue
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} continue
    set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set wanted [expr {$span > 400 ? 8 : ($span > 150 ? 4 : $size)}]
    if {$wanted > $size} {
        replace_cell [get_cells [$inst getName]] sg13g2_${kind}_$wanted
        incr count
    }
}
utl::info FLW 145 "$count new buffers on long nets sized up"

# At the top, legalizing moved the diodes of the routed top's antenna repair, and their nets then broke
# the antenna rule again, so there only new and resized cells move.
set locked {}
if {[info exists ::env(ECO_KEEP_PLACED)] && $::env(ECO_KEEP_PLACED)} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
            [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [lsort $pins]} {
        dict set touched [$net getName] 1
    }
}

# signal wires above the repair's top layer
# Incremental global routing keeps their guides, so each guide above the top layer moves down to
# the highest layer below it that runs the same way.
set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
            [[$decoder getLayer] getRoutingLevel] > $highest} {
            dict set touched [$net getName] 1
            break
        }
    }
}
set moved 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] <= $highest} continue
        set below [$tech findRoutingLayer $highest]
        while {[$below getDirection] ne [$layer getDirection]} {
            set below [$tech findRoutingLayer [expr {[$below getRoutingLevel] - 1}]]
        }
        odb::dbGuide_create $net $below $below [$guide getBox] false
        odb::dbGuide_destroy $guide
        incr moved
    }
}
utl::info FLW 143 "$moved guides moved below $top_layer"
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 140 "[dict size $touched] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# rerouted nets can break antenna rules again
# At the top, diodes that one round adds move other long partition nets over the limit, so there
# the repair takes a margin and more rounds.
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
set margin [expr {[info exists ::env(ECO_ANTENNA_MARGIN)] ? $::env(ECO_ANTENNA_MARGIN) : 0}]
for {set round 0} {$round < $rounds && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin $margin
    detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
