# clock gates ahead of the flip-flop mapping
# Every set of at least CLOCK_GATE_MIN_FLOPS flops that share a clock and an enable gets one gate
# with a test enable, which the scan step joins to scan_en. The stock script runs unchanged, and
# this procedure stands in for its dfflibmap command, since yosys -import keeps a command that
# already exists.
proc selected {args} {
    set file $::env(RESULTS_DIR)/clock_gate_select.txt
    yosys tee -q -o $file select -list {*}$args
    set channel [open $file]
    set names {}
    foreach line [split [read $channel] "\n"] {
        if {[string match */* $line]} {
            lappend names [string range $line [expr {[string first / $line] + 1}] end]
        }
    }
    close $channel
    return $names
}

proc dfflibmap {args} {
    set top $::env(DESIGN_NAME)
    # registers with an asynchronous reset first, so that no gate mixes them with others
    # The pass takes every flop of the design, so the other enable flops are hidden from its first
    # run under a type of their own.
    set others {}
    foreach clock {P N} {
        foreach enable {P N} {
            lappend others DFFE_$clock$enable
            foreach level {P N} {
                foreach value {0 1} {
                    lappend others SDFFE_$clock$level$value$enable SDFFCE_$clock$level$value$enable
                }
            }
        }
    }
    foreach type $others {
        yosys chtype -set hidden_$type t:\$_${type}_
    }
    set size $::env(CLOCK_GATE_MIN_FLOPS)
    yosys clockgate -pos clock_gate_cell E:C:Q -min_net_size $size
    foreach type $others {
        yosys chtype -set \$_${type}_ t:hidden_$type
    }
    yosys clockgate -pos clock_gate_cell E:C:Q -min_net_size $size
    yosys rename -enumerate -pattern clock_gate_% t:clock_gate_cell

    # gates held open in reset
    # A gate whose registers all take one asynchronous reset also opens while that reset is
    # asserted, which changes nothing in those registers. Closed, it passes no edge in a simulation
    # whose reset starts asserted, and the cell models then never clear the registers behind it.
    # A gate with other registers may not open in reset, so a mix of the two stops synthesis, and the
    # registers with a reset are therefore gated on their own.
    set reset_gates 0
    foreach gate [selected $top/t:clock_gate_cell] {
        set loads "$top/$gate %x:+\[Q\] $top/w:* %i %x:+\[C\] $top/t:* %i"
        set registers [llength [selected {*}$loads]]
        set low [llength [selected {*}$loads $top/t:\$_DFF_PN0_ $top/t:\$_DFF_PN1_ %u %i]]
        set high [llength [selected {*}$loads $top/t:\$_DFF_PP0_ $top/t:\$_DFF_PP1_ %u %i]]
        if {$low + $high == 0} continue
        set resets [selected {*}$loads %x:+\[R\] $top/w:* %i]
        if {[llength $resets] != 1 || ($low != $registers && $high != $registers)} {
            error "clock gate $gate: $registers registers, [expr {$low + $high}] of them with asynchronous resets ($resets)"
        }
        yosys connect -port $gate R [lindex $resets 0]
        yosys chtype -set [expr {$low == $registers ? "clock_gate_reset" : "clock_gate_reset_high"}] $top/$gate
        incr reset_gates
    }
    puts "clock gates held open in reset: $reset_gates"

    yosys techmap -map $::env(CLOCK_GATE_MAP) t:clock_gate_cell t:clock_gate_reset t:clock_gate_reset_high
    yosys techmap
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
