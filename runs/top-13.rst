Top with the tree's fan-out held to eight
=========================================

The top was laid out again in the build folder of this pass with the flow of commit 1872eb8, which
splits every tree buffer over eight loads and lets a bank tap skip a trunk buffer that already drives
eight. Its synthesis, floorplan and placement had been made again on the views of the partition's
routed base (``runs/beam-18.rst``), rewritten by ``make eco-top`` from that database with sign-off's
parasitics; the tree, routing and post-route repair then ran by ``make cts-top route-top final-top
eco-top`` on the views of the partition of ``runs/beam-20.rst``. Eight threads throughout.

Tree step (``4_1_cts.log``)::

   [INFO FLW-0154] 4 clock buffers added where a tree buffer drove more than 8 loads
   [INFO FLW-0139] round 2, clk: 151 gates on the register tree, gated registers at 2.453 ns, others at 2.410 ns, worst tap 0.332 ns off (clock_gate_98.gate)
   [INFO FLW-0139] round 2, ring_clk: 9 gates on the register tree, gated registers at 2.617 ns, others at 2.258 ns, worst tap 0.566 ns off (clock_gate_80.gate)
   [INFO FLW-0133] clk: partitions' registers at 3.860 ns, top registers from 2.443 to 3.825 ns, 14 stages
   [INFO FLW-0135] u_bank0.u_macro: tapped at clkbuf_2_2_1_clk_regs after 1 tries, clock at 3.154 ns for 3.301
   [INFO FLW-0135] u_bank1.u_macro: tapped at clkbuf_2_2_1_clk_regs after 3 tries, clock at 3.244 ns for 3.301

Post-route repair (``6_0_eco.log``)::

   [INFO FLW-0146] clk: partitions' registers at 3.511 ns, top registers from 3.619 to 3.512 ns, 1 stages removed
   [INFO FLW-0148] ring_clk of u_beam0: registers 0.383 ns before the top's, 5 stages at its pin
   [INFO FLW-0149] 15 delay cells on nets over 150 um given a buffer
   [INFO FLW-0156] 0 weak drivers of long nets on paths within the setup margin given a buffer
   [INFO FLW-0140] 159 nets routed again

The layout before this one (same flow without the tap's room check and the post-route buffers for
weak drivers) was judged by ``signoff run signoff/yuhina_mtd.toml --only
parasitics,electrical,timing`` (``build/checks/probe_top13``): the two roots of sixteen were gone, but
three trunk buffers drove nine loads, each a bank's tap on top of eight, and one setup path missed by
0.006 ns, 1.54 ns of it a ``sg13g2_a22oi_1`` into 151 fF to ``u_bank1.addr_q[0]``. Both causes were
fixed in commit 1872eb8, and this layout was made with it.

Sign-off (``signoff run signoff/yuhina_mtd.toml -j 8 --record``, ``build/checks/signoff_top``,
43 minutes, after the partition's run of ``runs/beam-20.rst`` had ended)::

   PASS  electrical   28 of 28 items passed, 686 s
   PASS  slack        60 of 60 items passed, 691 s
   PASS  power        4 of 4 items passed, 1003 s
   PASS  lvs          11 of 11 items passed, 1270 s
   PASS  macros       11 of 11 items passed, 1467 s
   PASS  ir           2 of 2 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 2059 s
   PASS  mutants      2 of 2 items passed, 2558 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=56.292 period_ns=10 setup_slack_ns=0.18561 hold_slack_ns=0.052835 ...
   SIGNOFF PASS yuhina_mtd: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed: lock, size, design, structure, equiv, crossings, grid, placement, antenna,
parasitics, electrical, slack, corners, bench, routing, power, coverage, clocks, constrained,
exceptions, sdc, lvs, macros, ir, gatesim, rtl, drc, mutants, levels and goals. ``record`` wrote its
18 figures to ``runs/signoff.csv``. Coverage 99.09% of lines and 98.13% of branches; mutants 86.7% of
all and 80% of control (the bar is 85 and 70).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``top-11``)
     - top-13
   * - power with the four partitions, ``func`` (``power_mw``)
     - 139.25 mW
     - 56.29 mW
   * - of it the top's own logic (``scripts/power_table.py``)
     - 32.09 mW
     - 20.82 mW: clock tree buffers 10.26, clock gates 0.39, flops and latches 7.89, other logic 2.28,
       memories 0.005; the partitions count 35.47 mW
   * - setup, hold (sign-off)
     - +0.127 ns, +0.048 ns
     - +0.186 ns, +0.053 ns (fast corner)
   * - static drop, ``func``
     - 0.292%
     - 0.254% (3.04 mV, VSS)
   * - power and static drop, ``bist`` (``make ir-bist-top``; each partition counted with the 28.4 mW
       of ``runs/beam-20.rst``)
     - 224.56 mW, 0.320%
     - 144.07 mW, 0.295% (3.54 mV, VSS)
   * - cells as placed (``scripts/cell_kinds.tcl``)
     - 23,923
     - 21,409: logic 12,114, flops 3,338, fan-out buffers 1,937, clock tree 1,309, slew and load
       buffers 951, ties 467, port buffers 399, hold buffers 336, diodes 336, clock gates 160, scan 20,
       placement and timing buffers 19, post-route repair buffers 15, macros 8
   * - ``clk`` stages of the root chain (tree step, after repair)
     - 15 after repair
     - 14, 13

The scan shift simulation passed (``make scan-shift-top``: 20 chains, 166 s; ``make
scan-shift-beam``: 4 chains, 58 s), and so did the gate-level test of the mode changes
(``tests/gating/run`` on the synthesis netlists of both levels: 24 passed, 0 failed, 109 s), the macro
pin check of both final databases (``make macro-pins``: 0 failed) and the floorplan check (``make
floorplan-final-check``: FLOORPLAN CHECK PASSED).
