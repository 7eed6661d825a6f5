Partition rebuilt from an empty build and signed off
====================================================

The partition was laid out again from an empty build folder with the committed flow, on the frozen
outline (3724.80 x 517.86 um), RTL of commit e50d5e8. Each make target ran on its pinned thread count
(``make final-beam`` on eight, ``make eco-beam`` on six), the views on one corner a session.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figure
   * - synthesis
     - 0 min 15 s
     - 19,207 cells (sign-off's count), 17,700 logic cells
   * - floorplan
     - 0 min 10 s
     - 52.0% utilization
   * - placement
     - 2 min 7 s
     - 2,220 single-load tie cells merged into 483; chains 612, 612, 612, 610 with 27 lockup latches
   * - tree with repair
     - 0 min 58 s
     - four delay buffers removed and three stages added on the memory branch, macro clocks 2.587 to 2.704 ns against a register mean of 3.117 ns; setup +0.284 ns, hold +0.051 ns (flow)
   * - global route with repair
     - 1 min 24 s
     - no overflow; setup +0.05 ns (flow)
   * - detailed route
     - 5 min 11 s
     - 0 violations, 0 antenna violations
   * - post-route repair on sign-off's parasitics
     - 6 min 24 s
     - before it setup -0.41 ns and hold -0.12 ns; 4 memory outputs buffered, 32 hold buffers, 12 slew and load buffers, 8 setup endpoints, 253 nets routed again

First sign-off attempt (``build/checks/signoff_beam``, stopped after its electrical check had failed)::

   FAIL  electrical   25 of 28 items passed, 405 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store_b.u_macro/A_DOUT[45] 64.56 fF (at most 64)

**Cause.** The pulse store output ``A_DOUT[45]`` drives its capture register 240 um away (the macro
pin at 1732, 150 um, the flop at 1537, 104 um). The repair buffered only macro outputs that the
parasitics before it put over the limit, and this net, routed again beside new cells, came out at
64.56 fF against 64. **Fix.** The repair now buffers every SRAM output at 90% of the kit's 64 fF or more
(``ECO_MACRO_LOAD_PCT``); on this database that took four outputs. The same check also showed that
OpenSTA's ``report_check_types -violators`` printed nothing for this pin while the plain report
listed it, so the repair reads each macro output net's capacitance itself.

Second attempt, the whole run (``make signoff-beam SIGNOFF_JOBS=8``, that is
``signoff run signoff/mtd_beam.toml -j 8 --record``, ``build/checks/signoff_beam``, 41 minutes)::

   SIGNOFF PASS mtd_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   28 of 28 items passed, 237 s
   PASS  slack        63 of 63 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 1585 s
   PASS  rtl          7 of 7 items passed, 1685 s
   PASS  mutants      2 of 2 items passed, 2457 s

The ``rtl`` check passed in the whole run, with the random cycles that had stopped beam-13 with an
ERROR, so its 'tool:' row is gone from ``signoff/pending``. Before the run it passed alone on the
routed netlist (``build/checks/beam_rtl_try``, 8 of 10,759 points on random cycles).

.. list-table::
   :header-rows: 1

   * - figure
     - beam-13
     - beam-14
   * - setup slack, ``func`` and ``bist`` (slow corner)
     - +0.065 ns
     - +0.047 ns
   * - hold slack (fast corner)
     - +0.020 ns
     - +0.016 ns
   * - electrical
     - 1 slew miss (1.052 ns against 0.595)
     - 28 of 28
   * - cells as placed (sign-off)
     - 21,457
     - 21,468
   * - cell area
     - 368,594 um2
     - 368,813 um2
   * - utilization, routed
     - 54.3%
     - 54.3%
   * - ``clk`` register mean, slow corner (sign-off)
     - 2.50 ns
     - 2.500 ns
   * - power, ``func``
     - 26.82 mW, IR 0.131%
     - 26.79 mW, IR 0.125%
   * - power, ``bist`` (``make ir-bist-beam``)
     - 45.79 mW, IR 0.132%
     - 45.75 mW, IR 0.126%
   * - coverage, lines and branches
     - 98.55%, 97.68%
     - 98.55%, 97.68%
   * - mutants, all and control
     - 90%, 80%
     - 90%, 80%
   * - verdict
     - SIGNOFF FAIL (electrical, rtl)
     - SIGNOFF PASS

Views of the repaired partition (``make abstract-beam``) are written on sign-off's extraction of the
same database: the slow mean of ``clk`` behind an ideal edge at the pin is 2.373 ns, against 2.330 ns on
the flow's own extraction of the same routed database, and 2.427 to 2.620 ns with a transition of
0.1 to 0.8 ns at the pin (``build/views/mtd_beam_slow_latency.txt``).

Scan shift (``make scan-shift-beam``): PASS, 4 chains, 2,446 scan flops and 27 lockup latches, 56 s.
The floorplan check of both final databases (``make floorplan-final-check``) passes.

Cells by kind (``scripts/cell_kinds.tcl`` on ``eco/6_final.odb``): logic 14,820, flops 2,884,
placement and timing buffers 1,560, clock tree 643, ties 483, fan-out buffers 452, hold buffers 344,
slew and load buffers 148, port buffers 76, scan 35, diodes 23, macros 4; 21,472 in all.

The ``bist`` bench run passes on the final netlist in the gate-level check (``gatesim``, in ``build/checks/signoff_beam/gatesim/final``), with 14,718 cycles from the start frame to the poll that shows all done in each of its four starts (all ones and three random seeds), as on the RTL.
