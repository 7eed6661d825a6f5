Partition, placement for the abstract and early sign-off
========================================================

The third placement of ``mtd_beam`` (RTL commit 0c8e95e, which keeps the memories' request flops
apart) gave the abstract that the top uses, and was the first partition database held to the
sign-off constraint checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS (slow, ideal clocks)
     - +0.485 ns, 0
   * - hold WNS (both corners, before the tree)
     - -0.673 ns, at ``u_window.u_macro/A_DIN`` at the slow corner
   * - cells, of which scan flops, flops kept plain
     - 31,135 and 471,082 um2; 3,315; 310 (224 capture, 86 crossing)
   * - utilization at the floorplan, placed
     - 52.6%, 53.8%
   * - scan chains
     - 829, 829, 829 and 828 flops
   * - time, synthesis to placement (3 threads)
     - 10 min 9 s: synthesis 48 s, floorplan 32 s, placement without pins 29 s, global placement
       with scan stitching 4 min 37 s, resizing 1 min 46 s, detailed placement 1 min 37 s

Worst paths
-----------

The first ten setup endpoints are ``low_part[20..24]`` of the real and imaginary Booth multipliers
in both lanes of the Doppler engine, 8.5 to 8.8 ns from ``u_doppler.weight_q_two[0]`` and its
neighbours. The path holds the Booth digit select and partial product (inv, nor2 with fanout 8 over
two buffers, a22oi), a carry chain of nine gates, six xor/xnor stages of the partial-product sum and
a second carry chain of seven gates into ``low_part[22]``, 36 cells in all.
``bist_done`` follows with 0.78 ns to spare against its 7 ns output budget.

Early sign-off
--------------

``signoff run signoff/mtd_beam.toml --early`` first stopped in its export with
``basic_string: construction from null is not valid``. The database's record of the scan chains still
named the stitcher's scratch ports, which the stitch hook had removed. The hook now points the record
at the declared ports. The run then needed the partition's own port budgets, which were added to the
partition's sign-off configuration from the derivation in the plan, and gave::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL mtd_beam (not signed off): 4 passed; not applicable: placement

This placement's database was patched for the scan chain record in a copy; the next run of the flow
writes it so directly.
