Partition routed, first pass
============================

The partition RTL of commit c5680be was taken from placement to GDS with ``make final-beam`` on
eight threads (``THREADS=8``), with the lockup-latch stitching of commit 623a0c3, and its routed
database was then judged by ``signoff run --only`` over the logic, layout, deck and timing checks
(``-D variant=trial1`` on a copy of the results). Placement took 4 min, the tree 2 min, global
route 3 min 25 s, detailed route about 9 min, the whole flow 25 min.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - final
   * - setup WNS (slow, flow constraints)
     - +0.84 ns
     - +0.71 ns
     - +1.24 ns
   * - hold, flow's own count
     - +0.05 ns
     - -0.307 ns at ``u_store_a.u_macro/A_DIN[15]``
     - 35 endpoints
   * - global-route overflow
     -
     - 0 (Metal2 30%, Metal3 35%)
     -
   * - antenna violations
     -
     - 39, 10, then 0 after repair
     - 0 (sign-off ``antenna``)

Sign-off, by check::

   PASS  size, equiv, antenna, grid, placement, routing, parasitics, corners, macros
   FAIL  structure    unread_input: test_mode
   FAIL  crossings    87 crossings with no [[crossing]] entry (the ring bridge)
   FAIL  electrical   slew u_store_a.u_macro/A_DIN[63] 0.6035 ns (at most 0.5952);
                      capacitance u_weights.u_macro/A_DOUT[25] 83.39 fF (at most 64)
   FAIL  slack        hold/func/slow -0.557 ns, u_store_b.data_q[47] to u_store_a.u_macro/A_DIN[15], 27 endpoints
                      hold/shift/slow -1.251 ns, u_ring_bridge.request to u_ring_bridge.u_request_sync.first, 86 endpoints

Causes and fixes
----------------

The tree builder balanced the four memories against the registers with a chain of 16 delay
buffers, which left the macros' clock pins 0.5 ns after the registers (``report_clock_latency``:
2.21 ns at ``u_store_a.u_macro/A_CLK`` against 1.70 ns at the capture registers). Every hold miss
in ``func`` and ``bist`` is at a pulse store's data input, and the read path loses the same 0.5 ns.
``post_cts.tcl`` now cuts that chain back until every macro clock arrives 0.5 ns before the
registers' mean (``MEMORY_CLOCK_LEAD``); on this database six of the delay buffers go, hold rises to
+0.24 ns before repair and setup stays at +0.84 ns. The slew miss is on the hold buffers in front of
the stores, which the earlier macro clock makes unnecessary.

The ``shift`` constraints timed the ring bridge's functional crossings as synchronous paths, since
both clocks are pulsed in phase while shifting. Those endpoints now keep the functional bound with no
hold check in ``shift`` too; chain hops between the clocks end on scan data pins and stay timed.

The scan shift check found the 20 lockup latches between flops of one clock, and none at the 19 real
hops between ``clk`` and ``ring_clk``: the stitcher looked the ring-clock flops up by the timer's
names, in which brackets are not escaped, while the database's are. The flops are now keyed by the
database's names.

``test_mode`` reaches no logic in the partition, whose resets arrive retimed by the top; it is listed
as an unread input with that reason. The ring bridge's crossings are listed as two synchronizer
entries, one reset entry and two qualified buses; the chain that ends on a ring-clock flop before
``scan_out`` is listed as static.

LVS passed on this database (12 of 12 items, 2,380 s). Not run on it: the bench, coverage, mutants,
gate-level simulation, power and IR drop. Its DRC run was stopped after 50 minutes in the deck's
extra rules, once the next database was routed, and gave no result.
