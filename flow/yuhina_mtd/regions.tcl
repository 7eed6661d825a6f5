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

# channels and bands beside the strips
# A top cell left in a channel or a band can only reach a cell in another channel straight across a
# partition, where no layer below TopMetal2 is free. Soft blockages keep the placer out of them,
# except where the weather stages sit, and leave room for the tree's and the repairs' buffers.
proc soft_blockage {block x0 y0 x1 y1} {
    if {$x1 <= $x0 || $y1 <= $y0} return
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}
set gaps [list \
    [list [expr {[lindex $strip_y 0] + $strip_height}] $core_y1] \
    [list [expr {[lindex $strip_y 1] + $strip_height}] [lindex $strip_y 0]] \
    [list [expr {[lindex $strip_y 3] + $strip_height}] [lindex $strip_y 2]] \
    [list $core_y0 [lindex $strip_y 3]]]
foreach gap $gaps {
    lassign $gap y0 y1
    soft_blockage $block $strip_x0 $y0 $strip_x1 $y1
}
lassign [dict get $boxes u_wx_stage1] - - stage1_x1 -
lassign [dict get $boxes u_wx_stage2] stage2_x0 - stage2_x1 -
soft_blockage $block $stage1_x1 $bus_y0 $stage2_x0 $bus_y1
soft_blockage $block $stage2_x1 $bus_y0 $strip_x1 $bus_y1
