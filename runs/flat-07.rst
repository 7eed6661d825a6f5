Flat timing of release 1.3
==========================

``make flat-timing`` on the sign-off runs of ``runs/beam-21.rst`` and ``runs/top-14.rst``: the top's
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
     - +0.009 ns
     - +0.148 ns
     - +3.354 ns
     - +0.012 ns
   * - ``shift``
     - +2.397 ns
     - +0.148 ns
     - +7.246 ns
     - +0.012 ns
   * - ``bist``
     - +0.009 ns
     - +0.148 ns
     - +3.354 ns
     - +0.012 ns

No path misses in any mode at either corner. The worst setup path is the top's own path to
``u_bank2.addr_q[0]`` of ``runs/top-14.rst``. The worst hold path at the fast corner is
``u_wx_stage3.q[7]`` to the port ``wx_out[7]`` against its output budget (+0.012 ns, against +0.053
ns in ``runs/flat-06.rst``).

The register means of ``clk`` at the slow corner are 3.515 ns at the top and 3.471 to 3.541 ns in
the partitions, within 0.044 ns; at the fast corner 1.542 ns at the top and 1.599 to 1.630 ns in the
partitions, 0.057 to 0.088 ns apart. ``ring_clk`` lies within 0.061 ns at the slow corner (top
2.342 ns, partitions 2.352 to 2.403 ns) and 0.079 ns at the fast one (top 1.000 ns, partitions
1.049 to 1.079 ns). Every level mean of both clocks is within the plan's 0.1 ns at both corners.
