# diodes at the partitions' edges
# The partition's abstract carries no antenna figures, so the router cannot see the gates behind
# its inputs or the gates that its outputs drive. A diode is placed beside each partition input
# pin and beside each top gate that a partition output drives, then legalized with the rest.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc place_diode {block diode net x y} {
    upvar count count
    set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mtd_beam"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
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
utl::info FLW 120 "$count diodes at partition pins"

detailed_placement
check_placement -verbose
global_connect
