# cells of a database by the step that made them, from their names and masters
# Run as: CELL_DB=path.odb openroad -no_init -exit scripts/cell_kinds.tcl
read_db $::env(CELL_DB)
set kinds [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *fill* $master] || [string match *decap* $master]} continue
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macros
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set kind "clock gates"
    } elseif {[string match *antenna* $master]} {
        set kind diodes
    } elseif {[string match *tie* $master]} {
        set kind ties
    } elseif {[string match *dll* $master] || [string match scan_*_buffer_* $name]} {
        set kind scan
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|clock_balance|memory_|eco_balance_|eco_clock_buffer_)} $name]} {
        set kind "clock tree"
    } elseif {[regexp {^eco_(delay|drive|output)_buffer_} $name]} {
        set kind "post-route repair buffers"
    } elseif {[string match hold* $name]} {
        set kind "hold buffers"
    } elseif {[regexp {^(input|output)[0-9]} $name]} {
        set kind "port buffers"
    } elseif {[string match fanout* $name]} {
        set kind "fan-out buffers"
    } elseif {[regexp {^(wire|max_|load_slew)} $name]} {
        set kind "slew and load buffers"
    } elseif {[regexp {^(place|rebuffer|split|clone)} $name]} {
        set kind "placement and timing buffers"
    } elseif {[string match sg13g2_buf_* $master] && [string match _* $name]} {
        set kind "synthesis buffers"
    } elseif {[string match *sdf* $master] || [string match *dfrb* $master]} {
        set kind flops
    } else {
        set kind logic
    }
    dict incr kinds $kind
    incr total
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "CELLS %-30s %7d" $kind $count]
}
puts [format "CELLS %-30s %7d" total $total]
