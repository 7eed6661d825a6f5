set keep {}

# memory capture registers stay plain flops
# A scan mux in front of a capture register would sit in the macro's read path, so every flop
# whose D pin hangs straight on a memory's read data pin is kept out of the replacement.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                dict set keep [[$load getInst] getName] capture
            }
        }
    }
}

# memory request registers stay plain flops
# A scan mux in front of the register that drives a macro's address, data, mask or enable pin would
# sit on that functional path too, so those registers are kept out as well.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
                dict set keep [[$driver getInst] getName] request
            }
        }
    }
}

# crossing endpoints stay plain flops
# The SDC bounds each crossing at these registers' pins, which a replaced cell would no longer
# have. Leaving them out also keeps every chain off a synchronizer's first stage.
proc crossing_registers {from to} {
    set targets {}
    foreach cell [all_registers -clock $to] {
        dict set targets [get_full_name $cell] 1
    }
    set found {}
    foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $from -output_pins]] {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $targets $name]} {
            lappend found $name
        }
    }
    return $found
}
foreach name [concat [crossing_registers ring_clk clk] [crossing_registers clk ring_clk]] {
    dict set keep $name crossing
}

# weather stages stay plain flops
# The three stages carry the neighbouring processor's bus across the die and are tested
# functionally from wx_in to wx_out, so no scan multiplexer lengthens their hops.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_wx_stage* [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set keep [$inst getName] weather
    }
}

set counts [dict create capture 0 request 0 crossing 0 weather 0]
dict for {name reason} $keep {
    dict incr counts $reason
    set_dont_touch [get_cells $name]
}
utl::info FLW 110 "kept off the scan chains: [dict get $counts capture] capture, [dict get $counts request] request, [dict get $counts crossing] crossing and [dict get $counts weather] weather registers"

scan_replace

dict for {name reason} $keep {
    unset_dont_touch [get_cells $name]
}
