read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# cells without signal pins
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[lsearch -exact $physical $name] >= 0} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical $name
    }
}
puts "leaving out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
