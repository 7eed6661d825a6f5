Top on the corrected outline
============================

The third top run took the outline of ``beam-05.rst`` (4619.52 x 2611.98 um, strips of 3458.88 x
578.34 um) with the partition's views after its tree (``beam-05.rst``), the top RTL of that time,
and went through placement with setup repair, the tree with its repair and a global route. It ran
as the flow variant ``outline2`` beside the earlier results.

.. list-table::
   :header-rows: 1

   * - figure
     - placed and repaired
     - after the tree and repair
   * - setup WNS, TNS (slow)
     - -1.710 ns, -547.1 ns
     - -1.258 ns, -209.1 ns
   * - hold WNS, TNS (both corners)
     - -0.529 ns
     - -0.131 ns, -1.12 ns
   * - cells, area, utilization outside the partitions
     - 23,179, 367,309 um2, 24.8%
     -
   * - scan chains
     - 4 x 621
     -
   * - global route overflow
     -
     - 632 on Metal2, all over the strips (316 over ``u_beam2``, 237 over ``u_beam3``, 79 over
       ``u_beam1``), none in the top region; 158 cells on the ring clock tree
   * - time on three threads
     - synthesis 31 s, floorplan 34 s, placement 12 min 6 s (of which the repair after detailed
       placement took most of 6 min 56 s)
     - tree 8 min 30 s, global route 6 min 14 s (pin access 3 min 7 s)

The worst path after the tree starts at ``u_engine.gen_bank[2].u_accept_residue.residue[0]`` and
ends at ``u_engine.history0[126]``. The residue compare decides whether the stepper advances
(a nor4 with 0.112 pF, 1.26 ns), and that enable then fans out through eight levels of buffers to
the history registers of all four banks; the last gate drives 0.135 pF of wire (1.57 ns, 2.0 ns of
slew). The candidate FIFO (``u_engine.u_candidate_fifo.entry[0][30]``, -1.18 ns) and the velocity
resolver's products (``u_resolver.product[2][13]``, -1.11 ns) follow. The placement spread the
engine along the whole height of the top region, between the bank pairs, where top-02 had kept it
near the weather bus.

``scripts/check_floorplan.py --variant outline2`` passes every item of the top. The partition's
floorplan utilization (49.9%) fails it, since its RTL has shrunk since the outline was set.
