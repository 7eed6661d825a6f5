Partition with the gates off the macro branch
=============================================

Same RTL as ``runs/beam-15.rst``. Synthesis now holds a gate open while the asynchronous reset of its
registers is asserted (60 of the 81 gates), the gates' clock pins leave the root while the tree is
built, the tree builder builds one tree below each gate, and after the tree each gate is hung on a
tree buffer. This first version of that step chose, within 400 um, the buffer whose arrival came
nearest to what the gate needed, among all buffers of the clock, the macro branch included. The memory
lead counted from the registers on the macros' pins. ``build/g2`` on eight threads, then
``make eco-beam`` on six and the power check (``build/checks/power_beam_g2``).

::

   [INFO CTS-0037] Total number of delay buffers: 14
   [INFO FLW-0139] clk: 71 gates on the register tree, gated registers at 3.033 ns, others at 3.222 ns
   [INFO FLW-0137] 352 registers on the macros' functional pins, mean clock 3.150 ns
   [INFO FLW-0130] memory clocks: 3 delay buffers removed, 4 stages added, macro clocks 2.620 to 2.780 ns, memory registers' mean 3.150 ns

The post-route repair on sign-off's parasitics found 115 hold endpoints at -0.180 ns and left them at
+0.051 ns with 92 hold buffers; setup was +0.71 ns after it.

.. list-table::
   :header-rows: 1

   * - figure (``func``, workload)
     - beam-15
     - beam-16
   * - power
     - 17.728 mW
     - 15.946 mW
   * - clock tree buffers
     - 9.945 mW
     - 8.152 mW
   * - clock gates
     - 0.115 mW
     - 0.113 mW
   * - flops and latches
     - 7.039 mW
     - 7.047 mW
   * - delay buffers in the tree
     - 109
     - 14
   * - gated registers against free ones at the tree step
     - 3.41 against 3.31 ns
     - 3.03 against 3.22 ns

Two gates found no buffer within 400 um and stayed at the root. The spread of the gated registers'
arrivals was 2.34 to 3.87 ns at the tree step, since one gate's tree crossed up to 3 mm of the strip.
A review of the plan (``doc/design_review.rst``, G2) showed that the step could pick a macro-branch
buffer, which the memory lead trims later and which at the top carries the partitions' pins. So the
step now gives a gate a copy for each 400 um square of its registers and chooses among the ancestors
of the nearest register-tree leaf only.

Not run: timing sign-off of this layout.
