source [file dirname [info script]]/geometry.tcl
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# weather bus stages
# Stage 1 sits at the west end of the bus channel and stage 2 at its mid-length, so each of the
# three cycles covers about a third of the die, and stage 3 waits near the east edge.
set channel_y0 [expr {$bus_y0 + $halo_y}]
set channel_y1 [expr {$bus_y1 - $halo_y}]
set strip_middle [expr {($strip_x0 + $strip_x1) / 2}]
set boxes [dict create \
    u_wx_stage1 [list $core_x0 $channel_y0 [expr {$strip_x0 + 200}] $channel_y1] \
    u_wx_stage2 [list [expr {$strip_middle - 100}] $channel_y0 [expr {$strip_middle + 100}] $channel_y1] \
    u_wx_stage3 [list [expr {$core_x1 - 200}] [expr {$bus_y0 - 40}] [expr {$core_x1 - 20}] [expr {$bus_y1 + 40}]]]

dict for {stage box} $boxes {
    set region [odb::dbRegion_create $block $stage]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $stage.* [$inst getName]]} {
            $region addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 103 "no cells found for $stage"
    }
    utl::info FLW 104 "$stage: $count cells in [join $box { }]"
}
