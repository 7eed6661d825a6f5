Partition, scan enable released in the flow
===========================================

The second placement of ``mtd_beam`` (RTL commit f894007, which split the accumulators) was the
first with the flow's own constraints, in which ``scan_en`` is an idle scan input instead of a
constant.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - scan enable slew at the slow corner
     - 86.75 ns, one net of 3,222 loads
     - buffered, no slew or fanout miss on it
   * - slew misses (all pins)
     - 3,200 and more
     - 2 (``u_store_a.u_macro/A_BIST_ADDR``, 0.39 against 0.38 ns)
   * - setup WNS, TNS (slow, ideal clocks)
     - +0.873 ns, 0
     - +0.552 ns, 0
   * - hold WNS (both corners)
     - -0.671 ns
     - -0.675 ns
   * - cells, utilization placed
     - 456,699 um2, 53.1%
     - 470,947 um2, 53.8%

The worst setup paths are still in the Booth multipliers of the Doppler engine, now from
``u_doppler.weight_q_two[0]`` to ``u_doppler.g_lane[0].u_multiplier.u_real.low_part[22]``, 8.76 ns
through 36 cells. The RTL change added 93 scan flops, and the chains grew to 829 flops.

The worst hold miss is at the slow corner, not the fast one: the 64x64 macro asks for 0.98 ns of hold
on ``A_DIN`` there, and the data arrives after 0.30 ns::

   u_window.u_macro/A_DIN[35] (RM_IHPSG13_1P_64x64_c2_bm_bist)    0.98    0.30   -0.68 (VIOLATED)

So the hold margin at the memories' inputs is set by the slow corner. The clock tree and hold repair
have to give about 0.7 ns there, unless the memories take their clock early.
