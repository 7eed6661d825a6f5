name,figure,value
mtd_beam,bench_bist_cycles,14718
mtd_beam,bench_bist_end_ns,153210
mtd_beam,bench_bist_start_ns,5650
mtd_beam,bench_bound_pulse7_overruns,0
mtd_beam,bench_dwell_cycles,36798
mtd_beam,cell_area_um2,368907
mtd_beam,core_area_um2,1.83446e+06
mtd_beam,die_area_um2,1.92892e+06
mtd_beam,excepted_endpoints,616
mtd_beam,exceptions,18
mtd_beam,hold_slack_ns,0.096787
mtd_beam,max_delays_ns,10
mtd_beam,period_ns,10
mtd_beam,power_mw,8.93754
mtd_beam,setup_slack_ns,0.210941
mtd_beam,synth_cells,16437
mtd_beam,timed_endpoints,21486
mtd_beam,wire_length_um,1.20519e+06
yuhina_mtd,bench_bist_cycles,14718
yuhina_mtd,bench_bist_end_ns,153210
yuhina_mtd,bench_bist_start_ns,5650
yuhina_mtd,bench_bound_pulse7_overruns,0
yuhina_mtd,bench_cap_dwell_cycles,69139
yuhina_mtd,bench_cap_pass_cycles,36421
yuhina_mtd,bench_dwell_cycles,36798
yuhina_mtd,cell_area_um2,408815
yuhina_mtd,core_area_um2,1.11378e+07
yuhina_mtd,die_area_um2,1.12936e+07
yuhina_mtd,die_aspect,2.01055
yuhina_mtd,excepted_endpoints,3958
yuhina_mtd,exceptions,30
yuhina_mtd,hold_slack_ns,0.045306
yuhina_mtd,max_delays_ns,10
yuhina_mtd,period_ns,10
yuhina_mtd,power_mw,56.2433
yuhina_mtd,setup_slack_ns,0.205092
yuhina_mtd,synth_cells,17218
yuhina_mtd,timed_endpoints,25890
yuhina_mtd,wire_length_um,2.03175e+06
yuhina_mtd_eco,bench_bist_cycles,14718
yuhina_mtd_eco,bench_bist_end_ns,153210
yuhina_mtd_eco,bench_bist_start_ns,5650
yuhina_mtd_eco,bench_dwell_cycles,37298
yuhina_mtd_eco,cell_area_um2,410951
yuhina_mtd_eco,core_area_um2,1.11378e+07
yuhina_mtd_eco,die_area_um2,1.12936e+07
yuhina_mtd_eco,die_aspect,2.01055
yuhina_mtd_eco,excepted_endpoints,3950
yuhina_mtd_eco,exceptions,30
yuhina_mtd_eco,hold_slack_ns,0.052534
yuhina_mtd_eco,max_delays_ns,10
yuhina_mtd_eco,period_ns,10
yuhina_mtd_eco,power_mw,56.3669
yuhina_mtd_eco,setup_slack_ns,0.067586
yuhina_mtd_eco,synth_cells,16954
yuhina_mtd_eco,timed_endpoints,25767
yuhina_mtd_eco,wire_length_um,2.07467e+06
