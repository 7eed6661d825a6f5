# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid under a TopMetal2 mesh that is pinned out over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The first strap falls in the column west of the strips, whose rows it feeds.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions, joined from TopMetal2 onto their TopMetal1 pins
define_pdn_grid -name beams -macro -cells {mtd_beam} -voltage_domains CORE
add_pdn_connect -grid beams -layers {TopMetal1 TopMetal2}

# turned hit banks
# Turned by 90 degrees, the banks' Metal4 supply pins run west to east, so TopMetal1 straps cross
# them at a 20 um pitch, which also catches the short VDD pins along the pin edge.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_1P_512x64_.*} -orient {R90 R270 MXR90 MYR90} \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer TopMetal1 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}
