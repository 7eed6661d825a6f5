Partition, first placement of the RTL
=====================================

The first placement of ``mtd_beam`` from its RTL (commit 07f33c3), on the 3697.44 x 578.34 um
outline, through global placement, resizing and detailed placement with three threads.

Outline
-------

Synthesis gave 32,300 cells and 1,061,768 um2 with the macros. Removing the 7,662 buffers that ABC
left, with a tie cell for every flop without a reset, left 388,303 um2 of cells, and replacing 3,222
flops by scan flops brought them to 434,563 um2. With the four macros (627,870 um2) the total is
1,062,433 um2, and 52% utilization asks for a core of 2,043,140 um2. The strip keeps the plan's
height for the tallest macro (336.46 um), two halos of 20 um and a band of logic rows below, so the
core is 3677.28 x 555.66 um (147 rows), and the partition outline is 3697.44 x 578.34 um with 10.08
um and 11.34 um margins for pin access.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization at the floorplan, placed
     - 52.6%, 53.1%
   * - standard cells, of which scan flops
     - 29,983 cells and 456,699 um2, 3,222
   * - setup WNS, TNS (slow corner, ideal clocks)
     - +0.873 ns, 0
   * - hold WNS (both corners, before the tree)
     - -0.671 ns
   * - scan chains
     - 806, 806, 806 and 804 flops
   * - time, synthesis to placement
     - 9 min 20 s (synthesis 55 s, floorplan 40 s, global placement 4 min 58 s, resizing 1 min 25 s,
       detailed placement 1 min 19 s)

The slack was read by ``flow/scripts/report_placed.tcl`` with the committed functional constraints,
uncertainties and 5% derates, before the clock tree, so it carries no clock skew.

Worst paths
-----------

The worst setup paths all end in the Booth multipliers of the Doppler engine::

   Startpoint: u_doppler.weight_q_two[0]$_DFF_P_
   Endpoint: u_doppler.g_lane[0].u_multiplier.u_real.low_part[23]$_DFF_P_
     0.715  weight_q_two[0]/Q (sdfrbpq_1), fanout 4
     ...    12 gates of Booth digit select, 7 xor/xnor stages of the partial product sum,
            15 nand gates of carry chain
     8.376  data arrival time
     9.249  data required time (0.3 ns uncertainty, 0.451 ns setup)
     0.873  slack (MET)

The first 25 setup endpoints are the ``low_part`` and ``high_part`` registers of both lanes, with
8.0 to 8.4 ns of logic from the weight register. The reset recovery paths into the sample input have
3.5 ns to spare, and the crossings of the ring node 8.5 ns.

Before the tree, hold misses at the memories' data inputs (``u_window.u_macro/A_DIN``, -0.28 ns at
the fast corner against a 0.41 ns hold requirement), which the clock tree and hold repair have to
cover.

Misses
------

* Each chain holds 806 flops, against the limit of 700: the partition has 3,222 scannable flops and
  four chains. The RTL would need about 420 fewer flops, or the specification a fifth chain.
* The scan enable was left as one net of 3,222 loads (86.75 ns of slew), because the flow read it as a
  constant. The record of the bring-up describes the fix.
