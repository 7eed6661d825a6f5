# placement, repair and routing of a functional ECO on the routed top
# The edited database holds release 1.1's cells in their places and the new cells at the middle of
# their pins. Only the new cells move, only new nets get buffers, and only nets whose pins changed
# lose their wires.
# The step runs in phases: place ends after global routing and route after detailed routing; each
# round of repair reads sign-off's parasitics of the routed ECO, sizes and buffers the new cells and
# routes what it changed; fill puts the fill back.
source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set stages [dict create place 6_0_edited route 6_0_placed \
    repair [expr {$round == 1 ? "6_0_routed" : "6_0_repair_[expr {$round - 1}]"}] fill 6_0_repair_$round]
load_design [dict get $stages $phase].odb 6_0_eco_in.sdc
global start_cells start_nets window removed_fill phase scene round

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
# release 1.1's parasitics for the cells that the ECO keeps, until the ECO is routed
if {$phase ne "fill"} {
    set spef_dir [expr {$phase eq "repair" ? $::env(ECO_ROUTED_PARASITICS) : $::env(ECO_PARASITICS)}]
    read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
    read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
}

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
    set kept 0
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
        if {$::clock_keepout ne "" && [under_clock_wire $inst]} {
            incr kept
            continue
        }
        lappend ::removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr count
    }
    utl::info FLW 163 "$count fill cells taken out beside new cells"
    if {$::clock_keepout ne ""} {
        utl::info FLW 178 "$kept fill cells kept under clock wires"
    }
}

# sites under clock wires
# With ECO_CLOCK_KEEPOUT set (um), fill under a clock net's Metal2 or its vias, widened by that
# margin, stays in place, so that no new cell takes a site whose pins the router could reach only by
# moving the clock wire above it. Off when unset.
set clock_keepout [expr {[info exists ::env(ECO_CLOCK_KEEPOUT)] ? $::env(ECO_CLOCK_KEEPOUT) : ""}]
set clock_bins [dict create]
if {$clock_keepout ne ""} {
    set margin [ord::microns_to_dbu $clock_keepout]
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    if {![string match {Via[12]_*} [[$shape getTechVia] getName]]} continue
                } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
                    continue
                }
                set rect [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
                lassign $rect x0 y0 x1 y1
                for {set bx [expr {$x0 / $window}]} {$bx <= $x1 / $window} {incr bx} {
                    for {set by [expr {$y0 / $window}]} {$by <= $y1 / $window} {incr by} {
                        dict lappend clock_bins $bx,$by $rect
                    }
                }
                incr shapes
            }
        }
    }
    utl::info FLW 179 "$shapes clock wire shapes on Metal2 and its vias kept clear of new cells"
}
proc under_clock_wire {inst} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set bx [expr {$x0 / $::window}]} {$bx <= $x1 / $::window} {incr bx} {
        for {set by [expr {$y0 / $::window}]} {$by <= $y1 / $::window} {incr by} {
            if {![dict exists $::clock_bins $bx,$by]} continue
            foreach rect [dict get $::clock_bins $bx,$by] {
                lassign $rect rx0 ry0 rx1 ry1
                if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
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

# fill that the earlier phases took out, which the repair phase puts back
set removed_fill {}
set fill_lists [dict create route eco_removed_fill.txt \
    repair [expr {$round == 1 ? "eco_removed_fill_route.txt" : "eco_removed_fill_repair_[expr {$round - 1}].txt"}] \
    fill eco_removed_fill_repair_$round.txt]
set channel [open $::env(RESULTS_DIR)/[dict get $fill_lists $phase]]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4} {
        lappend removed_fill $line
    }
}
close $channel

# With ECO_HOLD_CLOCK_WIRES set, every clock net that kept its wires is marked special while the
# detailed router runs, so that it routes the changed nets round those wires instead of moving them.
# Off when unset: in eco12_trial14 (runs/eco12-trial.rst) the router ended with no violation and then
# stopped on signal 11 while writing pin access points back to the database.
proc hold_clock_wires {hold} {
    if {![info exists ::env(ECO_HOLD_CLOCK_WIRES)]} {
        return
    }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        if {$hold} {
            # the router takes a special net's guides for wires to be made, and stops on them
            $net clearGuides
            $net setSpecial
        } else {
            $net clearSpecial
        }
        incr count
    }
    utl::info FLW 180 "[expr {$hold ? {} : {end of hold: }}]$count clock nets held with their wires"
}

proc eco_route {} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
    hold_clock_wires 1
    detailed_route {*}$route_args
    for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
        repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
        eco_place
        detailed_route {*}$route_args
    }
    hold_clock_wires 0
}

proc eco_write {stem fill_list} {
    set channel [open $::env(RESULTS_DIR)/$fill_list w]
    foreach fill $::removed_fill {
        puts $channel $fill
    }
    close $channel
    orfs_write_db $::env(RESULTS_DIR)/$stem.odb
    orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc
}

if {$phase eq "route"} {
    eco_route
    eco_write 6_0_routed eco_removed_fill_route.txt
    exit
}

