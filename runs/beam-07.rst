Partition at RTL freeze, clock pins on the east edge
===================================================

The partition RTL of commit c5680be was taken through synthesis, placement, its clock tree and its
views on an outline recomputed for 52% utilization, with its clock and reset pins moved from the
south edge to the east edge. Six threads throughout.

Outline
-------

At the floorplan, after ABC's buffers were removed and the flops were replaced by scan flops, the
19,897 cells take 326,149 um2 and the four macros 627,870 um2, 954,019 um2 in all. At 52% that asks
for a core of 1,834,652 um2. The core keeps its 147 rows of 3.78 um (555.66 um), which hold the
336.46 um pulse stores, a 20 um halo above and below them and a 179.2 um band of logic, so the core
is 3301.75 um long, 3301.44 um on the 0.48 um site grid. The strip is 3321.60 x 578.34 um, and the
floorplan comes to 52.0% (49.9% on the old strip of 3458.88 um).

The top's height is set by the four strips, three channels of 79.38 um, two bands of 18.9 um and
the core margins: 2611.98 um. The die is twice as wide, 5223.84 um, so the top region east of the
strips is 1.84 mm wide, against about 1.1 mm that the banks, the coincidence engine and the
receivers need.

Clock and reset pins
--------------------

The congestion report of ``top-03.rst`` names seven nets for all 632 overflowing cells, and each
joins pins in two or three channels at one x::

   net6753 (clk)       u_beam1/clk, u_beam2/clk, u_beam3/clk at x 1729.9, one buf_16 at (2352.5, 659.7)
   net6756 (ring_clk)  u_beam2/ring_clk, u_beam3/ring_clk at x 1788.5
   net3911 ... 3917    the ring reset's repair buffers, channel to channel at x 1790

With the pins at mid-length of the south edge, each strip's clock and reset pins open into a
different channel, and neither the tree builder nor the repair knows that the strips between them
leave the top no vertical layer. On the east edge, at mid-height, all four strips' pins face the
top region, where the trees and the reset retiming flops sit anyway. The plan's place for the pins
(mid-length of a long edge) is left for that reason.

The cost is in the partition's own tree, whose root now sits at one end of the 3.3 mm strip: 15 to
16 buffers deep, with a mean arrival of about 3.0 ns at the slow corner, against 1.9 to 2.0 ns from
the middle of the south edge.

Flow fixes in this run
----------------------

The first tree run on the new pins stopped at -0.066 ns of setup in the flow's own constraints, all
on scan enable pins of the ring node (``u_ring_node.core_wdata[23]/SCE``, -3.19 ns before repair).
The flow constraints launch the free scan enable on core edges, the last of which falls one core
period before a ring edge, and the later core clock made that 10 ns path fail. A multicycle with
``-start`` on that pair then moved the hold check to 90 ns (-87.4 ns at ``u_ring_node.out_valid/SCE``).
The flow constraints now time the enable at the ring registers against the ring clock, with each
clock's launch cut from the other clock's registers: +23.3 ns of setup, +8.8 ns of hold there.

The same run ended at -0.148 ns of hold at ``u_store_b.u_macro/A_BIST_ADDR[2]`` at the slow corner.
Hold repair had left it at +0.05 ns, and the slew repair after it buffered the BIST address net
again. The tree hook now repairs hold once more after the slew repair (four buffers).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``beam-06.rst``
     - placed
     - after the tree and repair
   * - setup WNS, TNS (slow, functional constraints)
     - +1.465 ns, 0
     - +1.178 ns, 0
     - +0.929 ns, 0
   * - hold WNS, TNS (both corners)
     - -0.753 ns
     - -0.720 ns, -84.0 ns (ideal clocks)
     - +0.051 ns, 0
   * - cells, area
     - 21,932, 341,494 um2
     - 21,970, 342,526 um2
     - 23,005, 378,277 um2
   * - utilization (floorplan 52.0%)
     - 50.7%
     - 52.9%
     - 54.9%
   * - scan chains
     - 612, 612, 612, 610
     - 612, 612, 612, 610
     -
   * - time on six threads
     -
     - synthesis 35 s, floorplan 23 s, placement 4 min 17 s
     - tree 1 min 43 s, three views 26 s

The worst setup endpoints are the Doppler accumulator's carry registers
(``u_doppler.g_accumulator[0].u_accumulator_i.carry[1][0]``), placed and after the tree. Before the
tree the hold misses are at the pulse stores' data pins, which the tree's repair clears.

Checks on the placed database::

   check_supply: 0 failed                   (also on the database after the tree)
   FLOORPLAN CHECK PASSED                   scripts/check_floorplan.py
   PASS  exceptions   3 of 3 items passed   signoff run --early
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed

Not run: routing of the partition, and sign-off beyond the early checks.
