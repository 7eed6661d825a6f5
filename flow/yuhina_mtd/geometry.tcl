# top floorplan frame, shared by the pin and macro scripts
# Four partition strips are stacked north to south against the west edge of the core, with plain
# channels between them, and the top region fills the rest of the width.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

set beam_master [[ord::get_db] findMaster mtd_beam]
set strip_width [ord::dbu_to_microns [$beam_master getWidth]]
set strip_height [ord::dbu_to_microns [$beam_master getHeight]]

# a column of rows west of the strips for the sample port buffers
set strip_x0 [expr {$core_x0 + 20.16}]
set strip_x1 [expr {$strip_x0 + $strip_width}]
set edge_band 18.9
set channel [expr {($core_y1 - $core_y0 - 2 * $edge_band - 4 * $strip_height) / 3}]

# lower edge of each strip, u_beam0 to the north
set strip_y {}
for {set b 0} {$b < 4} {incr b} {
    lappend strip_y [expr {$core_y1 - $edge_band - ($b + 1) * $strip_height - $b * $channel}]
}

# the weather bus channel lies between u_beam1 and u_beam2
set bus_y1 [lindex $strip_y 1]
set bus_y0 [expr {$bus_y1 - $channel}]
set bus_middle [expr {($bus_y0 + $bus_y1) / 2}]

set region_x0 [expr {$strip_x1 + 20.16}]
