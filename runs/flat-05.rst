Flat timing of the gated levels
===============================

``make flat-timing`` on the sign-off runs of ``runs/beam-19.rst`` and ``runs/top-12.rst``: the top's
netlist with its four partitions, each with its own extracted parasitics, every mode at both corners.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - +0.046 ns
     - +0.147 ns
     - +3.248 ns
     - +0.019 ns
   * - ``shift``
     - +1.812 ns
     - +0.147 ns
     - +7.115 ns
     - +0.019 ns
   * - ``bist``
     - +0.046 ns
     - +0.147 ns
     - +3.248 ns
     - +0.019 ns

No path misses in any mode at either corner. The register means of ``clk`` at the slow corner are
3.503 ns at the top and 3.470 to 3.572 ns in the partitions, within 0.069 ns; at the fast corner
1.530 ns at the top and 1.608 to 1.641 ns in the partitions, 0.078 to 0.111 ns apart, which misses the
plan's 0.1 ns at the fast corner (``signoff/pending``, ``flat_fast_balance``). ``ring_clk`` lies within
0.095 ns at the slow corner (top 2.471 ns, partitions 2.376 to 2.497 ns) and 0.035 ns at the fast one.

The chain at the top's root is sized at the slow corner. Why the partitions come later than the top
at the fast corner was not analysed in this pass. The levels are not signed off, so this run checks the plan and does not stand for
the release's flat timing.
