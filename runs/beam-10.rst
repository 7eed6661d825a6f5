Partition repaired after routing
================================

The routed partition of ``beam-09.rst`` was repaired on sign-off's parasitics by the scripted stage
``flow/scripts/eco.tcl`` (``make eco-beam``, four threads), which writes the flow variant ``eco``.
It reads the routed database with the slow and fast SPEF of the sign-off run, gives each register
clock pin slower than 0.2 ns at the slow corner a clock buffer of its own, repairs slew and load,
then hold and setup, legalizes, routes again only the nets whose pins changed or moved, and repairs
antennas with a detailed route after each round.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before, on sign-off's parasitics
     - setup +0.94 ns, hold -0.20 ns; slew ``u_store_a.u_macro/A_DIN[49]``, load ``u_weights.u_macro/A_DOUT[25]``
   * - clock pins
     - 1 buffer (``u_store_a.addr_q[7]``)
   * - slew and load
     - 2 buffers on 16 nets
   * - hold
     - 66 endpoints, 45 hold buffers, +0.052 ns after
   * - routing
     - 193 nets routed again, 431 violations down to 0; one antenna violation, one diode, 0 after
   * - time
     - about 25 minutes to GDS

Sign-off (``signoff run signoff/mtd_beam.toml -j 10``, ``build/checks/signoff_beam``, 1 h 50 min on a
machine shared with the top's flow and sign-off)::

   SIGNOFF FAIL mtd_beam (not signed off): 25 passed; failed: mutants, gatesim, electrical, record
   PASS  lock design size structure equiv placement grid crossings antenna parasitics slack corners
         bench coverage routing macros constrained clocks exceptions sdc lvs drc power ir rtl
   FAIL  electrical   capacitance u_weights.u_macro/A_DOUT[25] 74.79 fF (at most 64) at the slow corner,
                      67 fF at the typical one
   FAIL  gatesim      0 of 24: every run from the random start seed1 aborts at 5 ns on the hit-bank
                      wrapper's BIST-enable assertion (u_bank2, in the top's RTL); the other 72 runs pass
   FAIL  mutants      90% of all (27 of 30) and 80% of control (16 of 20), both over their bars; the
                      item that fails is the pending row, which is now removed
   FAIL  record       runs/signoff.csv has no row for mtd_beam

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode (slow corner)
     - +0.938 ns (func, bist), +4.110 ns (shift)
   * - hold slack, every mode
     - +0.005 ns (slow), +0.041 ns (fast)
   * - clock latency and skew (clk, slow)
     - 2.435 ns mean, 0.572 ns skew, 0.394 ns at the port registers
   * - cells, cell area, utilization
     - 23,016 placed, 377,470 um2, 54.8% of the core (52.0% at the floorplan)
   * - wire length, vias
     - 1,159,619 um, 152,367
   * - power, ``func`` workload
     - 26.47 mW (13.6 mW clock)
   * - IR drop, ``func``
     - 0.076% (VSS), 0.051% (VDD), against 2%
   * - power and IR drop, ``bist`` (``signoff/mtd_beam_bist.toml``)
     - 45.30 mW from 5,650 to 153,210 ns of the BIST run, 0.077%
   * - coverage (partition RTL)
     - 98.54% of lines, 97.64% of branches

Setup and hold now pass in every mode at every corner, and so does the clock-pin slew. The load
miss is the weight memory's output bit 25: its capture register sits 311 um from the pin, and the
repair does not buffer a macro's output here. The plan puts every capture register at its macro's
pins; the next layout pass places them there. The gate-level failure is the top RTL's assertion
seeing a random start's registers before the reset has cleared them.
