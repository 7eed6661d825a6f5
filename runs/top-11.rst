Top rebuilt from an empty build and signed off
==============================================

The top was laid out again from an empty build folder on the routed partition's views of
``beam-14.rst`` (``build/views/base``), eight threads, RTL of commit e50d5e8, on the frozen outline
(4765.12 x 2370.06 um). The flow up to the GDS is that of ``top-10.rst``; the repair after routing
changed, as below.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figure
   * - synthesis and floorplan
     - 0 min 35 s
     - 594 rows of 37 sites in the west column
   * - placement with setup repair
     - 2 min 22 s
     - 2,136 single-load tie cells merged into 493; chains 4 x 586, 12 lockup latches
   * - tree with the balance and repair
     - 2 min 25 s
     - 18 stages at the root of the ``clk`` register tree (top registers from 2.327 to 4.005 ns against the partitions' 3.964 ns, estimated parasitics), 2 on ``ring_clk`` (2.623 to 2.723 against 2.746); banks tapped at ``clkbuf_3_*`` trunk buffers at 3.464 to 3.495 ns for 3.505 ns; setup +0.075 ns, hold +0.051 ns (flow)
   * - global route with repair
     - 1 min 57 s
     - no overflow; 259 diodes at the partitions' pins; setup +0.17 ns (flow)
   * - detailed route
     - 11 min 53 s
     - 0 violations, 0 antenna violations
   * - final report and GDS
     - 2 min 2 s
     -
   * - repair after routing (by its recipe, eight threads)
     - 5 min 33 s
     - before it setup -0.22 ns and hold 0.00 ns on sign-off's parasitics; clock balance below; 15 hold buffers, 18 setup endpoints, 81 nets routed again

**Clock balance on sign-off's parasitics.** The tree step balances the top's registers against the
partitions' on estimated parasitics. Four starts of the repair after routing were judged by a sign-off
run of parasitics, slack, electrical, antenna and clocks (``build/checks/top_eco_probe``) and by flat
timing with the partition's sign-off run (``build/checks/flat_probe``), the latter as the pass limit
of the plan (level means within 0.1 ns). Each start changed the cause that the one before showed.

.. list-table::
   :header-rows: 1

   * - start
     - change
     - repair's own figures
     - flat timing, slow corner
   * - 1
     - trim of the ``clk`` and ``ring_clk`` root chains against the partition's register mean of its views, now on sign-off's extraction (commit b895bd9)
     - ``clk`` 3 stages out, top 3.470 ns against 3.519 ns; ``ring_clk`` 1 stage out, the chain gone, top 2.557 ns against 2.154 ns
     - not run: the top's ring registers were 0.40 ns late by the repair's own figures
   * - 2
     - stages at the ``ring_clk`` pin of each partition that still comes early, counted at 0.108 ns a stage
     - 4, 5, 3 and 4 stages at the four pins
     - setup +0.047 ns, hold +0.032 ns; ``clk`` top 3.472 against 3.519 to 3.621 ns (up to 0.149 ns early); ``ring_clk`` top 2.567 against 2.523 to 2.622 ns
   * - 3
     - each partition's register mean counted from the transition at its pin (the latency files give the mean at six transitions, 2.373 ns behind an ideal edge and 2.466 ns behind 0.2 ns for ``clk``)
     - ``clk`` target 3.599 ns, 2 stages out, top 3.574 ns; 2, 4, 2 and 3 stages at the ``ring_clk`` pins
     - ``clk`` top 3.575 against 3.519 to 3.621 ns; ``ring_clk`` top 2.567 against 2.336 to 2.519 ns (0.23 ns late)
   * - 4
     - the stage count at a pin taken against the mean behind an ideal edge, since the last stage gives the pin a sharp edge again
     - as start 3 with 4, 5, 3 and 4 stages at the ``ring_clk`` pins
     - ``clk`` top 3.575 against 3.519 to 3.621 ns; ``ring_clk`` top 2.567 against 2.523 to 2.622 ns; setup +0.047 ns, hold +0.032 ns

Start 3 showed that the transition at a partition's pin moves its register mean by up to 0.25 ns
(0 to 0.8 ns of transition) and explains the ``clk`` gap of start 2: with it, the repair's target,
3.599 ns, equals the partitions' flat mean, 3.591 ns. Start 4 is the committed repair (commit a3a9783),
and its database is the one signed off. Its probe gave setup +0.127 ns and hold +0.048 ns.

Sign-off (``signoff run signoff/yuhina_mtd.toml -j 12 --record``, ``build/checks/signoff_top``, 30 min,
one full run with every check, after the partition's run of ``beam-14.rst`` had passed)::

   PASS  slack        60 of 60 items passed, 299 s
   PASS  electrical   28 of 28 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 859 s
   PASS  lvs          11 of 11 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1765 s
   PASS  mutants      2 of 2 items passed, 1812 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS yuhina_mtd: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - top-11
   * - setup slack (slow corner)
     - +0.092 ns
     - +0.127 ns
   * - hold slack (fast corner)
     - +0.044 ns
     - +0.048 ns
   * - cells as placed (sign-off)
     - 23,937
     - 23,915
   * - cell area
     - 404,836 um2
     - 404,912 um2
   * - power and static drop, ``func``
     - 139.33 mW, 0.296%
     - 139.25 mW, 0.292% (3.50 mV)
   * - power and static drop, ``bist`` (``make ir-bist-top``)
     - 224.53 mW, 0.324%
     - 224.56 mW, 0.320% (3.84 mV)
   * - coverage, lines and branches
     - 99.09%, 98.05%
     - 99.09%, 98.05%
   * - mutants, all and control
     - 86.7%, 85%
     - 86.7%, 85%
   * - DRC (without the kit's extra rules), LVS, antennas
     - clean
     - clean
   * - verdict
     - SIGNOFF FAIL (levels: the partition's run)
     - SIGNOFF PASS

Scan shift (``make scan-shift-top``): PASS, 20 chains, 158 s. The floorplan check of both final
databases passes (``make floorplan-final-check``). Flat timing of this top with ``beam-14.rst`` is in
``flat-04.rst``.

Cells by kind (``scripts/cell_kinds.tcl`` on ``eco/6_final.odb``): logic 15,139, flops 3,338, fan-out
buffers 2,408, slew and load buffers 943, clock tree 788, ties 493, port buffers 399, diodes 302, hold
buffers 56, placement and timing buffers 29, scan 20, macros 8; 23,923 in all.

The repair of starts 2 to 4 was run by the recipe of ``make eco-top`` written out by hand, since make
would have run the partition's repair again after ``flow/scripts/eco.tcl`` changed (the partition's
path through that script did not change). The dates of the built files were then set in the order of
the rules, so that later targets read these databases.

The ``bist`` bench run passes on the final netlist in the gate-level check (``gatesim``, in ``build/checks/signoff_top/gatesim/final``), with 14,718 cycles from the start frame to the poll that shows all done in each of its four starts (all ones and three random seeds), as on the RTL.
