# port budgets against the built tree
# The flow drops the SDC after clock tree synthesis, so it is read again by its own name. With
# the tree built, at_mean_arrival gives each port delay its reference register.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# clock stages and arrivals
# A stage is a clock buffer placed at the first load's pin and put in front of the loads, so repeated
# calls grow a chain toward them.
proc add_clock_stage {loads name} {
    set block [ord::get_db_block]
    set net [[lindex $loads 0] getNet]
    set stage_net [odb::dbNet_create $block ${name}_net]
    $stage_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $stage_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stage_net
    lassign [[lindex $loads 0] getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
}

proc register_mean {clock} {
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

# registers on the macros' functional pins
# The memory lead counts from the request registers that launch into the macros and the capture
# registers on their read data. None of them is gated, while a gate delays the flops behind it by
# about 0.17 ns, so a mean over all registers would move the macro clocks late against the very
# registers that time them.
proc memory_register_mean {} {
    set macro_inputs {}
    set macro_outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL"} continue
            if {[regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $pin_name]} {
                lappend macro_inputs [get_pins [$inst getName]/$pin_name]
            } elseif {[string match A_DOUT* $pin_name]} {
                lappend macro_outputs [get_pins [$inst getName]/$pin_name]
            }
        }
    }
    set registers [concat \
        [get_fanin -to $macro_inputs -flat -only_cells -startpoints_only] \
        [get_fanout -from $macro_outputs -flat -only_cells -endpoints_only]]
    set sum 0.0
    set count 0
    foreach cell [lsort -unique $registers] {
        if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 136 "no register on a macro's functional pins"
    }
    utl::info FLW 137 [format "%d registers on the macros' functional pins, mean clock %.3f ns" $count [expr {$sum / $count}]]
    return [expr {$sum / $count}]
}

set half_stage 0.054

# clock gates hung on the register tree
# The gates were left out of the register tree, with a tree of their own below each. Each is hung on
# the buffer of its clock's register tree whose arrival plus the gate's own delay to its registers
# comes nearest to the mean of the registers without a gate. This runs ahead of the balance below,
# which delays the whole register tree at its root.
proc gate_registers {inst} {
    set pins {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isSequential]} {
                lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            } elseif {[[$load getMaster] getType] eq "CORE" && [$load getFirstOutput] ne "NULL"} {
                lappend nets [[$load getFirstOutput] getNet]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# buffers of a clock's register tree, each with its parent, and the leaves
# Only the tree below the register root counts: the macro branch is trimmed for the memory lead
# later, and at the top it carries the partitions' pins, ahead of the balance.
proc register_tree {block clock} {
    set root [$block findNet ${clock}_regs]
    if {$root eq "NULL"} {
        set root [[$block findBTerm $clock] getNet]
    }
    set parent [dict create]
    set leaves {}
    set nets [list [list $root ""]]
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net driver
        set nets [lrange $nets 1 end]
        set children 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match clkbuf_* [$load getName]]} continue
            dict set parent [$load getName] $driver
            lappend nets [list [[$load findITerm X] getNet] [$load getName]]
            incr children
        }
        if {$children == 0 && $driver ne ""} {
            lappend leaves $driver
        }
    }
    if {[llength $leaves] == 0} {
        utl::error FLW 153 "no register tree below [$root getName]"
    }
    return [list $parent $leaves]
}

proc nearest_buffer {block inst names} {
    lassign [[$inst findITerm CLK] getAvgXY] ok pin_x pin_y
    set nearest ""
    set best 1e18
    foreach name $names {
        lassign [[[$block findInst $name] findITerm X] getAvgXY] ok x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $name
        }
    }
    return $nearest
}

# clock buffers over the kit's fan-out limit
# Where a tree's sinks lie within a few buffer distances, the tree builder puts no buffer at the
# branch points of its upper levels, so the root drives every leaf buffer: 16 at two roots of the
# top in runs/top-12.rst, against the kit's limit of 8. The loads of such a buffer are split in two
# along the longer side of their box, and each half gets a buffer of the same kind at its centre,
# until no tree buffer drives more than the limit. Each split adds one stage to that branch alone,
# ahead of the gate taps and the balance below, which measure arrivals on the result. The new
# buffers carry the tree's prefix, so that register_tree walks through them.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set work {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]]} {
            lappend work $inst
        }
    }
    set count 0
    while {[llength $work] > 0} {
        set inst [lindex $work 0]
        set work [lrange $work 1 end]
        set net [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $iterm $x $y]
            }
        }
        set size [llength $loads]
        if {$size <= $limit} continue
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {$size / 2}]
        foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set name clkbuf_split_$count
            set part_net [odb::dbNet_create $block ${name}_net]
            $part_net setSigType CLOCK
            set buffer [odb::dbInst_create $block [$inst getMaster] $name]
            set sum_x 0
            set sum_y 0
            foreach load $part {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $part_net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $part_net
            $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
            $buffer setPlacementStatus PLACED
            lappend work $buffer
            incr count
        }
    }
    return $count
}
set split [split_clock_fanout 8]
utl::info FLW 154 "$split clock buffers added where a tree buffer drove more than 8 loads"
if {$split > 0} {
    estimate_parasitics -placement
}

