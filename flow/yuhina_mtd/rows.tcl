lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# rows in the column west of the strips
# The column is narrower than the strips' halo, so cut_rows leaves it empty, and the sample ports'
# buffers would sit in the channels far from their pins. Each row height gets a row from the core's
# west edge to 2 um short of the strips, fed by the core grid's first TopMetal1 strap.
source [file dirname [info script]]/geometry.tcl
set site_width [ord::microns_to_dbu 0.48]
set column_x0 [$core xMin]
set column_x1 [ord::microns_to_dbu [expr {$strip_x0 - 2.0}]]
set sites [expr {($column_x1 - $column_x0) / $site_width}]
set rows_at [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {![dict exists $rows_at $y] || $x < [lindex [dict get $rows_at $y] 0]} {
        dict set rows_at $y [list $x [$row getSite] [$row getOrient]]
    }
}
set added 0
dict for {y first} $rows_at {
    lassign $first x site orient
    if {$x < $column_x1} continue
    odb::dbRow_create $block column_row_$added $site $column_x0 $y $orient HORIZONTAL $sites $site_width
    incr added
}
utl::info FLW 140 "column west of the strips: $added rows of $sites sites"
