source [file dirname [info script]]/geometry.tcl
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# The location is the lower left corner of the turned outline, on the placement grid.
proc place_fixed {block name x y orientation} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 105 "no instance $name"
    }
    set site_x [expr {round($x / 0.48) * 0.48}]
    set site_y [expr {round($y / 0.42) * 0.42}]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $site_y]
    $inst setPlacementStatus FIRM
}

# partitions, u_beam0 to the north
for {set b 0} {$b < 4} {incr b} {
    place_fixed $block u_beam$b $strip_x0 [lindex $strip_y $b] R0
}

# hit banks, turned and facing in pairs
# Bank k holds burst k. Turned by 90 degrees, a bank's pin edge faces east (R90) or west (R270), so
# each pair puts its pins towards the coincidence engine between them. The north pair sits above the
# weather bus and the south pair below it.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [ord::dbu_to_microns [$bank_master getHeight]]
set bank_height [ord::dbu_to_microns [$bank_master getWidth]]
set receivers 160.0
set engine 320.0
set west_x [expr {$region_x0 + $receivers}]
set east_x [expr {$west_x + $bank_width + $engine}]
set north_y [expr {$bus_y1 + 2 * $halo_y + 60}]
set south_y [expr {$bus_y0 - 2 * $halo_y - 60 - $bank_height}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [$bank_master getName]} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    utl::error FLW 102 "expected four hit banks, found: $banks"
}
set slots [list \
    [list $west_x $north_y R90] \
    [list $east_x $north_y R270] \
    [list $west_x $south_y R90] \
    [list $east_x $south_y R270]]
foreach name $banks slot $slots {
    lassign $slot x y orientation
    place_fixed $block $name $x $y $orientation
}
