Top, first placement with four partitions
=========================================

The first complete placement of ``yuhina_mtd`` (RTL commit 0c8e95e) with the four partitions as
placed abstracts (those of the second partition placement for global placement, those of the third
for the repair, with the same outline and pins), on the 4858.08 x 2611.98 um outline.

Outline
-------

The strips are 3697.44 x 578.34 um, stacked from the north against a 20 um column of rows on the west
side, with bands of 18.9 um of rows above and below and three channels of 79.38 um between them. The
channels leave 39 um of rows between the partitions' 20 um halos, which holds a weather stage (72
flops and their tie cells, 144 cells). The top region to the east is 1100 um wide. The core is
4837.92 x 2589.30 um, with margins of 10.08 um and 11.34 um, and the die is 4858.08 x 2611.98 um,
1.86 to 1. The top's own cells (401,030 um2) and its four banks fill 25.2% of the core outside the
partitions.

First placement
---------------

Placed for wire length and only resized for slew and load, the top missed setup by 8.15 ns at the
slow corner (TNS -4,946 ns), all in the coincidence engine::

   Startpoint: u_engine.pipe_lane[11]$_DFF_P_
   Endpoint: u_engine.beam_mask[2][1]$_DFFE_PP_
     1.934    6.142 v _17066_/Y (sg13g2_nand4_1), 0.133 pF
     1.243   12.706 v fanout2892/X (sg13g2_buf_1), 0.274 pF
     1.138   16.487 v fanout2826/X (sg13g2_buf_1), 0.277 pF
    -8.145   slack (VIOLATED)

Timed with the same netlist and no wire, the worst slack was +1.39 ns, so the miss was wire: long
nets still driven by the smallest buffers, because the resizer only repairs slew and load at this
step. One round of setup repair after detailed placement (``flow/scripts/post_place_repair.tcl``)
brought it to:

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - placed and repaired
   * - setup WNS, TNS (slow, ideal clocks)
     - -8.145 ns, -4,946.2 ns
     - -0.921 ns, -15.4 ns
   * - hold WNS (both corners)
     - -0.261 ns
     - -0.242 ns
   * - time of detailed placement
     - 9 s
     - 3 min 17 s

The worst path after repair runs from ``u_engine.pending[1]`` through the pass control into the
write enable of the plot FIFO, which fans out to all 128 bits of ``u_plot_output.u_fifo.entry[0]``
through a tree of eight ``buf_1`` fanout buffers (10.24 ns of arrival, 28 cells). The next ones end in
the receive FIFO of beam 0 (``gen_receiver[0].u_receiver.u_fifo.entry[0][2]``, -0.39 ns).

Checks
------

``scripts/check_floorplan.py`` passes every floorplan item at the top: strips north to south against
the west edge, channels of 79.38 um, the four banks turned and each facing its partner (R90 with the
pins east, R270 with the pins west), no cell in a keep-out, pins on their edges, signal pins at or
below TopMetal2 and supply pins on TopMetal2. It fails the chain length: the top has 3,216 scan flops
in four chains of 804.

``signoff run signoff/yuhina_mtd.toml --early`` on this database (with the scan chain record pointed
at the declared ports in a copy) gave ``exceptions``, ``constrained`` and ``sdc`` passed, once the
scan ports got a functional-mode budget in the top's configuration.

Not done
--------

Timing-driven placement stops in the resizer (RSZ-2008), and the detailed placement optimizer
stops with "bad optional access"; both are off at the top (``top-00-bringup.rst``).
