Partition with delay cells buffered on long nets
================================================

The routed database of ``runs/beam-18.rst`` (variant ``base``) was repaired again with the post-route
repair of commit 1872eb8: each new hold delay cell whose net spans more than 150 um now gets a buffer
beside it that drives the net. ``make eco-beam`` on six threads, in the build folder of this pass,
then ``make abstract-beam`` (one corner a session). This is the partition that the top of
``runs/top-13.rst`` is laid out and signed off with.

::

   [INFO FLW-0141] 1 register clock pins given a buffer of their own
   [INFO FLW-0149] 8 delay cells on nets over 150 um given a buffer
   [INFO FLW-0145] 3 new buffers on long nets sized up
   [INFO FLW-0140] 592 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The two BIST address pins of ``beam-19`` (``u_weights.u_macro/A_BIST_ADDR[1]`` 0.8967 ns and
``u_window.u_macro/A_BIST_ADDR[0]`` 0.7401 ns at the slow corner, each behind a
``sg13g2_dlygate4sd3_1`` that drove about 400 um) are among the eight.

Sign-off (``signoff run signoff/mtd_beam.toml -j 7 --record``, ``build/checks/signoff_beam``,
64 minutes)::

   PASS  electrical   28 of 28 items passed, 361 s
   PASS  slack        63 of 63 items passed, 362 s
   PASS  power        4 of 4 items passed, 1712 s
   PASS  gatesim      24 of 24 items passed, 2003 s
   PASS  mutants      2 of 2 items passed, 3820 s
   figures: ... power_mw=8.8677 period_ns=10 setup_slack_ns=0.13189 hold_slack_ns=0.081946 ...
   SIGNOFF PASS mtd_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, equiv, crossings, placement, grid, parasitics,
electrical, slack, corners, routing, antenna, bench, clocks, constrained, exceptions, sdc, coverage,
drc, lvs, power, macros, rtl, ir, gatesim, mutants and goals. ``record`` wrote its 17 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``beam-14``)
     - beam-20
   * - power, ``func`` (``power_mw``; ``scripts/power_table.py``)
     - 26.791 mW
     - 8.868 mW: clock tree buffers 4.760, clock gates 0.178, flops and latches 3.465, memories 0.089,
       other logic 0.376
   * - power and static drop, ``bist`` (``signoff run signoff/mtd_beam_bist.toml --only power,ir``)
     - 45.751 mW, 0.126%
     - 28.422 mW, 0.077% (0.918 mV, VSS)
   * - setup, hold (sign-off)
     - +0.047 ns, +0.016 ns
     - +0.132 ns, +0.082 ns
   * - cells as placed (``scripts/cell_kinds.tcl``)
     - 21,472
     - 19,553: logic 12,425, flops 2,884, placement and timing buffers 1,284, clock tree 1,043,
       hold buffers 593, fan-out buffers 492, ties 459, clock gates 122, slew and load buffers 115,
       port buffers 77, scan 28, diodes 17, post-route repair buffers 10, macros 4
   * - ``clk`` register mean behind an ideal edge, slow corner (``mtd_beam_slow_latency.txt``)
     - 2.373 ns
     - 2.323 ns

``scripts/macro_pins.tcl`` on this database passed (``make macro-pins``: 0 failed), and so did the
floorplan check of the final databases (``make floorplan-final-check``: FLOORPLAN CHECK PASSED).
