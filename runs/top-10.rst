Top on the frozen outline with the clock balanced across the levels
===================================================================

The top was laid out again on the outline fixed at RTL freeze, 4765.12 um by 2370.06 um, with the RTL
of commit e50d5e8, the flow of commit 1de9e9b and the views of the routed partition of
``beam-13.rst`` (``build/views/base``), eight threads. Its repair after routing (``make eco-top``,
eight threads) read the views of the repaired partition, and its GDS merges that partition. Four
changes came with it: the clock plan across the levels (implementation plan, Clock trees, and the
clocking review C1 to C5), rows and a supply strap in the column west of the strips, shared tie
cells, and repairs before routing that aim 0.2 ns above zero.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figure
   * - synthesis and floorplan
     - 1 min 18 s
     - 594 rows of 37 sites in the west column
   * - placement with setup repair
     - 5 min 37 s
     - 2,136 single-load tie cells merged into 493; chains 4 x 586, 12 lockup latches; every sample port's buffer in the column
   * - tree with the balance and repair
     - 4 min 38 s
     - 16 stages at the root of the ``clk`` register tree (top registers from 2.327 to 3.906 ns against the partitions' 3.906 ns), 4 on ``ring_clk`` (2.525 to 2.723 against 2.708), banks tapped at ``clkbuf_3_*`` trunk buffers at 3.365 to 3.396 ns for a lead of 0.52 to 0.55 ns; setup +0.08 ns, hold +0.05 ns (flow)
   * - global route with repair
     - 4 min 30 s
     - no overflow at Metal2 0.45; antenna violations 123, 6, 2, then 0; setup +0.25 ns, no hold violation (flow)
   * - detailed route
     - 38 min 7 s
     - 0 violations, 0 antenna violations
   * - final report and GDS
     - 4 min 2 s
     -

Repair after routing, on sign-off's parasitics of the routed top (setup -0.41 ns at ``u_bank2.addr_q[7]``,
hold 0.00 ns, slew over the limit on ``u_bank3.addr_q[6]``, 2.58 ns against 2.51, before it): one
buffer for slew, 16 hold buffers, 9 cells sized up and 4 pin swaps on the hit bank address paths
(estimated at +0.152 ns), 4 guides moved below TopMetal1 and 66 nets routed again, one antenna
violation repaired. The repair took 20 minutes with its parasitics run, the final report and the GDS.

**Hit bank address paths.** The slew miss before the repair shows the cause of the top's setup miss
in ``top-09.rst``: the bank address multiplexers (``sg13g2_a22oi_1``, which has no larger size) sit
between the two bank pairs beside the coincidence engine, about 700 um from the address registers of
the banks (``_18322_`` at (4091, 1100) um, ``u_bank3.addr_q[6]`` at (4228, 382) um). With the
repairs before routing aiming 0.2 ns above zero and the smaller top region, the repair after routing
now closes them with margin at sign-off.

**Antennas.** Both nets of ``top-09.rst`` are gone with their causes: the sample ports' buffers sit in
the column beside their pins, and each bank's clock comes from a stage at the trunk tap, so no long
Metal2 run ends at a bank's ``A_CLK``.

SIGNOFF_SECTION
