Partition with inferred clock gates
===================================

The first layout with clock gates: the RTL of release 1.0, and a synthesis that infers a gate
(``sg13g2_slgcp_1``) for every set of eight or more flops sharing an enable (commit e384b43). The
flow was otherwise that of release 1.0, on eight threads, then ``make eco-beam`` on six, and the
sign-off command's power check alone (``signoff run signoff/mtd_beam.toml --only power``,
``build/checks/power_beam_g1``).

Synthesis gave 81 gates over 1,432 of the 2,884 flops. The tree builder put the gates with the
macros and balanced that branch against the free registers::

   [INFO CTS-0011]  Clock net "clk" for macros has 80 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1390 sinks.
   [INFO CTS-0037] Total number of delay buffers: 109

Five of the delay buffers sat ahead of the register tree's root, which moved the registers' mean
from 3.12 to 3.31 ns at the tree step, and the rest ran on the macro branch in every cycle.

.. list-table::
   :header-rows: 1

   * - figure (``func``, workload)
     - release 1.0 (``runs/power-00.rst``)
     - beam-15
   * - power
     - 26.791 mW
     - 17.728 mW
   * - clock tree buffers
     - 13.835 mW
     - 9.945 mW
   * - clock gates
     -
     - 0.115 mW
   * - flops and latches
     - 12.242 mW
     - 7.039 mW
   * - other logic and memories
     - 0.714 mW
     - 0.629 mW
   * - gate open time, flop-weighted
     -
     - 1.4%

**Cause.** The gated flops cost little (0.21 mW for 1,432), but the tree still ran its delay buffers
and the free flops' leaves. **Fix.** The gates leave the tree while it is built and hang on the
register tree afterwards (``runs/beam-16.rst``).

A gate-level simulation of this netlist from a random start (the locked bench's ``workload`` run in
the project's own harness of ``tests/gating``) failed: a tag error counter of beam 0 read 0xFDB9 after
reset. The counter has an asynchronous reset and sits behind a gate that is closed in reset, and the
cell models clear a flop only at an edge of its reset or clock, so a reset that starts asserted never
cleared it. From commit c0859e7 synthesis holds such a gate open while the reset is asserted.

Not run: timing sign-off, since the layout only served the power figure. The flow's post-route
repair left setup at -0.03 ns and hold at -0.12 ns on sign-off's parasitics.