if {[info exists ::clock_gates] && [llength $::clock_gates] > 0} {
    set block [ord::get_db_block]

    # each gate first on the nearest leaf of its register tree, to measure its delay to its registers
    foreach clock {clk ring_clk} {
        lassign [register_tree $block $clock] parent leaves
        foreach entry $::clock_gates {
            lassign $entry name gate_clock
            if {$gate_clock ne $clock} continue
            set inst [$block findInst $name]
            set leaf [$block findInst [nearest_buffer $block $inst $leaves]]
            [$inst findITerm CLK] connect [[$leaf findITerm X] getNet]
        }
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set gated [dict create]
    foreach entry $::clock_gates {
        foreach pin [gate_registers [$block findInst [lindex $entry 0]]] {
            dict set gated [get_full_name $pin] 1
        }
    }

    # two rounds: the second measures each gate's delay where the first hung it
    foreach round {1 2} {
        set behind [dict create]
        foreach entry $::clock_gates {
            set name [lindex $entry 0]
            set registers [gate_registers [$block findInst $name]]
            dict set behind $name [expr {[mean_arrival $registers] - [get_property [get_pins $name/CLK] arrival_max_rise]}]
        }

        foreach clock {clk ring_clk} {
            set free {}
            foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                if {$cell eq "mtd_beam" || [string match RM_IHPSG13_* $cell] || $cell eq "sg13g2_slgcp_1"} continue
                if {![dict exists $gated [get_full_name $pin]]} {
                    lappend free $pin
                }
            }
            set free_mean [mean_arrival $free]

            lassign [register_tree $block $clock] parent leaves
            set room [dict create]
            set arrival [dict create]
            dict for {name up} $parent {
                set net [[[$block findInst $name] findITerm X] getNet]
                set count [expr {9 - [llength [$net getITerms]]}]
                foreach iterm [$net getITerms] {
                    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
                        incr count
                    }
                }
                dict set room $name [expr {min($count, $::env(CLOCK_GATE_TAP_LOADS))}]
                dict set arrival $name [get_property [get_pins $name/X] arrival_max_rise]
            }

            # The gate hangs on the buffer with room whose arrival comes nearest to what the gate's
            # registers need. Every 100 um beyond 200 um counts as 0.05 ns, and so does a buffer that
            # is not an ancestor of the leaf nearest to the gate, whose subtree would not cover the
            # gate's place. A buffer takes at most CLOCK_GATE_TAP_LOADS loads, since each gate and its
            # wire slow the branch below the buffer.
            set moved 0
            set worst_miss 0.0
            set worst_gate ""
            foreach entry $::clock_gates {
                lassign $entry name gate_clock
                if {$gate_clock ne $clock} continue
                set inst [$block findInst $name]
                set wanted [expr {$free_mean - [dict get $behind $name]}]
                set nearest [nearest_buffer $block $inst $leaves]
                set on_path [dict create]
                for {set buffer $nearest} {$buffer ne ""} {set buffer [dict get $parent $buffer]} {
                    dict set on_path $buffer 1
                }
                lassign [[$inst findITerm CLK] getAvgXY] ok pin_x pin_y
                set buffer ""
                set best 1e9
                dict for {candidate up} $parent {
                    if {[dict get $room $candidate] <= 0} continue
                    lassign [[[$block findInst $candidate] findITerm X] getAvgXY] ok x y
                    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
                    set score [expr {abs([dict get $arrival $candidate] - $wanted) + 0.0005 * max(0.0, $distance - 200.0)}]
                    if {![dict exists $on_path $candidate]} {
                        set score [expr {$score + 0.05}]
                    }
                    if {$score < $best} {
                        set best $score
                        set buffer $candidate
                    }
                }
                if {$buffer eq ""} {
                    utl::error FLW 138 "$name: no buffer of the $clock register tree with room"
                }
                set miss [expr {[dict get $arrival $buffer] - $wanted}]
                if {abs($miss) > $worst_miss} {
                    set worst_miss [expr {abs($miss)}]
                    set worst_gate $name
                }
                dict incr room $buffer -1
                [$inst findITerm CLK] disconnect
                [$inst findITerm CLK] connect [[[$block findInst $buffer] findITerm X] getNet]
                incr moved
            }
            estimate_parasitics -placement

            set gated_pins {}
            foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
                if {[dict exists $gated [get_full_name $pin]]} {
                    lappend gated_pins $pin
                }
            }
            utl::info FLW 139 [format "round %d, %s: %d gates on the register tree, gated registers at %.3f ns, others at %.3f ns, worst tap %.3f ns off (%s)" \
                $round $clock $moved [mean_arrival $gated_pins] [mean_arrival $free] $worst_miss $worst_gate]
        }
    }
}

