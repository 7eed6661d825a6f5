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

Sign-off (``signoff run signoff/mtd_beam.toml -j 10``, ``build/checks/signoff_beam``)::

   PASS  lock design size structure equiv placement grid crossings antenna parasitics slack corners
         bench coverage routing macros constrained clocks exceptions sdc lvs drc
   FAIL  electrical   capacitance u_weights.u_macro/A_DOUT[25] 74.79 fF (at most 64) at the slow corner,
                      67 fF at the typical one

Setup and hold now pass in every mode at every corner, and so does the clock-pin slew. The one
remaining miss is the weight memory's output bit 25: its capture register sits 311 um from the pin,
and the repair does not buffer a macro's output here. The plan puts every capture register at its
macro's pins; the next layout pass places them there.
