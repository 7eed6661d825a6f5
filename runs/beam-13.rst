Partition on the frozen outline
===============================

The partition was laid out again on the outline fixed at RTL freeze, 3724.80 um by 517.86 um (131 rows
of 3704.64 um), with the RTL of commit e50d5e8 and the flow of commit 58d2af2. Two changes came with it:
the tie cells are shared, eight loads within a 40 um square to one cell (``flow/scripts/tie_merge.tcl``),
and the post-clock-tree step holds each memory's clock lead both ways, adding stages in front of a
macro that comes early. ``make final-beam`` ran on eight threads (31 minutes to GDS), the views on one
corner a session, then ``make eco-beam`` on six.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figure
   * - floorplan
     - 0 min 22 s
     - 52.0% utilization
   * - placement
     - 5 min 15 s
     - 2,220 single-load tie cells merged into 483; chains 612, 612, 612, 610
   * - tree with repair
     - 2 min 15 s
     - four delay buffers removed and three stages added on the memory branch, macro clocks 2.599 to 2.895 ns against a register mean of 3.117 ns; setup +0.28 ns, hold +0.05 ns (flow)
   * - global route with repair
     - 3 min 48 s
     - no overflow
   * - detailed route
     - 15 min 27 s
     - 0 violations
   * - post-route repair on sign-off's parasitics
     - about 15 min
     - before it setup -0.10 ns and hold -0.13 ns; 36 hold buffers, 4 setup endpoints, 4 drivers sized up, 184 nets routed again

The latest memory clock, 2.895 ns, still comes 0.22 ns before the register mean, since no delay
buffer was left on its branch to remove; the lead of the others is held at 0.5 ns. The tree step ran
with a version of ``flow/scripts/post_cts.tcl`` that placed a memory's added stages at the macro's
origin. From commit 1de9e9b the step places them at the clock pin, so a rebuild from the committed
flow differs in those three stages and what follows from them.

Sign-off (``signoff run signoff/mtd_beam.toml -j 6 --record``, ``build/checks/signoff_beam``, 2 h 6 min
beside the top's layout)::

   SIGNOFF FAIL mtd_beam (not signed off): 27 passed; failed: rtl, electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   22 of 28 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_store_b.u_macro/A_DIN[0] 1.052 ns (at most 0.5952)
   ERROR rtl          0 of 1 items passed
           error run: nothing behind [[retimed]] changed in the random cycles (u_window.u_macro/A_DIN[7], u_window.u_macro/A_DIN[15], u_window.u_macro/A_DIN[23] and 56 more); check the design's clocks and each reset's level

**Electrical.** ``u_store_b.u_macro/A_DIN[0]`` is driven by ``wire8241``, a ``sg13g2_buf_1`` that the
post-route repair's ``repair_design`` put on the net, about 500 um from the pin. The repair sees the
nets that it makes through wire load models, so it took the new buffer as strong enough, and the
routed net gives 1.052 ns of slew against 0.595. The repair now sizes every buffer or inverter that
it added by the span of the net that it drives (``sg13g2_*_4`` over 150 um, ``sg13g2_*_8`` over
400 um). A second repair with that rule, as the flow variant ``eco3``, is judged in the note at the end.

**rtl.** The same check alone on the same netlist and RTL (``signoff run signoff/mtd_beam.toml
--only rtl``, ``build/checks/beam_rtl_retry``) passed, with 8 of 10,759 compare points resting on
random cycles. The check's random cycles decide the points behind ``[[retimed]]`` differently from
run to run, so the item stands in ``signoff/pending`` with a reason that starts with 'tool:', and the
gate-level bench runs (``gatesim``, 24 of 24 on this netlist) stand in for those points.

.. list-table::
   :header-rows: 1

   * - figure
     - beam-12 (trial outline)
     - beam-13
   * - die
     - 3321.60 x 578.34 um
     - 3724.80 x 517.86 um
   * - setup slack, ``func`` and ``bist`` (slow corner)
     - +0.678 ns
     - +0.065 ns
   * - setup slack, ``shift`` (slow corner)
     - +4.070 ns
     - +3.571 ns
   * - hold slack, every mode
     - +0.008 ns (fast)
     - +0.020 ns (fast), +0.048 ns (slow)
   * - clock latency and skew (``clk``, slow)
     - 2.442 ns mean, 0.445 ns skew
     - 2.501 ns mean, 0.504 ns skew, 0.413 ns at the port registers
   * - cells, cell area, utilization
     - 22,990, 377,090 um2, 54.8%
     - 21,457, 368,594 um2, 54.3%
   * - wire length, vias
     - 1,157,335 um, 151,954
     - 1,327,651 um, 155,379
   * - power, ``func`` workload
     - 26.42 mW
     - 26.82 mW (13.87 mW clock)
   * - IR drop, ``func``
     - 0.092%
     - 0.131% (1.57 mV), against 2%
   * - coverage, mutants
     - 98.55% and 97.68%, 90% and 80%
     - 98.55% and 97.68%, 90% and 80%

The setup slack fell from +0.678 to +0.065 ns, on the Doppler multiplier's low half
(``u_doppler.g_lane[0].u_multiplier.u_common.low_part[18]``), where an ``sg13g2_nor2b_1`` drives
171 fF to its register in 1.73 ns. The longer strip spreads the multiplier's cells; this path is also
the worst one in flat timing (``runs/flat-03.rst``), where it misses.

The scan shift simulation passes on all four chains (``tests/scan_shift``, 168 s), and the floorplan
check passes, the new outline check included.

Second repair (flow variant ``eco4``, ``make eco-beam ECO_VARIANT=eco4``, 17 minutes): the repair of
the committed flow, which keeps 15% of slew in hand at the partition (``ECO_SLEW_MARGIN``) and sizes
its own new buffers by the span of their nets, sized 11 new buffers and 2 other drivers up and routed
260 nets again. A first try with the span rule alone (``eco3``) left ``u_store_a.u_macro/A_DIN[49]``
at 0.5983 ns against 0.5952. Judged by the parasitics extracted after it (``signoff run
signoff/mtd_beam.toml -D variant=eco4 --only parasitics,electrical,slack,corners,antenna,routing``,
``build/checks/beam_eco4_probe``): electrical 28 of 28, setup +0.071 ns, hold +0.019 ns, antenna and
routing clean. This repair has no full sign-off run yet, and the top of ``top-10.rst`` is laid out
and signed off against the first repair (``eco``).