# top registers clocked with the partitions' registers
# Each partition's registers sit behind its own tree, whose mean the partition's views give beside
# its Liberty. The root of the top's register tree is delayed by buffer stages until the top's
# registers meet that arrival at the slow corner; partitions that come early are delayed at their
# pins instead.
if {[info exists ::env(PARTITION_LATENCY)]} {
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set partition_latency [dict create]
    set channel [open $::env(PARTITION_LATENCY)]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 3} {
            dict set partition_latency [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mtd_beam"} {
            lappend partitions $inst
        }
    }

    foreach clock {clk ring_clk} {
        if {![dict exists $partition_latency $clock]} {
            utl::error FLW 131 "no register latency of $clock in $::env(PARTITION_LATENCY)"
        }
        set latency [dict get $partition_latency $clock]
        set root [$block findNet ${clock}_regs]
        if {$root eq "NULL"} {
            utl::error FLW 132 "no register tree ${clock}_regs"
        }
        set root_loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend root_loads $iterm
            }
        }

        set sum 0.0
        foreach inst $partitions {
            set sum [expr {$sum + [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]}]
        }
        set target [expr {$sum / [llength $partitions] + $latency}]
        set start [register_mean $clock]
        set stages 0
        while {[register_mean $clock] < $target - $half_stage && $stages < 60} {
            add_clock_stage $root_loads clock_balance_${clock}_$stages
            incr stages
        }

        set mean [register_mean $clock]
        foreach inst $partitions {
            set pin_name [$inst getName]/$clock
            set loads [list [$inst findITerm $clock]]
            set count 0
            while {[get_property [get_pins $pin_name] arrival_max_rise] + $latency < $mean - $half_stage && $count < 60} {
                add_clock_stage $loads clock_balance_[$inst getName]_${clock}_$count
                incr count
                incr stages
            }
        }
        utl::info FLW 133 [format "%s: partitions' registers at %.3f ns, top registers from %.3f to %.3f ns, %d stages" \
            $clock $target $start [register_mean $clock] $stages]
    }
}

