# tie cells shared by neighbouring loads
# The floorplan gives every tied pin a tie cell of its own, over 2,100 a level, nearly all of them
# holding the reset pin of a scan flop that has no reset in the rtl. After global placement the
# loads in each 40 um square share one tie cell for every eight pins, the kit's fanout limit.
set block [ord::get_db_block]
set square [ord::microns_to_dbu 40]
set group_size 8

foreach {tie_master tie_port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        set net [[$inst findITerm $tie_port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        dict lappend bins "[expr {$x / $square}] [expr {$y / $square}]" [list $x $inst [lindex $loads 0]]
    }

    set before 0
    set after 0
    dict for {bin entries} $bins {
        set entries [lsort -integer -index 0 $entries]
        incr before [llength $entries]
        for {set first 0} {$first < [llength $entries]} {incr first $group_size} {
            set group [lrange $entries $first [expr {$first + $group_size - 1}]]
            set kept [lindex $group 0 1]
            set kept_net [[$kept findITerm $tie_port] getNet]
            foreach entry [lrange $group 1 end] {
                lassign $entry x inst load
                set old_net [$load getNet]
                $load disconnect
                $load connect $kept_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old_net
            }
            incr after
        }
    }
    utl::info FLW 150 "$tie_master: $before single-load ties merged into $after"
}
