Top of release 1.3
==================

Release 1.3's top RTL holds release 1.2's coincidence register and the two mends of commit 769f37d
(the pass yields the banks to the hit bank writer, and the capped pass and the resolver run at full
rate). It was laid out afresh in the build folder of ``runs/beam-21.rst`` with ``make eco-top``:
synthesis, floorplan, placement, tree and routing on the views of the partition's routed base, then
the post-route repair on sign-off's parasitics with the repaired partition's views, eight threads
throughout, 50 minutes from synthesis to the repaired database.

Global route (``5_global_route.rpt``): worst setup slack +0.22 ns on the flow's estimate, no negative
slack. Tree step (``4_1_cts.log``)::

   [INFO FLW-0154] 2 clock buffers added where a tree buffer drove more than 8 loads
   [INFO FLW-0139] round 2, clk: 146 gates on the register tree, gated registers at 2.470 ns, others at 2.410 ns, worst tap 0.350 ns off (clock_gate_72.gate)
   [INFO FLW-0133] clk: partitions' registers at 3.864 ns, top registers from 2.456 to 3.838 ns, 14 stages
   [INFO FLW-0133] ring_clk: partitions' registers at 2.464 ns, top registers from 2.411 to 2.411 ns, 0 stages

Post-route repair (``6_0_eco.log``)::

   [INFO FLW-0146] clk: partitions' registers at 3.516 ns, top registers from 3.616 to 3.512 ns, 1 stages removed
   [INFO FLW-0148] ring_clk of u_beam1: registers 0.373 ns before the top's, 4 stages at its pin
   [INFO FLW-0142] 1 macro outputs given a buffer beside the pin
   [INFO FLW-0149] 14 delay cells on nets over 150 um given a buffer
   [INFO FLW-0156] 0 weak drivers of long nets on paths within the setup margin given a buffer

Sign-off (``signoff run signoff/yuhina_mtd.toml -j 8 --record``, ``build/checks/signoff_top``,
70 minutes, after the partition's run of ``runs/beam-21.rst`` had ended)::

   PASS  bench        16 of 16 items passed, 428 s
   PASS  coverage     3 of 3 items passed, 968 s
   PASS  lvs          11 of 11 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 1964 s
   PASS  gatesim      24 of 24 items passed, 2269 s
   PASS  mutants      2 of 2 items passed, 4142 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... bench_cap_dwell_cycles=69639 bench_cap_pass_cycles=36421 synth_cells=17218 ... cell_area_um2=4.0259e+05 ... power_mw=55.911 period_ns=10 setup_slack_ns=0.00867 hold_slack_ns=0.048083 ...
   SIGNOFF PASS yuhina_mtd: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed: lock, design, size, structure, equiv, crossings, antenna, placement, bench, grid,
power, parasitics, electrical, slack, corners, rtl, coverage, ir, routing, clocks, constrained,
exceptions, sdc, macros, lvs, drc, gatesim, mutants, levels and goals. ``record`` wrote its 20
figures to ``runs/signoff.csv``. Coverage is 99.89% of lines and 99.35% of branches; mutants 86.7% of
all and 75% of control (26 of 30 and 15 of 20; the bars are 85 and 70). Static drop in ``func`` is
0.246% on VSS and 0.181% on VDD.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``top-13``)
     - release 1.3 (``top-14``)
   * - setup, hold at sign-off
     - +0.186 ns, +0.053 ns
     - +0.009 ns, +0.048 ns
   * - power, ``func`` (top with its partitions)
     - 56.29 mW
     - 55.91 mW
   * - cell area
     - 404,083 um2
     - 402,590 um2
   * - coverage, lines and branches
     - 99.09%, 98.13%
     - 99.89%, 99.35%
   * - mutants, all and control
     - 86.7%, 80%
     - 86.7%, 75%

The worst setup path, +0.0087 ns in ``func`` and ``bist`` at the slow corner, runs from
``u_registers.engine_start`` through the BIST-busy logic of the hit bank writer to
``u_bank2.addr_q[0]``, and 1.51 ns of it is one ``sg13g2_a22oi_1`` into 146 fF, the kind of stage
that the repair buffers when a path lies within its setup margin on the flow's own parasitics. Here
it did not (0 weak drivers given a buffer), and the margin that is left is thin. An ECO on the routed
database was not made in this pass, since it would need both sign-off runs again.

The project's checks of the final databases, made by name after both sign-off runs: static drop
under BIST (``make ir-bist-beam ir-bist-top``) 28.42 mW and 0.077% for the partition and 143.79 mW
and 0.289% for the top, each partition counted with its own run's power; the scan shift simulation
through all 4 and 20 chains (74 s and 171 s, 12,157 scan flops and 96 lockup latches at the top with
its partitions); ``macro_pins: 0 failed`` at both levels; FLOORPLAN CHECK PASSED; and ``make
handoff`` with sixteen files for each level.

The five control mutants that survive are listed with their causes in ``signoff/pending``
(top_mutant_survivors). One of them, the entries behind the head of receiver 0's FIFO loaded with
zeros, survives because of the mend: the pass no longer holds records back, so a receive FIFO holds
a second record of one beam only when a partition sends two records back to back, which no bench run
does.
