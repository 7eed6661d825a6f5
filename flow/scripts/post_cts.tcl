# port budgets against the built tree
# The flow drops the SDC after clock tree synthesis, so it is read again by its own name. With
# the tree built, at_mean_arrival gives each port delay its reference register.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# memory clocks taken early
# The tree builder balances the memories' branch against the registers with a chain of delay
# buffers that leaves the macros' clock pins about 0.5 ns after the registers. A macro read and hold
# at its inputs both gain from the opposite, so the chain is cut back, one buffer at a time, until
# every macro's clock arrives MEMORY_CLOCK_LEAD before the registers' mean.
if {[info exists ::env(MEMORY_CLOCK_LEAD)]} {
    set_propagated_clock [all_clocks]
    set macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend macro_clocks [get_pins [$inst getName]/A_CLK]
        }
    }
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set wanted [expr {$sum / $count - $::env(MEMORY_CLOCK_LEAD)}]
    set removed 0
    while {1} {
        set latest 0.0
        set chain {}
        foreach pin $macro_clocks {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival > $latest} {
                set latest $arrival
                set net [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm A_CLK]
                set net [$net getNet]
            }
        }
        if {$latest <= $wanted} break

        # the delay buffer nearest to the latest macro on its branch
        set candidate ""
        for {set level 0} {$level < 40 && $candidate eq ""} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            if {[string match delaybuf_* [$driver getName]]} {
                set candidate [$driver getName]
            }
            set net [$input getNet]
        }
        if {$candidate eq ""} break
        remove_buffers [get_cells $candidate]
        incr removed
    }
    utl::info FLW 130 [format "memory clocks: %d delay buffers removed, latest macro clock %.3f ns, register mean %.3f ns" \
        $removed $latest [expr {$sum / $count}]]
}

repair_timing_helper

# Hold buffers in front of the memories left their data pins above the macros' 0.6 ns slew limit,
# so slew and load are repaired again before legalizing.
repair_design_helper

# The slew repair's wire buffers speed up some hold-repaired paths again (the BIST address into a
# pulse store by 0.15 ns), so hold is repaired once more on the final buffering.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
