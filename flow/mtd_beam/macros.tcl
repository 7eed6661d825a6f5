set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# macros in data-flow order
# The two pulse stores share a master, so store A is told from store B by its instance name.
proc macros_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set order [concat \
    [macros_of $block *_1024x64_*] \
    [macros_of $block *_256x32_*] \
    [macros_of $block *_64x64_*]]
if {[llength $order] != 4} {
    utl::error FLW 101 "expected store A, store B, weights and CFAR window, found: $order"
}

# one row along the north edge, pins facing south
# A full halo is left between the macros and the core edge so that rows run along the edge, and
# two halos between neighbours leave routing channels.
set widths 0
foreach name $order {
    set master [[$block findInst $name] getMaster]
    set widths [expr {$widths + [ord::dbu_to_microns [$master getWidth]]}]
}
set free [expr {$core_x1 - $core_x0 - $widths - 2 * $halo_x * ([llength $order] - 1)}]
# Each corner is rounded outwards onto the placement grid, so no channel comes out under two halos.
set x [expr {$core_x0 + 0.4 * $free}]
foreach name $order {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    set macro_height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {ceil($x / 0.48) * 0.48}]
    set y [expr {floor(($core_y1 - $halo_y - $macro_height) / 0.42) * 0.42}]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width + 2 * $halo_x}]
}
