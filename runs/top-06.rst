Top routed, trial and first attempt
===================================

The top RTL of commit 5bdc110 was placed with the partition views of the routed partition and taken
through its tree, global and detailed route to GDS twice. Both runs used ``PRE_GLOBAL_ROUTE_TCL`` with
a diode beside each partition input pin and each top gate that a partition output drives, and six
threads (four for the trial).

Trial (flow variant ``trial1``)
-------------------------------

Placed before the lockup latches were keyed correctly and with the weather stages still on the
chains, against the views of ``beam-08.rst``. Tree +0.03 ns setup and +0.05 ns hold (flow), 395
diodes, global route with no overflow (285 antenna violations, 267 jumpers), detailed route to 0
violations in about 70 minutes, GDS. ``signoff run --only`` over the logic, layout and timing checks
(``build/checks/trial_top``)::

   PASS  lock design size equiv structure placement antenna grid parasitics corners routing
         constrained clocks exceptions sdc
   FAIL  crossings    71 crossings with no entry (the resets, the top's ring bridge, chains
                      that end on ring clock flops)
   FAIL  electrical   slew 2.93 ns at u_bank3.addr_q[5]/D (at most 2.507); load 94.65 fF at
                      u_bank3.u_macro/A_DOUT[16] (at most 64), 43 pins
   FAIL  slack        setup -0.660 ns, u_registers.engine_start to u_bank3.addr_q[5], 17 endpoints;
                      hold -0.031 ns at u_beam2/smp_data[1], 3 endpoints
   FAIL  macros       lef/mtd_beam: obstructions differ from the LEF the layout was made with

The crossings are now listed. The partition's abstract blocks each layer with one rectangle that
bounds the layer's shapes, so a routed partition whose lowest wire moves by 0.4 um changes its LEF;
the views of ``beam-09.rst`` and ``beam-10.rst`` give the same LEF, byte for byte, and the top of
``top-07.rst`` was placed with it. The slew and load misses came before the flow's 20% margins.

Flat timing of the trial top with the partition of ``beam-10.rst`` (``scripts/flat_timing.tcl``,
``func``, slow corner) showed the partition registers' ``clk`` arrival at 3.86 to 3.92 ns mean
against 2.35 ns for the top's own, a spread of 2.99 ns over the hierarchy.

First attempt on the base variant
---------------------------------

Placed with the corrected lockup latches (4 x 640 flops, 3 latches), its global route ended in
``GRT-0232`` (routing congestion too high) after antenna repair: 293 violations, 282 jumpers, then
135 diodes, and one vertical gcell without capacity at (28.8, 583.2) on net ``beam3_data[9]``, in
the 20 um gap between the die's west edge and ``u_beam3``. The project's diodes for the west-edge
sample pins sat in that gap. They are left out now, since those pins are joined to the top's pins by
a 20 um stub. The weather stages were also found on the top's chains (216 flops) by the scan shift
check, and are now kept off them. Both changes went into ``top-07.rst``.
