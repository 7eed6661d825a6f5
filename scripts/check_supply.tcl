# every supply pin on a supply net, and each supply net one connected grid
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set failures 0

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr failures
        }
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "FAIL [$net getName]: $message"
        incr failures
    } else {
        puts "ok   [$net getName] grid connected"
    }
}

puts "check_supply: $failures failed"
if {$failures > 0} {
    exit 1
}
exit 0
