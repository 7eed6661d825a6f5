Partition with the RTL enables, first sign-off run
==================================================

The RTL gained enables on the units that idle (commits e0792d3 to 9f4a038: the BIST ports, the
Doppler engine's read tokens and multiplier stages, the CFAR's rotating read words and the sample
input's store fields), and synthesis gates the flops with an asynchronous reset apart from the others
(commit 4d14f22). Synthesis gave 87 gates over 2,270 of the 2,884 flops, 62 of them held open in reset.
The layout took the tree step of commit 91d8bb3, in which a gate hung on the lowest ancestor of its
nearest leaf that came early enough and had room. ``make final-beam`` on eight threads and
``make eco-beam`` on six, in a build folder of its own.

::

   [INFO FLW-0152] 35 copies of clock gates for registers in other squares
   [INFO FLW-0139] round 2, clk: 111 gates on the register tree, gated registers at 3.424 ns, others at 3.393 ns
   [INFO FLW-0130] memory clocks: 0 delay buffers removed, 6 stages added, macro clocks 2.693 to 2.769 ns, memory registers' mean 3.244 ns

The post-route repair on sign-off's parasitics took setup from -0.67 ns (two endpoints behind a gate
in the multiplier) to +0.023 ns and hold from below zero to +0.052 ns with 31 hold buffers.
``scripts/macro_pins.tcl`` found only buffers and tie cells on the functional macro pins, and every
register there a plain flop on an ungated clock (0 failed).

Sign-off (``signoff run signoff/mtd_beam.toml -j 8 --record``), stopped after the checks below, since
``clocks`` had failed::

   FAIL  clocks       17 of 24 items passed, 1173 s
           fail port_skew/func/slow_1p08V_125C/clk: 1.3807 ns (at most 0.5), u_bist_store_a.entry_lanes[28]$_DFFE_PN0P_/CLK at 1.325, mean 2.706; 277 of 846 port registers over
   PASS  power        4 of 4 items passed, 1348 s
   PASS  rtl          7 of 7 items passed, 1901 s
   PASS  gatesim      24 of 24 items passed, 1918 s

Every other check that ran passed: lock, design, size, structure, equiv, placement, antenna,
crossings, bench, lvs, grid, parasitics, electrical, slack, corners, drc, routing, coverage,
constrained, exceptions, sdc, macros and ir. ``mutants`` and ``levels`` were not reached. The
first attempt of the same run had failed ``crossings`` on the static entry for a chain ending on a
ring clock flop, which no chain of this layout does, and the entry was removed (commit ebe107a).

**Cause.** Some gates were hung near the root of the register tree, 0.5 ns after the clock pin, so
their registers came 1.4 ns before the mean. The rule took the lowest ancestor that came early
enough and had room, and where every buffer on the path up from the nearest leaf was full it went to
the root. **Fix.** The gate hangs on the buffer with room whose arrival comes nearest to what its
registers need, with distance and buffers off the nearest leaf's path counted against it (commit
d0af02f); on a test placement the gated registers then lay at 2.85 to 3.41 ns against 2.79 to 3.34 ns
for the others.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - beam-17
   * - power, ``func`` (sum of ``power/instances.tsv``)
     - 26.791 mW
     - 8.978 mW
   * - power and static drop, ``bist`` (``make ir-bist-beam``)
     - 45.751 mW, 0.126%
     - 28.526 mW, 0.078%
   * - clock gates
     - 0
     - 122 (87 from synthesis, 35 copies)
   * - scan shift (``make scan-shift-beam``)
     - PASS
     - PASS, 4 chains, 65 s

The functional figure is the sum of the power check's instance table, since the run stopped before
it wrote its report.
