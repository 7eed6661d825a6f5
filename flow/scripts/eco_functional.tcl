# placement, repair and routing of a functional ECO on the routed top
# The edited database holds release 1.1's cells in their places and the new cells at the middle of
# their pins. Only the new cells move, only new nets get buffers, and only nets whose pins changed
# lose their wires.
# The step runs in two phases: place ends after global routing, route starts with detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)
load_design [expr {$phase eq "place" ? "6_0_edited.odb" : "6_0_placed.odb"}] 6_0_eco_in.sdc
global start_cells window removed_fill phase

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

# start cells and nets
# Release 1.1's nets are held, so that only new nets get buffers, and its cells stay where they are
# and as they are: the placement locks them, and the repairs below may only add buffers.
set block [ord::get_db_block]
set start_names [dict create]
set channel [open $::env(ECO_START_CELLS)]
foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
        dict set start_names $name 1
    }
}
close $channel
set start_cells [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name]} continue
    dict set start_cells $name 1
    dict set places $name [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets [dict create]
set channel [open $::env(ECO_START_NETS)]
foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
        dict set start_nets $name 1
    }
}
close $channel

# fill under the new cells
# Fill is taken out only within ECO_FILL_WINDOW of a new cell, so that the placer finds sites beside
# it, and put back afterwards under its own name wherever no new cell sits.
set window [expr {[ord::microns_to_dbu $::env(ECO_FILL_WINDOW)]}]
set removed_fill {}
proc free_fill_around {} {
    set block [ord::get_db_block]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} continue
        lassign [$inst getLocation] x y
        dict set bins [expr {$x / $::window}],[expr {$y / $::window}] 1
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $bins [expr {$x / $::window + $dx}],[expr {$y / $::window + $dy}]]} {
                    set near 1
                }
            }
        }
        if {!$near} continue
        lappend ::removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr count
    }
    utl::info FLW 163 "$count fill cells taken out beside new cells"
}

proc eco_place {} {
    free_fill_around
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

if {$phase eq "place"} {
report_worst_slack -max
report_worst_slack -min
eco_place

global_route -start_incremental

# the edit made its nets before the incremental routing started, which routes only the nets that
# change after it starts: each new net is therefore made again under its own name, and the pins of
# every other edited net are joined again
set channel [open $::env(ECO_TOUCHED)]
set edited [split [read $channel] "\n"]
close $channel
set rejoined 0
set remade 0
foreach name $edited {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL"} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
        set copy [odb::dbNet_create $block eco12_remade]
        $copy setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $copy
        }
        odb::dbNet_destroy $net
        $copy rename $name
        incr remade
        continue
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
        incr rejoined
    }
}
utl::info FLW 168 "$remade new nets made again and $rejoined pins of other edited nets joined again for routing"
set held_nets 0
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
utl::info FLW 160 "[dict size $start_cells] start cells and $held_nets start nets held"

# the new nets have no extracted parasitics, and wire load models miss their length, so every net
# is estimated from the placement for the repairs
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence buffer

# sizes of the new cells
# Synthesis gives the new gates their smallest size, which cannot drive the wires between them and
# the registers of the cone. The start cells are held for this repair, which may then only size
# new cells up. The placement's estimate read the resolver's new cone 0.7 ns better than sign-off
# did after routing (runs/eco12-trial.rst, eco12_trial6), so the sizing aims ECO_SIZE_MARGIN above
# zero.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_timing -setup -setup_margin $::env(ECO_SIZE_MARGIN) -sequence sizeup
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
eco_place

# no start cell may have changed its size or place
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {[dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        utl::warn FLW 164 "start cell $name moved or resized"
        incr changed
    }
}
if {$changed > 0} {
    utl::error FLW 165 "$changed start cells moved or resized"
}

# antenna diodes may go on any net, so the hold ends with the repairs
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# nets to route again: those whose pins changed in the edit, and those of every cell that is new
# or not where it was
set touched [dict create]
set channel [open $::env(ECO_TOUCHED)]
foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
        dict set touched $name 1
    }
}
close $channel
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
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 161 "[dict size $touched] nets with new pins or cells, $rerouted of them with wires taken off"
global_route -end_incremental

# what the route phase needs of this one
set channel [open $::env(RESULTS_DIR)/eco_touched_all.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $::env(RESULTS_DIR)/eco_removed_fill.txt w]
foreach fill $removed_fill {
    puts $channel $fill
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_0_placed.odb
exit
}

set removed_fill {}
set channel [open $::env(RESULTS_DIR)/eco_removed_fill.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4} {
        lappend removed_fill $line
    }
}
close $channel

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    eco_place
    detailed_route {*}$route_args
}

# fill back in place, then in the gaps around the new cells
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set covered [dict create]
foreach fill $removed_fill {
    lassign $fill name master location orient
    set master [[ord::get_db] findMaster $master]
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x_end} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        dict set covered $name 1
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
utl::info FLW 162 "[llength $removed_fill] fill cells taken out, $restored put back, [dict size $covered] covered by new cells"

# gaps left by swept cells and around the new cells
# filler_placement does not see fill cells that are already placed and fills over them, so the
# sites that the ECO freed (covered fill and swept cells) are filled here, widest cells first.
set freed [dict create]
foreach fill $removed_fill {
    lassign $fill name master location orient
    if {![dict exists $covered $name]} continue
    lassign $location x y
    dict lappend freed $y [list $x [expr {$x + [[[ord::get_db] findMaster $master] getWidth]}] $orient]
}
set channel [open $::env(ECO_SWEPT)]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 5} continue
    lassign $line name master x y orient
    dict lappend freed $y [list $x [expr {$x + [[[ord::get_db] findMaster $master] getWidth]}] $orient]
}
close $channel
set rows_by_y [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $freed [$box yMin]]} {
        dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set added_fill 0
dict for {y spans} $freed {
    set taken [expr {[dict exists $rows_by_y $y] ? [dict get $rows_by_y $y] : {}}]
    foreach span $spans {
        lassign $span span_start span_end orient
        # free sites of the span: the span less every cell that now overlaps it
        set cuts [list [list $span_end $span_end]]
        foreach other $taken {
            if {[lindex $other 0] < $span_end && $span_start < [lindex $other 1]} {
                lappend cuts $other
            }
        }
        set x $span_start
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut start end
            while {$x < $start} {
                set placed 0
                foreach entry $fill_masters {
                    lassign $entry width master
                    if {$x + $width <= $start} {
                        set inst [odb::dbInst_create $block $master ECO12_FILL_$added_fill]
                        $inst setOrient $orient
                        $inst setLocation $x $y
                        $inst setPlacementStatus PLACED
                        lappend taken [list $x [expr {$x + $width}]]
                        incr added_fill
                        set x [expr {$x + $width}]
                        set placed 1
                        break
                    }
                }
                if {!$placed} {
                    utl::warn FLW 166 "gap of [expr {$start - $x}] at $x $y narrower than any fill cell"
                    set x $start
                }
            }
            if {$end > $x} {
                set x $end
            }
        }
    }
}
utl::info FLW 167 "$added_fill fill cells added in gaps"
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
