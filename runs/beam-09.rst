Partition routed with early memory clocks
=========================================

The partition RTL of commit c5680be went from placement to GDS with ``make final-beam`` on eight
threads, with the lockup latches keyed by the database's flop names (19, one at each of the 19 hops
between ``clk`` and ``ring_clk``) and the memory clocks cut 0.5 ns ahead of the registers (five of
the tree's delay buffers removed, the latest macro clock at 2.49 ns against a register mean of
2.99 ns after the tree). The slew and load margins of 20% came after this run. It was then judged by
the full ``signoff run`` (``-j 8``), which was stopped after 95 minutes, in its gate-level runs and
the deck's extra DRC rules, once the post-route repair of ``beam-10.rst`` was ready.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figure
   * - placement
     - 7 min 30 s
     - chains 612, 612, 612, 610
   * - tree with repair
     - 1 min 53 s
     - setup +0.84 ns, hold +0.05 ns (flow)
   * - global route with repair
     - 4 min 58 s
     - no overflow; hold -0.382 ns before repair, +0.053 ns after; antenna violations 40, 10, 1, 0
   * - detailed route
     - 22 min 49 s
     - 0 violations
   * - final report
     - 3 min 38 s
     - setup +1.30 ns; 37 hold endpoints below the flow's margin

Sign-off, by check (``build/checks/signoff_beam_base``)::

   PASS  lock design size structure equiv antenna parasitics placement corners crossings grid
         routing coverage bench lvs exceptions constrained sdc macros power ir
   FAIL  slack        hold/func/slow -0.195 ns, u_window.data_q[59] to u_window.u_macro/A_DIN[19];
                      27 endpoints, all at memory data inputs (macro hold time 0.75 ns at the slow corner)
   FAIL  electrical   slew u_store_a.u_macro/A_DIN[49] 0.6014 ns (at most 0.5952);
                      capacitance u_weights.u_macro/A_DOUT[25] 74.82 fF (at most 64)
   FAIL  clocks       slew at u_store_a.addr_q[7]/CLK 245.86 ps at the typical corner (at most 150)
   not finished: gatesim, mutants, drc

IR drop with the partition's 43 VDD and 44 VSS TopMetal1 pins as the sources: 0.05% on VDD and 0.08%
on VSS (``ir/VDD.log``, ``ir/VSS.log``). The bench's twelve runs took 476 s. Eighteen gate-level
runs from random starts failed in the plot monitor at 5 ns, before the first clock edge in reset had
cleared the registers; the monitor now judges the port from the second edge (commit fbc706a).

Causes
------

The memory inputs need 0.75 ns of hold at the slow corner. The flow repaired them against its own
extraction after global route, and sign-off's, 12% heavier at the slow corner, left 27 endpoints
short by up to 0.2 ns. The weight memory's capture register ``rd_data[25]`` was placed 311 um from
its pin, toward the multiplier, which loads ``A_DOUT[25]`` with 75 fF. ``u_store_a.addr_q[7]`` was
left by the tree on a 1.4 mm trunk net, between four leaf buffers.

All three are repaired on this routed database by the post-route stage of ``beam-10.rst``, on
sign-off's parasitics. The slew and load margins (``SLEW_MARGIN``, ``CAP_MARGIN`` of 20) take the
extraction gap into the next full run of the flow.
