# cells on the macros' functional pins of a database
# Run as: CHECK_DB=path.odb openroad -no_init -exit scripts/macro_pins.tcl
# Between each address, control, data or mask pin and its request register, and between each read
# data pin and its capture register, only buffers and antenna diodes may stand: no gate, no scan cell
# and no register stage. Both registers are plain flops on an ungated clock. CHECK_BREAK=1 first moves one capture
# register behind a clock gate, so that the check is seen to fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]
}

# the clock gate, if any, that drives a register's clock pin through buffers
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [$driver getName]
        }
        if {![is_buffer [$driver getMaster]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc register_problem {register} {
    set master [[$register getMaster] getName]
    if {![string match sg13g2_df* $master]} {
        return "$master is not a plain flop"
    }
    set gate [clock_gate $register]
    if {$gate ne ""} {
        return "clocked through the gate $gate"
    }
    return ""
}

if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gated_clock [[$inst findITerm GCLK] getNet]
            break
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm {A_DOUT[0]}] getNet]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                [[$iterm getInst] findITerm CLK] disconnect
                [[$iterm getInst] findITerm CLK] connect $gated_clock
                puts "break: [[$iterm getInst] getName] moved behind a clock gate"
                break
            }
        }
        break
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set pins 0
    set buffers 0
    set tied 0
    set registers {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN|DOUT)} $pin] || [$iterm getNet] eq "NULL"} continue
        incr pins
        set output [string match A_DOUT* $pin]

        # follow the net through buffers to the register
        set net [$iterm getNet]
        set found ""
        for {set level 0} {$level < 20 && $found eq ""} {incr level} {
            set next NULL
            set cells {}
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                if {[string match *antenna* [[[$other getInst] getMaster] getName]]} continue
                if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                lappend cells $other
            }
            if {$output && [llength $cells] != 1} {
                puts "FAIL [$inst getName]/$pin: [llength $cells] loads where one capture register or buffer is allowed"
                incr failures
                break
            }
            if {!$output && [llength $cells] != 1} {
                puts "FAIL [$inst getName]/$pin: [llength $cells] drivers"
                incr failures
                break
            }
            set cell [[lindex $cells 0] getInst]
            if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
                incr tied
                break
            } elseif {[[$cell getMaster] isSequential]} {
                set found $cell
            } elseif {[is_buffer [$cell getMaster]]} {
                incr buffers
                set net [[$cell findITerm [expr {$output ? "X" : "A"}]] getNet]
            } else {
                puts "FAIL [$inst getName]/$pin: [[$cell getMaster] getName] [$cell getName] on the path"
                incr failures
                break
            }
        }
        if {$found eq ""} continue
        set problem [register_problem $found]
        if {$problem ne ""} {
            puts "FAIL [$inst getName]/$pin: register [$found getName] $problem"
            incr failures
        }
        dict set registers [$found getName] 1
    }
    puts [format "%-24s %3d pins, %3d tied, %3d registers, %3d buffers" [$inst getName] $pins $tied [dict size $registers] $buffers]
}

puts "macro_pins: $failures failed"
exit [expr {$failures > 0}]
