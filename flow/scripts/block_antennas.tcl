# diodes at the hardened blocks' edges
# The partition's abstract carries no antenna figures, so the router cannot see the gates behind
# its inputs or the gates that its outputs drive. A diode is placed beside each partition input
# pin and beside each top gate that a partition output drives.
# The flow's antenna check can also pass nets into a memory that break the kit's rule as it is
# measured on the GDS, with the macro's own metal and gates, and with a driver or diode counted only
# from the metal that joins it to the gate; a memory's own wire takes up to 41% of the limit. A
# diode is therefore placed beside each memory input too, against the pin's edge of the macro, and
# legalization takes it to the first free site outside the macro's row halo, so that the wire
# leaving the pin joins it first. A memory's clock pins are left out: each is driven by its own tap
# stage beside the pin (post_cts.tcl). The gates that a memory's outputs drive get no diode (an
# open item in signoff/pending, antenna_gds).
# All diodes are then legalized with the rest of the placement.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]
set count 0
set memory_diodes {}

proc place_diode {block diode net x y {prefix partition_diode}} {
    upvar count count
    set inst [odb::dbInst_create $block $diode "${prefix}_$count"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}

# a location against the macro edge that holds the pin, outside the outline; legalization then
# takes the diode to the first free site outside the macro's row halo
proc beside_pin {inst iterm} {
    upvar diode_width diode_width diode_height diode_height
    set box [$iterm getBBox]
    set outline [$inst getBBox]
    if {[$box xMin] <= [$outline xMin]} {
        return [list [expr {[$outline xMin] - $diode_width}] [$box yMin]]
    } elseif {[$box xMax] >= [$outline xMax]} {
        return [list [$outline xMax] [$box yMin]]
    } elseif {[$box yMin] <= [$outline yMin]} {
        return [list [$box xMin] [expr {[$outline yMin] - $diode_height}]]
    } elseif {[$box yMax] >= [$outline yMax]} {
        return [list [$box xMin] [$outline yMax]]
    }
    utl::error FLW 121 "pin [$inst getName]/[[$iterm getMTerm] getName] is not on the macro's edge"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set memory [string match RM_IHPSG13_* [$master getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$memory} {
            if {![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
            lassign [beside_pin $inst $iterm] x y
            lappend memory_diodes [list "memory_diode_$count" $iterm]
            place_diode $block $diode $net $x $y memory_diode
        } elseif {[$iterm isInputSignal]} {
            # The west-edge sample pins face the die's edge across a 20 um gap, where a diode
            # only crowds the short stub from the top's pin.
            set box [$iterm getBBox]
            if {[$box xMin] <= [[$inst getBBox] xMin]} continue
            place_diode $block $diode $net [expr {[$box xMax] + 2000}] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    set location [[$load getInst] getLocation]
                    place_diode $block $diode $net [lindex $location 0] [lindex $location 1]
                }
            }
        }
    }
}
utl::info FLW 120 "$count diodes at hardened blocks' pins, [llength $memory_diodes] of them at memory inputs"

detailed_placement
check_placement -verbose
global_connect

# how far legalization took the memory inputs' diodes from their pins
set farthest 0
set total 0
foreach entry $memory_diodes {
    lassign $entry name iterm
    lassign [[$block findInst $name] getLocation] x y
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
}
if {[llength $memory_diodes] > 0} {
    utl::info FLW 122 [format "memory input diodes: %.1f um from their pins on average, %.1f um at most" \
        [ord::dbu_to_microns [expr {$total / [llength $memory_diodes]}]] [ord::dbu_to_microns $farthest]]
}
