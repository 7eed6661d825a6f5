Top with soft blockages beside the strips
=========================================

The second top run (RTL of commit 43d42cf and its neighbours, partition views from
``beam-03-cts.rst``, the 4858.08 x 2611.98 um outline) added soft placement blockages over the
channels and the bands beside the strips, except where the weather stages sit, and took the flow's
tree with its timing repair before the global route.

.. list-table::
   :header-rows: 1

   * - figure
     - top-01
     - top-02
   * - setup WNS, TNS placed and repaired (slow, ideal clocks)
     - -0.921 ns, -15.4 ns
     - -0.012 ns in the flow's own constraints
   * - setup WNS, TNS after the tree and repair (slow)
     - not run
     - +0.001 ns, 0
   * - hold WNS, TNS after the tree (both corners)
     - not run
     - -0.423 ns, -1.40 ns, at ``u_beam3/scan_in[1]`` and the other partitions' scan inputs
   * - clock skew reported by the tree step
     - 26.19 ns (partition clock pin of 9.34 pF)
     - 1.83 ns
   * - global route overflow
     - 1,027 (Metal2)
     - 790 (789 Metal2, 1 Metal3)
   * - overflow in the top region, at the turned banks
     - 0
     - 0
   * - scan chains
     - 4 x 804
     - 4 x 621
   * - utilization outside the partitions
     - 25.2%
     - 24.2%

The blockages took the stray cells out of the channels, and the overflow fell by a quarter, but all
790 remaining cells of overflow are again vertical Metal2 crossings over the strips (316 over
``u_beam1``, 237 each over ``u_beam2`` and ``u_beam3``), in cells of capacity 0. What crosses now is
mostly the clock trees and the reset nets: 158 cells on the ring clock tree, 79 on the ring resets'
retiming outputs and 553 on buffer nets. All four partitions have their clock and reset pins at
mid-length of their south edges, at the same x, so a tree that joins them runs its trunk straight
down through the strips, and the router sees no free layer there: the partitions' abstracts block
every layer up to TopMetal1, and TopMetal2 runs west to east.

The worst setup endpoint after the tree is ``u_resolver.lane_high[1][4]`` (0.001 ns), then the
residue counter of bank 2 in the coincidence engine and the address register of bank 2. The hold
misses are at the partitions' scan inputs, where the partition's own clock insertion (about 2 ns)
asks for more delay from the port than its 0 ns minimum gives; hold repair at the top has not caught
up with them.

Pin access at the turned banks holds: all 2,298 macro access points are valid and no overflow lies in
the top region. The crossings over the strips are not solved by placement; the choices are listed
in the report to the team (a routing corridor over the strips, or clock and reset pins facing the
top region).
