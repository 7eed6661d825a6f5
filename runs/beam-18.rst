Partition with the gates hung by arrival
========================================

The layout of ``runs/beam-17.rst`` was taken again from its placement with the tree step of commit
d0af02f: each gate hangs on the register tree buffer with room whose arrival comes nearest to what
its registers need. ``do-cts`` and ``make final-beam`` on eight threads, ``make eco-beam`` on six.

::

   [INFO FLW-0152] 35 copies of clock gates for registers in other squares
   [INFO FLW-0139] round 2, clk: 111 gates on the register tree, gated registers at 3.044 ns, others at 2.998 ns, worst tap 0.383 ns off (clock_gate_61.gate_region_21)
   [INFO FLW-0139] round 2, ring_clk: 11 gates on the register tree, gated registers at 1.142 ns, others at 0.982 ns, worst tap 0.117 ns off (clock_gate_22.gate)
   [INFO FLW-0130] memory clocks: 2 delay buffers removed, 4 stages added, macro clocks 2.429 to 2.588 ns, memory registers' mean 2.952 ns

The post-route repair found 85 hold endpoints and left them at +0.050 ns with 66 hold buffers, and
setup at +0.058 ns, on sign-off's parasitics.

Sign-off (``signoff run signoff/mtd_beam.toml -j 8 --record``), stopped after the checks below::

   FAIL  slack        54 of 63 items passed, 283 s
           fail hold/func/slow_1p08V_125C: -0.055452 ns (at least 0), u_store_b.data_q[48]$_DFF_P_/Q to u_store_a.u_macro/A_DIN[16]; 1 of 6128 endpoints miss, by 0.05545 ns in all
   FAIL  clocks       21 of 24 items passed, 418 s
           fail slew/func/typ_1p20V_25C: 150.56 ps (at most 150), u_store_b.rd_data[63]$_DFF_P_/CLK; 1 of 2904 pins over

The port skew that failed ``runs/beam-17.rst`` passes in every mode and corner. Every other check that
ran passed: lock, design, size, structure, equiv, placement, antenna, crossings, grid, parasitics,
electrical, corners, coverage, routing, constrained, exceptions, sdc, drc, lvs, bench, macros,
power, ir, rtl and gatesim; ``mutants`` and ``levels`` were not reached.

**Cause.** Both misses come from the nets that the repair routed again: the hold of one pulse store
data input, 0.05 ns above zero at the repair, lost 0.1 ns, and one capture register's clock pin,
just under the repair's 0.2 ns threshold at the slow corner, reached 150.56 ps at the typical corner.
**Fix.** The partition's repair aims 0.1 ns above zero on hold and buffers register clock pins from
0.18 ns (commit 78ad814), and runs again on the same routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - beam-17
     - beam-18
   * - power, ``func`` (sum of ``power/instances.tsv``)
     - 26.791 mW
     - 8.978 mW
     - 8.862 mW
   * - power and static drop, ``bist``
     - 45.751 mW, 0.126%
     - 28.526 mW, 0.078%
     - 28.408 mW, 0.079%
   * - hold buffers (``scripts/cell_kinds.tcl``)
     - 344
     - 990
     - 518
   * - cells as placed
     - 21,472
     - 19,953
     - 19,471

The scan shift simulation passed on this layout (``make scan-shift-beam``: 4 chains, 51 s).
