Flat timing of the levels that sign off
=======================================

``make flat-timing`` on the sign-off runs of ``runs/beam-20.rst`` and ``runs/top-13.rst``: the top's
netlist with its four partitions, each with its own extracted parasitics, every mode at both corners
(``build/checks/flat_timing``, 10 minutes).

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - +0.132 ns
     - +0.148 ns
     - +3.372 ns
     - +0.053 ns
   * - ``shift``
     - +1.710 ns
     - +0.148 ns
     - +7.084 ns
     - +0.053 ns
   * - ``bist``
     - +0.132 ns
     - +0.148 ns
     - +3.372 ns
     - +0.053 ns

No path misses in any mode at either corner. The register means of ``clk`` at the slow corner are
3.519 ns at the top and 3.478 to 3.531 ns in the partitions, within 0.041 ns; at the fast corner
1.547 ns at the top and 1.599 to 1.618 ns in the partitions, 0.052 to 0.071 ns apart. ``ring_clk``
lies within 0.053 ns at the slow corner (top 2.435 ns, partitions 2.423 to 2.488 ns) and 0.085 ns at
the fast one (top 1.037 ns, partitions 1.083 to 1.122 ns). Every level mean of both clocks is thus
within the plan's 0.1 ns at both corners, where ``runs/flat-05.rst`` had the partitions' ``clk`` up to
0.111 ns after the top's at the fast corner. The cause of the change was not analysed; the top of
``runs/top-13.rst`` was laid out again on the rewritten views of the partition's base, with 14 stages
in its root chain at the tree step against 17 before.
