Partition with the memories' request registers off the chains
=============================================================

The one-tap partition had 2,886 scan flops and chains of 722, over the limit of 700. The plan forbids
test logic on a macro's address, control and data path, and a scan flop's multiplexer sits on that
path when the flop is the request register that drives the macro pin. The scan replacement hook
now keeps those registers plain as well as the capture registers (``flow/scripts/scan_replace.tcl``),
and the partition was placed again with the RTL of commit e98092c, which had itself shed about 400
flops in the CFAR and the register block.

.. list-table::
   :header-rows: 1

   * - figure
     - ``beam-05.rst``
     - this run, placed
     - this run, after the tree
   * - flops kept plain (capture, request, crossing)
     - 224, 0, 86
     - 224, 128, 86
     -
   * - scan flops, chain length
     - 2,886, 722
     - 2,446, 612
     -
   * - setup WNS, TNS (slow)
     - +1.485 ns, 0
     - +1.465 ns, 0
     - +1.165 ns, 0
   * - hold WNS (both corners)
     - -0.673 ns
     - -0.753 ns
     - +0.038 ns
   * - cells, area
     - 23,745, 376,100 um2
     - 21,932, 341,494 um2
     - 22,955, 376,702 um2
   * - utilization at the floorplan, placed
     - 51.6%, 52.5%
     - 49.9%, 50.7%
     - 52.6%
   * - time on three threads
     - 7 min 20 s
     - 6 min 11 s from synthesis
     - 1 min 47 s

The worst setup endpoints placed are ``bist_done`` (1.47 ns to spare) and the CFAR's running sums
``u_cfar.lag_sum[1][11..21]`` (7.85 ns of arrival), and after the tree the same sums lead with
1.16 ns.

Misses
------

* The floorplan utilization is 49.9%, under the check's 50 to 54%: the RTL shrank by 3.4% after the
  outline was set. The strip length follows from the synthesized area at RTL freeze:
  (cells with scan + 627,870 um2) / 0.52 / 555.66 um.
* After the tree, 25 pins of the memories were over their 0.6 ns slew limit, the worst
  ``u_window.u_macro/A_DIN[13]`` at 0.86 ns, behind the hold buffers that the repair put in front of
  them. The tree hook now repairs slew and load again after the timing repair, and the tree step run
  again left no slew, load or fanout miss, with the same setup and hold slack (+1.165 ns, +0.038 ns)
  and ten more cells.
* The placed database left 4,192 supply pins of repair, port and scan buffers unconnected, because
  the flow joins new cells to the supplies only at its final report. A hook after detailed placement
  (and the tree and repair hooks) now runs ``global_connect``; detailed placement run again on this
  database left none, and ``scripts/check_supply.tcl`` passed on it.
