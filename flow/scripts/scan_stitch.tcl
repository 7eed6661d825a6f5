# chains stitched by placement onto the ports that the rtl declares
# The stitcher numbers its chains from 0 and makes ports of its own, so the chains are built on
# scratch ports first and then moved onto scan_in and scan_out from SCAN_FIRST_CHAIN on.
set block [ord::get_db_block]
set first [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# tie cells that hold the scan outputs low in the rtl
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_out\[[expr {$first + $chain}]\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            utl::info FLW 11 "scan_out\[[expr {$first + $chain}]\]: removing [$tie getName]"
            odb::dbInst_destroy $tie
        }
    }
}

# chain length
# The stitcher makes as few chains as the length allows, so the length is set to fill every chain.
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set length [expr {($flops + $::env(SCAN_CHAINS) - 1) / $::env(SCAN_CHAINS)}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::warn FLW 13 "$flops scan flops make chains of $length, over the limit of $::env(SCAN_MAX_LENGTH)"
}

set_dft_config -max_length $length -max_chains $::env(SCAN_CHAINS) \
    -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {dft_scan_in_{}} \
    -scan_out_name_pattern {dft_scan_out_{}}
report_dft_config
report_dft_plan -verbose
execute_dft_plan

# move each chain onto its own port
foreach direction {in out} {
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set scratch [$block findBTerm "dft_scan_${direction}_$chain"]
        if {$scratch eq "NULL"} {
            utl::error FLW 12 "the stitcher made no chain $chain"
        }
        set port [$block findBTerm "scan_${direction}\[[expr {$first + $chain}]\]"]
        set scratch_net [$scratch getNet]
        set port_net [$port getNet]
        foreach iterm [$scratch_net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        odb::dbBTerm_destroy $scratch
        odb::dbNet_destroy $scratch_net
    }
}
