Partition at one Doppler tap, outline corrected
===============================================

The RTL moved to one Doppler tap (commit 8f2a72b and later), which removed half of the multipliers.
On the old outline the floorplan came to 49% utilization, so the strip was shortened to bring it
back to 52%, and the partition was placed, given its clock tree and written out as the top's views.

Outline
-------

After ABC's buffers were removed the cells took 316,469 um2, and scan replacement brought them to
358,360 um2. With the macros (627,870 um2) that is 986,230 um2, and 52% asks for a core of
1,896,596 um2. The strip keeps its 147 rows (555.66 um of core, set by the 336.46 um pulse stores,
their halos and the band of logic below them), so the core is 3438.72 um long, and the partition
is 3458.88 x 578.34 um. The top's outline follows: 4619.52 x 2611.98 um, 1.77 to 1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree and repair
   * - setup WNS, TNS (slow)
     - +1.485 ns, 0
     - +1.441 ns, 0
   * - hold WNS (both corners)
     - -0.673 ns
     - +0.019 ns
   * - cells, area
     - 23,745, 376,100 um2
     - 24,920, 414,451 um2
   * - utilization (floorplan 51.6%)
     - 52.5%
     - 54.6%
   * - scan flops, chains
     - 2,886; 722, 722, 722 and 720
     -
   * - time on three threads
     - 7 min 20 s from synthesis
     - 2 min 55 s

With one tap the multipliers left the critical list. Placed, the worst endpoints are the BIST outputs
(``bist_fail`` 1.49 ns and ``bist_done`` 1.71 ns to spare against 7 ns budgets) and then the pulse
stores' capture registers (``u_store_a.rd_data``, ``u_store_b.rd_data``), 7.67 ns after the clock at
the slow corner, of which the 1024x64 macro's read is most. After the tree the capture registers
lead with 1.44 ns to spare.

The early sign-off checks pass on the placed database as the flow wrote it::

   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed

Misses
------

The chains hold 722 flops, 22 over the limit of 700, with 2,886 scan flops in four chains.
