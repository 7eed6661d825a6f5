run,level,rtl,stage reached,setup wns ns,setup tns ns,hold wns ns,overflow,drc,cell area um2,utilization pct,record
beam-00,mtd_beam,throwaway netlist,global placement (stopped),,,,,not run,,,beam-00-bringup.rst
beam-01,mtd_beam,07f33c3,detailed placement,0.873,0.000,-0.671,not run,not run,456699,53.1,beam-01.rst
beam-02,mtd_beam,f894007,detailed placement,0.552,0.000,-0.675,not run,not run,470947,53.8,beam-02.rst
beam-03,mtd_beam,0c8e95e,detailed placement,0.485,0.000,-0.673,not run,not run,471082,53.8,beam-03.rst
top-00,yuhina_mtd,256877d,global placement (stopped),,,,,not run,,,top-00-bringup.rst
top-01,yuhina_mtd,0c8e95e,detailed placement with setup repair,-0.921,-15.395,-0.242,,not run,401030,25.2,top-01.rst
beam-03-cts,mtd_beam,0c8e95e,clock tree with repair,0.737,0.000,0.018,not run,not run,,,beam-03-cts.rst
top-01-groute,yuhina_mtd,0c8e95e,global route (congestion),,,,1027 (Metal2 over the strips; 0 in the top region),not run,,,top-01-groute.rst
beam-05,mtd_beam,8915413,detailed placement,1.485,0.000,-0.673,not run,not run,376100,52.5,beam-05.rst
beam-05-cts,mtd_beam,8915413,clock tree with repair,1.441,0.000,0.019,not run,not run,414451,54.6,beam-05.rst
top-02,yuhina_mtd,43d42cf,global route (congestion) after clock tree with repair,0.001,0.000,-0.423,790 (Metal2 over the strips; 0 in the top region),not run,,24.2,top-02.rst
beam-06,mtd_beam,e98092c,detailed placement,1.465,0.000,-0.753,not run,not run,341494,50.7,beam-06.rst
beam-06-cts,mtd_beam,e98092c,clock tree with repair,1.165,0.000,0.038,not run,not run,376873,52.6,beam-06.rst
top-03,yuhina_mtd,e98092c,global route (congestion) after clock tree with repair,-1.258,-209.124,-0.131,632 (Metal2 over the strips; 0 in the top region),not run,367309,24.8,top-03.rst
beam-07,mtd_beam,c5680be,detailed placement,1.178,0.000,-0.720,not run,not run,342526,52.9,beam-07.rst
beam-07-cts,mtd_beam,c5680be,clock tree with repair,0.929,0.000,0.051,not run,not run,378277,54.9,beam-07.rst
top-04,yuhina_mtd,5bdc110,detailed placement with setup repair,0.006,0.000,-0.707,,not run,380325,16.9,top-04-groute.rst
top-04-groute,yuhina_mtd,5bdc110,global route after clock tree with repair,0.034,0.000,0.030,0 (all layers),not run,437085,,top-04-groute.rst
beam-08,mtd_beam,c5680be,detailed route and GDS,1.240,0.000,-0.557,0 (all layers),not run (stopped),,,beam-08.rst
beam-09,mtd_beam,c5680be,detailed route and GDS,1.300,0.000,-0.195,0 (all layers),not finished,,,beam-09.rst
beam-10,mtd_beam,c5680be,post-route repair on sign-off parasitics,0.938,0.000,0.005,0 (all layers),clean,377470,54.8,beam-10.rst
top-06,yuhina_mtd,5bdc110,global route (GRT-0232 after antenna repair); trial variant routed,,,,1 gcell (beam3_data[9]),not run,,,top-06.rst
top-07,yuhina_mtd,5bdc110,detailed route and GDS,-0.341,-1.127,-0.000,0 (all layers),see record,,,top-07.rst
flat-00,both,5bdc110,flat timing of top-07 with beam-10,-1.128,,-0.733,,,,,flat-00.rst
beam-11,mtd_beam,e50d5e8,post-route repair and sign-off (SIGNOFF PASS),0.938,0.000,0.041,0 (all layers),clean,377484,54.8,beam-11.rst
top-08,yuhina_mtd,e50d5e8,post-route repair,-0.007,-0.012,0.051,0 (all layers),see record,436505,17.9,top-08.rst
flat-01,both,e50d5e8,flat timing of top-08 with beam-11,-1.126,,-0.731,,,,,flat-01.rst
beam-12,mtd_beam,e50d5e8,clean rebuild; post-route repair and sign-off (SIGNOFF PASS),0.678,0.000,0.008,0 (all layers),clean,377090,54.8,beam-12.rst
top-09,yuhina_mtd,e50d5e8,clean rebuild; post-route repair,-0.169,-0.309,0.050,0 (all layers),see record,436180,,top-09.rst
flat-02,both,e50d5e8,flat timing of top-09 with beam-12,-1.040,,-0.663,,,,,flat-02.rst
beam-13,mtd_beam,e50d5e8,frozen outline; post-route repair and sign-off (SIGNOFF FAIL: electrical 1 pin; rtl ERROR of the random cycles),0.065,0.000,0.020,0 (all layers),clean,368594,54.3,beam-13.rst
beam-13-eco4,mtd_beam,e50d5e8,second post-route repair of beam-13 (probe: parasitics electrical slack corners antenna routing pass),0.071,,0.019,,not run,,,beam-13.rst
flat-03,both,e50d5e8,flat timing of top-10 with beam-13,0.065,,-0.021,,,,,flat-03.rst
flat-03-eco2,both,e50d5e8,flat timing of the trimmed top repair (eco2) with beam-13,0.065,,0.020,,,,,flat-03.rst
top-10,yuhina_mtd,e50d5e8,frozen outline with the clock balanced across the levels; post-route repair and sign-off (SIGNOFF FAIL: levels only),0.092,0.000,0.044,0 (all layers),clean,404836,,top-10.rst
top-10-eco2,yuhina_mtd,e50d5e8,trimmed post-route repair of top-10 (probe: parasitics slack electrical antenna pass),0.092,,0.052,,not run,,,top-10.rst
ci-00,both,bbdb1fc,make ci parts timed on four processors before and after (estimate about 2300 s side by side),,,,,,,,ci-00.rst
beam-14,mtd_beam,e50d5e8,rebuilt from an empty build; post-route repair buffers SRAM outputs at 90% of their load limit; sign-off (SIGNOFF PASS),0.047,0.000,0.016,0 (all layers),clean,368813,54.3,beam-14.rst
top-11,yuhina_mtd,e50d5e8,rebuilt from an empty build; post-route repair balances both clocks against the partitions on sign-off's parasitics; sign-off (SIGNOFF PASS),0.127,0.000,0.048,0 (all layers),clean,404912,,top-11.rst
flat-04,both,e50d5e8,flat timing of top-11 with beam-14,0.047,,0.015,,,,,flat-04.rst
release-1.0,both,e50d5e8,release build from an empty build folder (make signoff SIGNOFF_FLAGS=--release); SIGNOFF PASS at both levels with --release; flat timing passes,0.047,0.000,0.015,0 (all layers),clean,,,release-1.0.rst
power-00,both,1e89c4c,release 1.0 layouts rebuilt; power check alone in func and bist at both levels,,,,,,,,power-00.rst
beam-15,mtd_beam,e384b43,inferred clock gates on the tree builder's macro branch; power check alone (17.728 mW),,,,,not run,,,beam-15.rst
beam-16,mtd_beam,c0859e7,gates off the macro branch and hung on the tree; power check alone (15.946 mW),0.71,,0.051,,not run,,,beam-16.rst
beam-17,mtd_beam,4d14f22,RTL enables; sign-off stopped (SIGNOFF FAIL: clocks port skew 1.38 ns),0.023,,0.052,0 (all layers),clean,,,beam-17.rst
beam-18,mtd_beam,d0af02f,gates hung by arrival; sign-off stopped (SIGNOFF FAIL: one hold endpoint -0.055 ns and one clock pin 150.56 ps),0.058,,-0.055,0 (all layers),clean,,,beam-18.rst
beam-19,mtd_beam,78ad814,repair of beam-18 aimed 0.1 ns higher on hold; sign-off (SIGNOFF FAIL: electrical 2 BIST address pins over the slew limit),0.132,0.000,0.081,0 (all layers),clean,,,beam-19.rst
top-12,yuhina_mtd,d0af02f,gated top on the views of beam-18 and beam-19; sign-off (SIGNOFF FAIL: crossings entry without match; electrical fan-out 16 on 5 clock nets; macros view difference; levels),0.046,0.000,0.013,0 (all layers),see record,,,top-12.rst
flat-05,both,78ad814,flat timing of top-12 with beam-19,0.046,,0.019,,,,,flat-05.rst
beam-20,mtd_beam,1872eb8,repair of beam-18 with delay cells on long nets buffered; sign-off (SIGNOFF PASS),0.132,0.000,0.082,0 (all layers),clean,366590,,beam-20.rst
top-13,yuhina_mtd,1872eb8,tree with fan-out split and bank taps with room; on the views of beam-20; sign-off (SIGNOFF PASS),0.186,0.000,0.053,0 (all layers),clean,404083,,top-13.rst
flat-06,both,1872eb8,flat timing of top-13 with beam-20,0.132,,0.053,,,,,flat-06.rst
release-1.1,both,38b914a,release 1.1 from a clean clone by make -k -j3 signoff SIGNOFF_FLAGS=--release (SIGNOFF PASS at both levels; flat timing no violation),0.132,,0.053,0 (all layers),clean,,,release-1.1.rst
eco12-trial,yuhina_mtd,964ca3e,trial ECOs of release 1.2; eco12_trial12 meets every layout check of the ECO sign-off,0.068,0.000,0.053,0 (all layers),,410950,,eco12-trial.rst
eco12-01,yuhina_mtd,66914e3,recorded ECO of release 1.2 on release 1.1's top; sign-off of the ECO configuration (SIGNOFF PASS); flat timing no violation,0.068,0.000,0.053,0 (all layers),clean,410950,,eco12-01.rst
release-1.2,both,d5dda85,release 1.2 from a clean clone by make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=5 (SIGNOFF PASS of partition top and ECO; flat timing no violation; power-eco12 fails as listed),0.068,,0.053,0 (all layers),clean,410950,,release-1.2.rst
beam-21,mtd_beam,769f37d,partition of release 1.3 laid out afresh; SIGNOFF PASS (29 checks; every recorded figure as beam-20),0.132,0.000,0.082,0 (all layers),clean,366590,,beam-21.rst
top-14,yuhina_mtd,769f37d,top of release 1.3 laid out afresh; SIGNOFF PASS (30 checks),0.009,0.000,0.048,0 (all layers),clean,402590,,top-14.rst
flat-07,both,769f37d,flat timing of release 1.3; no violation in any mode,0.009,,0.012,,,,,flat-07.rst
top-15,yuhina_mtd,769f37d,top with a diode beside every memory input but the clocks; SIGNOFF PASS (30 checks); make antenna-gds passes (6 gates over 200; none over 220); partition re-signed with every recorded figure as beam-21; flat timing no violation,0.100,0.000,0.046,0 (all layers),clean,409198,,top-15.rst
beam-22,mtd_beam,a60859f,partition with pair writes into the pulse store and the chain-end rule of the scan stitch; SIGNOFF PASS (29 checks; mutants 27 of 30 and 17 of 20),0.211,0.000,0.097,0 (all layers),clean,368907,,beam-22.rst
top-16,yuhina_mtd,a60859f,top on the partition of beam-22; layout and timing checks pass (setup from the top's check run); make antenna-gds passes (no gate over 200); flat timing no violation; SIGNOFF PASS (30 checks),0.205,0.000,0.045,0 (all layers),clean,408815,,top-16.rst