# memories tapped from the register tree
# Once the top's registers wait for the partitions', the banks on the macro branch would come about
# 2 ns early, and a chain of their own would leave most of the lead to the derates on two long
# branches. Each bank is therefore hung on the register tree's trunk through a stage placed at the
# tap, at the latest trunk buffer from which it does not come late, so that the chain and the trunk
# are common.
if {[info exists ::env(MEMORY_CLOCK_TAP)]} {
    set block [ord::get_db_block]
    set wanted [expr {[memory_register_mean] - $::env(MEMORY_CLOCK_LEAD)}]
    set trunk {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_[0-9_]+_clk_regs$} [$inst getName]]} {
            lappend trunk [list $inst [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
        }
    }
    set trunk [lsort -real -decreasing -index 1 $trunk]
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set loads [list [$inst findITerm A_CLK]]
        set bist_clock [$inst findITerm A_BIST_CLK]
        if {$bist_clock ne "NULL" && [$bist_clock getNet] eq [[$inst findITerm A_CLK] getNet]} {
            lappend loads $bist_clock
        }
        lassign [[$inst findITerm A_CLK] getAvgXY] ok pin_x pin_y
        set old_net [[lindex $loads 0] getNet]
        set stage_net [odb::dbNet_create $block memory_tap_[$inst getName]_net]
        $stage_net setSigType CLOCK
        set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] memory_tap_[$inst getName]]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $stage_net
        }
        [$stage findITerm X] connect $stage_net
        $stage setPlacementStatus PLACED

        # taps within 500 um, latest first, until the bank no longer comes late
        # With the gated registers off the register tree its trunk is sparser, so a bank that finds no
        # trunk buffer within 500 um looks within 1,500 um.
        set clock_pin [get_pins [$inst getName]/A_CLK]
        set tried 0
        set tapped ""
        foreach reach {500 1500} {
            foreach entry $trunk {
                lassign $entry buffer arrival
                if {$arrival > $wanted - 0.1} continue
                # a trunk buffer that already drives eight loads has no room for the tap (the kit's
                # fan-out limit; three banks' taps made nine in runs/top-12.rst)
                set others 0
                foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$stage getName]} {
                        incr others
                    }
                }
                if {$others >= 8} continue
                lassign [[$buffer findITerm X] getAvgXY] ok x y
                set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
                if {$distance > $reach} continue
                set input [$stage findITerm A]
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect [[$buffer findITerm X] getNet]
                $stage setLocation $x $y
                estimate_parasitics -placement
                set tapped $buffer
                incr tried
                if {[get_property $clock_pin arrival_max_rise] <= $wanted + $half_stage || $tried >= 8} break
            }
            if {$tapped ne ""} break
        }
        if {$tapped eq ""} {
            utl::error FLW 134 "no trunk buffer of the register tree within 1,500 um of [$inst getName]"
        }
        utl::info FLW 135 [format "%s: tapped at %s after %d tries, clock at %.3f ns for %.3f" \
            [$inst getName] [$tapped getName] $tried [get_property $clock_pin arrival_max_rise] $wanted]

        # the macro branch that fed the bank, as far as it now drives nothing
        set net $old_net
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [[lindex [$net getITerms] 0] getInst]
            if {![string match *clk* [$driver getName]] && ![string match delaybuf_* [$driver getName]]} break
            set input [$driver findITerm A]
            set next [$input getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $next
        }
    }
    estimate_parasitics -placement
}

# memory clocks taken early
# The tree builder balances the memories' branch against the registers with a chain of delay
# buffers that leaves the macros' clock pins about 0.5 ns after the registers. A macro read and hold
# at its inputs both gain from the opposite, so the chain is cut back, one buffer at a time, until
# every macro's clock arrives MEMORY_CLOCK_LEAD before the registers' mean. A macro that comes more
# than half a stage earlier than that, as the top's banks do once its registers wait for the
# partitions', gets stages of its own.
if {[info exists ::env(MEMORY_CLOCK_LEAD)]} {
    set_propagated_clock [all_clocks]
    set macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend macro_clocks [get_pins [$inst getName]/A_CLK]
        }
    }
    set register_arrival [memory_register_mean]
    set wanted [expr {$register_arrival - $::env(MEMORY_CLOCK_LEAD)}]
    set removed 0
    while {1} {
        set latest 0.0
        set chain {}
        foreach pin $macro_clocks {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival > $latest} {
                set latest $arrival
                set net [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm A_CLK]
                set net [$net getNet]
            }
        }
        if {$latest <= $wanted || [info exists ::env(MEMORY_CLOCK_TAP)]} break

        # the delay buffer nearest to the latest macro on its branch
        set candidate ""
        for {set level 0} {$level < 40 && $candidate eq ""} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            if {[string match delaybuf_* [$driver getName]]} {
                set candidate [$driver getName]
            }
            set net [$input getNet]
        }
        if {$candidate eq ""} break
        remove_buffers [get_cells $candidate]
        incr removed
    }

    set added 0
    foreach pin $macro_clocks {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set loads {}
        foreach name {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] eq [[$inst findITerm A_CLK] getNet]} {
                lappend loads $iterm
            }
        }
        set count 0
        while {[get_property $pin arrival_max_rise] < $wanted - $half_stage && $count < 60} {
            add_clock_stage $loads memory_clock_[$inst getName]_$count
            incr count
            incr added
        }
    }
    set earliest 1e9
    set latest 0.0
    foreach pin $macro_clocks {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    utl::info FLW 130 [format "memory clocks: %d delay buffers removed, %d stages added, macro clocks %.3f to %.3f ns, memory registers' mean %.3f ns" \
        $removed $added $earliest $latest $register_arrival]
}

# port budgets against the balanced tree
if {[info exists ::env(PARTITION_LATENCY)]} {
    read_sdc $::env(TIMING_SDC)
    estimate_parasitics -placement
}

repair_timing_helper

# Hold buffers in front of the memories left their data pins above the macros' 0.6 ns slew limit,
# so slew and load are repaired again before legalizing.
repair_design_helper

# The slew repair's wire buffers speed up some hold-repaired paths again (the BIST address into a
# pulse store by 0.15 ns), so hold is repaired once more on the final buffering.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
