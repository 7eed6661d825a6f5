Top, first clock tree and global route
======================================

The placed top of ``top-01.rst`` went through the clock tree and a first global route, to prove pin
access at the turned banks. The tree step ran without its timing repair and the global route
without the flow's repair after routing.

Clock tree
----------

The tree's report named a source latency of 30.57 ns at ``u_beam3/clk``::

   Clock clk
     30.57 source latency u_beam3/clk ^
     -4.68 target latency beam_fail_q[3]$_DFF_PN0_/CLK ^
     26.19 setup skew

The partition's view had been written from its placed database, where ``clk`` still drives every
clock sink directly, so the view gave the pin 9.34 pF. The top's tree drove that from one leaf
buffer. A first attempt with the tree's timing repair chased those partition pins (-22.6 ns at
``scan_out[13]`` and -87.9 ns of hold at ``u_beam3/scan_en``, the second because the flow's scan
enable multicycle also applied to ring clock registers) and was stopped. Both causes are fixed: the
partition's views now come from its database after its own tree (clock pin 0.066 pF, insertion
1.9 to 2.0 ns at the slow corner), or, before the tree, with a root buffer at each clock pin in the
view's session; and the multicycle only reaches core registers.

Global route
------------

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - Metal2
     - 21.06%
     - 1,027 (1 at most per cell)
   * - Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     - 22.35%, 11.10%, 6.50%, 0.70%, 0.86%
     - 0

::

   #macroGenAp            = 2298
   #macroValidPlanarAp    = 2298
   #macroNoAp             = 0
   [ERROR GRT-0116] Global routing finished with congestion.

Every pin of the eight macros, the four turned banks among them, has an access point, and none of
the 1,027 overflowing cells lies in the top region: all are vertical Metal2 crossings over the
strips (395 over ``u_beam1``, 316 each over ``u_beam2`` and ``u_beam3``), in cells of capacity 0.
They belong to nets whose cells the placer put in two different channels: the retimed partition
resets (158), clock nets of the ring clock tree (79), weather bus flops on the scan chains (79) and
repair buffers (711). The placer does not see that a partition blocks every layer below TopMetal2.

Pin access at the turned banks is proved. The fix for the crossings went into the next top run:
soft placement blockages over the channels and the bands beside the strips, except where the
weather stages sit.

Figures: wire length 3.05 m, 223,196 vias, pin access 4 min 30 s and the global route stage 8 min
40 s on three threads; clock tree stage 1 min 57 s.
