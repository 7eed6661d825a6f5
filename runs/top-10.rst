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

Sign-off (``signoff run signoff/yuhina_mtd.toml -j 8 --record``, ``build/checks/signoff_top``, 1 h 23 min,
one full run with every check; DRC took 76 minutes)::

   SIGNOFF FAIL yuhina_mtd (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail mtd_beam: build/checks/signoff_beam/report.json says FAIL
   N/A   record       18 figures were written to runs/signoff.csv, not compared

``levels`` fails only because the partition's own run of ``beam-13.rst`` ends FAIL (``electrical`` on one
pulse store input and an ERROR of ``rtl``). Every check of the top itself passes, the decks included.
A first start of this run was stopped after 15 minutes: ``signoff/yuhina_mtd_supply.toml`` still held
the feed points of the trial die, which a run of ``ir`` on the BIST configuration had shown
(``power.sources ... lies on no wire of VDD``). ``make supply-sources`` wrote them again from this
database, and the top's BIST configuration took the partition's new BIST power (45.8 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - top-09 (trial outline)
     - top-10
   * - die
     - 5223.84 x 2611.98 um
     - 4765.12 x 2370.06 um
   * - setup slack (slow corner, ``func`` and ``bist``)
     - -0.169 ns
     - +0.092 ns
   * - hold slack
     - +0.050 ns (fast)
     - +0.044 ns (fast), +0.118 ns (slow)
   * - clock latency and skew (``clk``, slow)
     -
     - 3.512 ns mean, 0.337 ns skew, 0.114 ns at the port registers
   * - antenna
     - 2 nets over the limit
     - clean
   * - cells, cell area
     - 26,470, 436,180 um2
     - 23,937, 404,836 um2
   * - wire length, vias
     -
     - 2,054,481 um, 183,799
   * - power and IR drop, ``func``
     - 143.69 mW, 0.356%
     - 139.33 mW (14.44 mW clock), 0.296% (3.56 mV), against 1%
   * - power and IR drop, ``bist`` (``build/checks/ir_bist_top``)
     - 228.53 mW, 0.441%
     - 224.53 mW, 0.324% (3.89 mV)
   * - coverage, mutants
     - 99.09% and 98.05%, 86.7% and 85%
     - 99.09% and 98.05%, 86.7% and 85%
   * - DRC (without the kit's extra rules and density), LVS
     - clean, clean
     - clean, clean

The scan shift simulation passes on all 20 chains with the repaired partition under the four copies
(``tests/scan_shift``, 368 s), and the floorplan check of both repaired levels passes
(``make floorplan-final-check``), the outline, the west column's rows and the keep-outs included.
The keep-out rule now leaves out cells wholly west of a strip, since the column holds rows by design.

Flat timing across both levels is in ``runs/flat-03.rst``: setup +0.065 ns in every mode, and one
hold miss behind ``ring_in`` that the trimmed repair of the committed flow (flow variant ``eco2``)
closes. That repair, judged on its own extraction (``build/checks/top_eco2_probe``), gives setup
+0.092 ns, hold +0.052 ns, and passes electrical and antenna. It has no full sign-off run yet.