if {$phase eq "repair"} {

# post-route repair of the new cells
# Sign-off's parasitics of the routed ECO replace the placement's estimate, which read the new
# cones up to 0.7 ns better than sign-off did (runs/eco12-trial.rst). The start cells and nets are
# held as in the place phase, so that the repairs size and buffer only the ECO's own cells and nets.
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set before [$net getName] [lsort $pins]
}
set ecoplaces [dict create]
foreach inst [$block getInsts] {
    dict set ecoplaces [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set held_nets 0
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
utl::info FLW 170 "[dict size $start_cells] start cells and $held_nets start nets held"

global_route -start_incremental

# taps on short paths
# A tap buffer keeps the new loads off a start net, at the cost of one stage on the new path. Where
# that path misses ECO_UNTAP_SLACK and every old load of the start net has ECO_UNTAP_KEEP of
# slack, the tap's loads join the start net again, within the kit's fan-out limit of eight.
proc eco_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set untapped 0
if {[info exists ::env(ECO_UNTAP_SLACK)] && $::env(ECO_UNTAP_SLACK) ne ""} {
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match eco12_tap_* [$inst getName]]} continue
        set feed [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        if {$feed eq "NULL" || $out eq "NULL" || ![dict exists $start_nets [$feed getName]]} continue
        set slack [get_property [get_pins [$inst getName]/X] slack_max]
        if {$slack >= $::env(ECO_UNTAP_SLACK)} continue
        if {[eco_loads $feed] - 1 + [eco_loads $out] > 8} continue
        set keep 1
        foreach iterm [$feed getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] == 1 && [get_property $pin slack_max] < $::env(ECO_UNTAP_KEEP)} {
                set keep 0
                break
            }
        }
        if {$keep} {
            lappend candidates [list $slack [$inst getName]]
        }
    }
    # the worst first, one tap per start net
    foreach entry [lsort -real -index 0 $candidates] {
        set inst [$block findInst [lindex $entry 1]]
        set feed [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        if {[eco_loads $feed] - 1 + [eco_loads $out] > 8} continue
        $feed setDoNotTouch 0
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $feed
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        $feed setDoNotTouch 1
        incr untapped
        utl::info FLW 171 [format "tap %s on %s taken out (%.3f ns)" [lindex $entry 1] [$feed getName] [lindex $entry 0]]
    }
}
utl::info FLW 172 "$untapped taps taken out"

set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
repair_design -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN) -cap_margin 5
# weak new drivers of long nets
# The resizer's own buffering fails on the routed ECO (RSZ-0074 and RSZ-0075, it finds no global
# route to the pins of a net that the last round routed), so the setup repair only sizes. On the
# worst path of each endpoint within the margin, the slowest stage that a new cell other than a
# buffer drives into more than 60 fF gets a buffer beside the driver, as in release 1.1's
# post-route repair, and sizing follows.
set scene [sta::find_scene slow]
proc eco_weak_drivers {pass} {
    set worst_paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $::env(ECO_REPAIR_SETUP_MARGIN)] {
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
                set cell [get_cells -of_objects $pin]
                set ref [get_property $cell ref_name]
                set net [get_nets -quiet -of_objects $pin]
                if {![dict exists $::start_cells [get_full_name $cell]] && ![regexp {^sg13g2_(buf|inv)_} $ref] &&
                    [llength $net] == 1 && ![dict exists $::start_nets [get_full_name $net]] &&
                    [$net capacitance $::scene max] > 0.06e-12 && $arrival - $previous > $slowest_delay} {
                    set slowest_delay [expr {$arrival - $previous}]
                    set slowest $name
                }
            }
            set previous $arrival
        }
        if {$slowest ne ""} {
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
            -buffer_name eco12_drive_${::round}_${pass}_$count -net_name eco12_drive_net_${::round}_${pass}_$count
        incr count
    }
    utl::info FLW 177 "pass $pass: $count weak new drivers of long nets given a buffer"
    return $count
}
for {set pass 0} {$pass < 3} {incr pass} {
    repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -sequence sizeup
    if {[eco_weak_drivers $pass] == 0} break
}
repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -sequence sizeup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# new buffers on long nets
# The repair sees the nets that it makes without parasitics, so each buffer or inverter that it
# added is sized by the span of the net that it drives, as in release 1.1's post-route repair.
set count 0
foreach inst [$block getInsts] {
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
utl::info FLW 173 "$count new buffers on long nets sized up"
report_worst_slack -max
report_worst_slack -min
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
eco_place
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {[dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        utl::warn FLW 174 "start cell $name moved or resized"
        incr changed
    }
}
if {$changed > 0} {
    utl::error FLW 175 "$changed start cells moved or resized"
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# wires of every net whose pins changed, and of every cell that is new, moved or resized here
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $ecoplaces $name] &&
        [dict get $ecoplaces $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 176 "[dict size $touched] nets changed by the repair, $rerouted of them with wires taken off"
global_route -end_incremental
eco_route
eco_write 6_0_repair_$round eco_removed_fill_repair_$round.txt
exit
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
