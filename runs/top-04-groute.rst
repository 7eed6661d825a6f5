Top with the partitions' clock and reset pins on their east edges
=================================================================

The top RTL of commit 5bdc110 (the setup changes to the coincidence engine, already in the checkout
when it was synthesized) was placed on the 5223.84 x 2611.98 um die with the partition views of
``beam-07.rst``, whose clock and reset pins sit at mid-height of the east edge, and went through its
tree with repair and a global route without the repair after routing, on six threads. Placement ran
with ``make place-top``; its results were then copied into the flow variant ``flow2``, where the tree
and the route ran (``make groute-top TOP_VARIANT=flow2``), so that nothing else read the top's base
results while they changed. Run again from a clean variant with ``make place-top`` and ``make
groute-top`` (``TOP_VARIANT=flow2c``), it gave the same placed database, byte for byte, and the same
route, in 14 min 46 s and 6 min 44 s.

Cause of the overflow
---------------------

In ``top-03.rst`` the congestion report lists 632 cells of capacity 0 over the strips, and all of
them belong to seven nets. Each joins partition pins in two or three channels at the same x::

   net6753 (clk)          u_beam1/clk, u_beam2/clk, u_beam3/clk at x 1729.9, one buf_16 at (2352.5, 659.7)
   net6756 (ring_clk)     u_beam2/ring_clk, u_beam3/ring_clk at x 1788.5
   clknet_1_*_3_ring_clk  two ring clock branches at x 1454 and 1663
   net3911, 3912, 3917    the ring reset's repair buffers, channel to channel at x 1790

The strips' clock and reset pins were at mid-length of their south edges, so each strip's pins
opened into a different channel. The tree builder clusters sinks by distance and the repair buffers
long wires in a straight line, and neither knows that a partition leaves the top no vertical layer
(its view blocks Metal1 to TopMetal1, and TopMetal2 runs west to east). The fix is in the
partition's pins (``flow/mtd_beam/pins.tcl``): clocks and resets at mid-height of the east edge,
where all four strips face the top region. Nothing of the top needs a channel now except the
weather stages, which keep to the bus channel.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-03.rst``
     - this run, placed
     - this run, after the tree and repair
   * - setup WNS, TNS (slow, functional constraints)
     - -1.710 ns placed, -1.258 ns after the tree
     - +0.006 ns, 0
     - +0.034 ns, 0
   * - hold WNS, TNS (both corners)
     - -0.131 ns after the tree
     - -0.707 ns, -147.3 ns (ideal clocks)
     - +0.030 ns, 0
   * - global route overflow
     - 632, all on Metal2 over the strips
     -
     - 0 on every layer (four extra iterations)
   * - macro pin access
     - 2,298 of 2,298
     -
     - 2,298 of 2,298
   * - cells, area
     - 23,179, 367,309 um2
     - 24,211, 380,325 um2
     - 26,044, 437,085 um2
   * - utilization outside the partitions
     - 24.8%
     - 16.9%
     -
   * - scan chains
     - 4 x 621
     - 4 x 640
     -

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          481730         75758           15.73%             0 /  0 /  0
   Metal3          876004        117373           13.40%             0 /  0 /  0
   Metal4         1172377         81854            6.98%             0 /  0 /  0
   Metal5         1570578         68552            4.36%             0 /  0 /  0
   TopMetal1         211957           949            0.45%             0 /  0 /  0
   TopMetal2          96816           114            0.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3056299 um

The worst setup endpoints are the output FIFO placed (``u_plot_output.u_fifo.entry[0][80]``) and the
engine's beam masks after the tree (``u_engine.beam_mask[0][7]``); the worst hold endpoints after the
tree are the partitions' sample inputs (``u_beam3/smp_data[31]``, +0.03 ns). The placement kept the
engine between the bank pairs near the weather bus.

Checks on the placed top::

   FLOORPLAN CHECK PASSED                   scripts/check_floorplan.py --variant flow2
   check_supply: 0 failed                   scripts/check_supply.tcl
   PASS  exceptions   3 of 3 items passed   signoff run --early
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed

The early run notes that the multicycle paths at lines 96 and 102 of the functional and BIST
constraints still need the project's proof, and that ``rst_n`` and ``ring_rst_n`` are timed by
``set_max_delay`` alone. Time on six threads: synthesis 50 s, floorplan 33 s, placement 13 min 30 s (global placement
9 min 31 s), tree 2 min 52 s, global route 4 min 24 s.

Flow fix
--------

``make groute-top`` called ``make place-top``, whose netlist edit rewrites the synthesized netlist
and so dated every later stage: the first attempt of this run started synthesis and placement
again after placement had finished, and was stopped. The target now starts from the placed top.
