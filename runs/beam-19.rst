Partition with the repair aimed higher on hold
==============================================

The routed database of ``runs/beam-18.rst`` was repaired again from its base with the post-route
repair aiming 0.1 ns above zero on hold and buffering register clock pins from 0.18 ns at the slow
corner (commit 78ad814). ``make eco-beam`` on six threads, in the build folder of this pass. This is
the partition that the top of ``runs/top-12.rst`` is signed off with.

::

   [INFO FLW-0141] 1 register clock pins given a buffer of their own
   [INFO RSZ-0032] Inserted 141 hold buffers.

Sign-off (``signoff run signoff/mtd_beam.toml -j 8 --record``, ``build/checks/signoff_beam``)::

   FAIL  electrical   22 of 28 items passed, 247 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_weights.u_macro/A_BIST_ADDR[1] 0.8967 ns (at most 0.5952), u_window.u_macro/A_BIST_ADDR[0] 0.7401 ns (at most 0.5952)
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed

The hold and clock slew misses of ``beam-18`` are gone, and every check passed but ``electrical``:
lock, design, size, structure, equiv, placement, grid, antenna, parasitics, slack, corners, lvs,
bench, clocks, constrained, exceptions, sdc, routing, crossings, drc, coverage, macros, power, ir,
gatesim and rtl, and ``mutants`` caught 90% of all and 80% of control mutants (28 checks passed in all; setup +0.132 ns, hold +0.081 ns).

**Cause.** The 141 hold buffers of the higher margin put two BIST address inputs behind delay cells
and new wires, whose slew the repair did not see before routing them. A second slew and hold repair
after the setup repair (probe variant ``eco3``, ``build/checks/probe_eco3``) left both pins exactly as
they were, so it was taken out again. **Open.** The next attempt sizes or buffers those drivers after
routing, or bounds the hold repair at the macros' BIST inputs; the item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``beam-14``)
     - beam-19
   * - power, ``func`` (sum of ``power/instances.tsv``)
     - 26.791 mW
     - 8.866 mW
   * - power and static drop, ``bist`` (``make ir-bist-beam``)
     - 45.751 mW, 0.126%
     - 28.418 mW, 0.077%
   * - cells as placed (``scripts/cell_kinds.tcl``)
     - 21,472
     - 19,548, of them 122 clock gates and 593 hold buffers
   * - ``clk`` register mean behind an ideal edge, slow corner (views)
     - 2.373 ns
     - 2.323 ns

``scripts/macro_pins.tcl`` on this database: 0 failed (only buffers, tie cells and diodes on the
functional macro pins; every request and capture register a plain flop on an ungated clock). The scan
shift simulation passed: ``make scan-shift-beam``, 4 chains, 67 s.
