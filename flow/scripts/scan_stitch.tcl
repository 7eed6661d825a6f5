# chains stitched by placement onto the ports that the rtl declares
# The stitcher numbers its chains from 0 and makes ports of its own, so the chains are built on
# scratch ports first and then joined to scan_in and scan_out from SCAN_FIRST_CHAIN on, each through
# a buffer of its own at the port.
set block [ord::get_db_block]
set first [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]

# tie cells that hold the scan outputs low in the rtl
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_out\[[expr {$first + $chain}]\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            utl::info FLW 111 "scan_out\[[expr {$first + $chain}]\]: removing [[$iterm getInst] getName]"
            odb::dbInst_destroy [$iterm getInst]
        }
    }
}

# chain length
# The stitcher makes as few chains as the length allows, so the length is set to fill every chain.
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set length [expr {($flops + $::env(SCAN_CHAINS) - 1) / $::env(SCAN_CHAINS)}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::warn FLW 113 "$flops scan flops make chains of $length, over the limit of $::env(SCAN_MAX_LENGTH)"
}

set_dft_config -max_length $length -max_chains $::env(SCAN_CHAINS) \
    -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {dft_scan_in_{}} \
    -scan_out_name_pattern {dft_scan_out_{}}
report_dft_config
report_dft_plan -verbose
execute_dft_plan

proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc scan_after {flop} {
    foreach pin {Q Q_N} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set next [scan_next [$iterm getNet]]
            if {$next ne "NULL"} {
                return $next
            }
        }
    }
    return NULL
}

# The ring_clk flops are those that the timer finds on that clock, and every other scan flop is on
# clk. The timer escapes no brackets in its names and the database does, so flops are keyed by the
# database's name.
set ring_flops {}
foreach cell [all_registers -clock ring_clk] {
    dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}

# chain ends
# scan_out is timed on clk in every mode, and in the functional modes it shows the last flop of its
# chain. A chain therefore may not end on a ring_clk flop, nor on a clk flop that takes data from a
# ring_clk flop through logic (a synchronizer's first stage or a register of a handshake), since that
# crossing would reach a port. Such flops at the end of a chain move, in their order, to its start,
# where scan_en holds their scan input off in the functional modes.
set receivers {}
foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock ring_clk -output_pins]] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
    set name [[$iterm getInst] getName]
    if {![dict exists $ring_flops $name]} {
        dict set receivers $name 1
    }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set flops {}
    set flop [scan_next [[$block findBTerm "dft_scan_in_$chain"] getNet]]
    while {$flop ne "NULL"} {
        lappend flops $flop
        set flop [scan_after $flop]
    }
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && ([dict exists $ring_flops [[lindex $flops $last] getName]]
                          || [dict exists $receivers [[lindex $flops $last] getName]])} {
        incr last -1
    }
    if {$last < 0} {
        utl::error FLW 117 "chain $chain has no flop that may end it"
    }
    if {$last == [llength $flops] - 1} {
        continue
    }
    set head [lindex $flops 0]
    set end [lindex $flops $last]
    set first_moved [lindex $flops [expr {$last + 1}]]
    set scan_out [$block findBTerm "dft_scan_out_$chain"]
    set head_net [[$head findITerm SCD] getNet]
    set end_net [[$first_moved findITerm SCD] getNet]
    set moved_net [$scan_out getNet]
    [$first_moved findITerm SCD] disconnect
    [$first_moved findITerm SCD] connect $head_net
    [$head findITerm SCD] disconnect
    [$head findITerm SCD] connect $moved_net
    $scan_out disconnect
    $scan_out connect $end_net
    utl::info FLW 118 "chain $chain: [expr {[llength $flops] - 1 - $last}] flops moved from its end to its start, which now ends at [$end getName]"
}

# lockup latches
# The stitcher mixes clk and ring_clk flops in a chain. At each hop from one clock to the other a
# latch that is open while the launching clock is low passes the bit half a period late, so the
# hop holds whatever the two trees' skew.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set previous NULL
    set flop [scan_next [[$block findBTerm "dft_scan_in_$chain"] getNet]]
    set hops 0
    while {$flop ne "NULL"} {
        set ring [dict exists $ring_flops [$flop getName]]
        set in [[$flop findITerm SCD] getNet]
        if {$previous ne "NULL" && $ring != [dict exists $ring_flops [$previous getName]]} {
            set name "scan_lockup_${chain}_$hops"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set out [odb::dbNet_create $block "${name}_q"]
            set high [odb::dbNet_create $block "${name}_high"]
            [$flop findITerm SCD] disconnect
            [$flop findITerm SCD] connect $out
            [$latch findITerm D] connect $in
            [$latch findITerm Q] connect $out
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $high
            [$tie findITerm L_HI] connect $high
            set x [expr {([lindex [$previous getLocation] 0] + [lindex [$flop getLocation] 0]) / 2}]
            set y [expr {([lindex [$previous getLocation] 1] + [lindex [$flop getLocation] 1]) / 2}]
            foreach inst [list $latch $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            incr latches
        }
        incr hops
        set previous $flop
        set flop [scan_after $flop]
    }
    utl::info FLW 114 "chain $chain: $hops flops"
}
utl::info FLW 115 "$latches lockup latches"

# clock gates open in shift
# Synthesis ties each gate's test enable low. Joined to scan_en, every gate passes the clock in
# shift, so that every gated flop shifts.
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set tie_net [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    incr gates
}
utl::info FLW 116 "$gates clock gates enabled by scan_en"

# A port buffer is placed at its pin and legalized with the rest.
proc port_buffer {block master name input output port} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# join each chain to its ports
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port_in [$block findBTerm "scan_in\[[expr {$first + $chain}]\]"]
    set port_out [$block findBTerm "scan_out\[[expr {$first + $chain}]\]"]
    set scratch_in [$block findBTerm "dft_scan_in_$chain"]
    set scratch_out [$block findBTerm "dft_scan_out_$chain"]
    if {$scratch_in eq "NULL" || $scratch_out eq "NULL"} {
        utl::error FLW 112 "the stitcher made no chain $chain"
    }

    # the database's record of the chain names its ends, which the DEF writer follows
    foreach record [[$block getDft] getScanChains] {
        if {[$record getName] eq "chain_$chain"} {
            $record setScanIn $port_in
            $record setScanOut $port_out
        }
    }

    set head [$scratch_in getNet]
    set tail [$scratch_out getNet]
    odb::dbBTerm_destroy $scratch_in
    odb::dbBTerm_destroy $scratch_out
    port_buffer $block $buffer scan_in_buffer_[expr {$first + $chain}] [$port_in getNet] $head $port_in
    port_buffer $block $buffer scan_out_buffer_[expr {$first + $chain}] $tail [$port_out getNet] $port_out
}

# shared tie cells
source [file join [file dirname [info script]] tie_merge.tcl]
