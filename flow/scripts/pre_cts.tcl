# clock gates out of the register tree
# The tree builder counts a clock gate as a macro and balances the whole macro branch, gates and
# their registers included, against the free registers with chains of delay buffers that run in
# every cycle. The gates' clock pins are therefore left open while the trees are built, each gate's
# output gets a tree of its own, and the step after the trees hangs each gate on the register tree.
set block [ord::get_db_block]

# one gate for each region of its registers
# Synthesis gives one gate to an enable, and some enables hold registers along the whole strip. A
# tree below one gate across 3 mm skews its own registers by over 1 ns, so the registers are sorted
# into squares of CLOCK_GATE_REGION um and each square gets a copy of the gate at its registers'
# centre. A square with fewer than four registers joins the nearest larger one.
set region [ord::microns_to_dbu $::env(CLOCK_GATE_REGION)]
set copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set squares [dict create]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        dict lappend squares "[expr {$x / $region}] [expr {$y / $region}]" $iterm
    }
    set large {}
    dict for {square loads} $squares {
        if {[llength $loads] >= 4} {
            lappend large $square
        }
    }
    if {[llength $large] < 2} continue
    dict for {square loads} $squares {
        if {[lsearch -exact $large $square] >= 0} continue
        set nearest ""
        set best 1e9
        foreach other $large {
            set distance [expr {abs([lindex $other 0] - [lindex $square 0]) + abs([lindex $other 1] - [lindex $square 1])}]
            if {$distance < $best} {
                set best $distance
                set nearest $other
            }
        }
        dict set squares $nearest [concat [dict get $squares $nearest] $loads]
        dict unset squares $square
    }
    set first 1
    dict for {square loads} $squares {
        if {$first} {
            set first 0
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_region_$copies"]
        set net [odb::dbNet_create $block "[$inst getName]_region_${copies}_clock"]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
utl::info FLW 152 "$copies copies of clock gates for registers in other squares"

set ::clock_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 155 "[$inst getName]: [llength $clocks] clocks at the clock pin"
    }
    lappend ::clock_gates [list [$inst getName] [get_property [lindex $clocks 0] name]]
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    [$inst findITerm CLK] disconnect
}
utl::info FLW 151 "[llength $::clock_gates] clock gates left out of the register tree"

# the tree builder's own arguments, with every net that needs a tree
# Given a list of nets, the builder takes no other, so the clock ports' nets are named as well.
set root_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend root_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set names {}
foreach net $root_nets {
    lappend names [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -clk_nets [concat $names $gated_nets]]
