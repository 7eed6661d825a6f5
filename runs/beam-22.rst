Partition with pair writes
==========================

The partition's sample input keeps the even cell of a pair and writes both cells into the pulse
store as one word (commit 02ecefa, ``runs/rtl-03-pair-writes.rst``), and the scan stitcher ends no
chain on a ``ring_clk`` flop or on a ``clk`` flop that takes data from one (commit 029022a). The
partition was laid out afresh in the build folder of this session from the sources of commit
a60859f: ``make final-beam`` on eight threads (29 minutes from the floorplan, whose synthesis and
floorplan, made at commit 02ecefa from the same RTL, were kept), ``make eco-beam`` on six (24
minutes), and the views one corner a session (``make build/views/base/mtd_beam.lef`` and ``make
abstract-beam``). Later commits change only the sign-off configuration of the top, scripts that
read finished databases, records and documents.

A first layout of the same RTL, with the stitch of commit 58a2e26, ended chain 0 on
``u_ring_node.valid_s1``; its sign-off run was stopped after ``crossings`` failed in ``func`` and
``bist`` on ``u_ring_node.valid_s1`` (``ring_clk``) to ``scan_out[0]`` (``clk``). With the new rule
the stitch logged::

   [INFO FLW-0118] chain 0: 6 flops moved from its end to its start, which now ends at u_doppler.weight_q_one\[0\]$_DFFE_PP_
   [INFO FLW-0114] chain 0: 620 flops
   [INFO FLW-0114] chain 1: 620 flops
   [INFO FLW-0114] chain 2: 620 flops
   [INFO FLW-0114] chain 3: 618 flops
   [INFO FLW-0115] 25 lockup latches

Detailed routing left no violation, and the flow's final report gave a worst setup slack of
+0.37 ns. Post-route repair (``6_0_eco.log``)::

   [INFO FLW-0142] 1 macro outputs given a buffer beside the pin
   [INFO FLW-0149] 1 delay cells on nets over 150 um given a buffer
   [INFO FLW-0144] 1 drivers over a slew or load limit sized up
   [INFO FLW-0145] 4 new buffers on long nets sized up
   [INFO FLW-0140] 686 nets routed again

The repaired partition has 19,247 cells (``scripts/cell_kinds.tcl``), 2,946 of them flops against
2,884 in release 1.1. ``scripts/scan_chains.py`` counts 2,478 scan flops and 158 memory request
registers off the chains, against 2,446 and 128 in its count of ``runs/beam-14.rst``; the sample
input's write word is 32 flops wider.

Sign-off
--------

``signoff run signoff/mtd_beam.toml -j 7 --record`` (``build/checks/signoff_beam``, 145 minutes,
beside the top's layout and post-route repair for its first 70 minutes)::

   PASS  crossings    8 of 8 items passed, 644 s
   PASS  slack        63 of 63 items passed, 656 s
   PASS  bench        16 of 16 items passed, 1209 s
   PASS  lvs          12 of 12 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 2053 s
   PASS  coverage     3 of 3 items passed, 2281 s
   PASS  power        4 of 4 items passed, 2303 s
   PASS  gatesim      24 of 24 items passed, 4758 s
   PASS  rtl          7 of 7 items passed, 4796 s
   PASS  mutants      2 of 2 items passed, 8681 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   figures: bench_dwell_cycles=36798 ... bench_bound_pulse7_overruns=0 ... cell_area_um2=3.6891e+05 wire_length_um=1.2052e+06 power_mw=8.9375 period_ns=10 setup_slack_ns=0.21094 hold_slack_ns=0.096787 ...
   SIGNOFF PASS mtd_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote 18 figures to ``runs/signoff.csv``, one more than before: the bench's
``bound_pulse7_overruns``, 0 (the sum over the four partitions). Coverage is 98.55% of lines and
97.78% of branches, and mutants 90% of all and 85% of control (27 of 30 and 17 of 20; release 1.3
had 26 of 30 and 17 of 20). The mutant set aside is the request flop of store B's bit mask, stuck
at 1: the mask is now all ones, so the flop differs only before its first load, while the macro is
idle. The survivors are in the CFAR's window read enable, the BIST fail flag, the Doppler engine's
valid-pair count and, in control logic, the sample input's dwell and pulse 7 state and the CFAR's
lead removal.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``beam-21``)
     - ``beam-22``
   * - setup, hold at sign-off
     - +0.132 ns, +0.082 ns
     - +0.211 ns, +0.097 ns
   * - power, ``func`` (the top's workload)
     - 8.87 mW
     - 8.94 mW
   * - cell area
     - 366,590 um2
     - 368,907 um2
   * - wire length
     - 1,238,980 um
     - 1,205,186 um
   * - workload's dwell latency (``bench_dwell_cycles``)
     - 37,298 cycles
     - 36,798 cycles

The workload's closing report leaves 500 cycles earlier. The last pulse 7 of a dwell comes at one
sample a cycle there, and the engine at one tap now reads store B between its writes instead of
waiting for them.

Other checks of the same database
---------------------------------

- ``make ir-bist-beam`` (``build/checks/ir_bist_beam``): 28.46 mW under BIST, static drop 0.081%
  (release 1.3: 28.42 mW, 0.077%).
- ``make scan-shift-beam``: PASS, four chains of 620, 620, 620 and 618 flops, chain 0 with 25
  lockup latches, 205 s.
- ``make macro-pins``: 0 failed; ``make floorplan-final-check``: FLOORPLAN CHECK PASSED.
