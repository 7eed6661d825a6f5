Top routed, first full pass
===========================

The top RTL of commit 5bdc110 went from its floorplan to GDS on six threads with the partition views
of ``beam-09.rst`` (the LEF is the same, byte for byte, as that of the repaired partition of
``beam-10.rst``), the weather stages off the chains and no diodes at the west sample pins. The GDS
merges the repaired partition.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figure
   * - floorplan with scan replacement
     - 45 s
     - kept off the chains: 256 capture, 112 request, 414 crossing and 216 weather registers
   * - placement with setup repair
     - 24 min 36 s
     - chains 4 x 586, 10 lockup latches
   * - tree with repair
     - 4 min 37 s
     - setup +0.01 ns, hold +0.05 ns (flow); the hit banks' clocks already 1.05 ns ahead of the registers, so no delay buffer was cut
   * - global route with repair
     - 8 min 50 s
     - 259 project diodes; no overflow; antenna violations 368, then 92, 30, 25 and 12 after jumpers and diodes; hold +0.050 ns after repair
   * - detailed route
     - 1 h 5 min 55 s
     - 0 violations; five antenna rounds, each with one violation and one diode, then 0
   * - final report
     - 10 min 27 s
     - setup +0.22 ns, 2 hold endpoints under the flow's margin; flow's IR drop 0.51%

Sign-off (``signoff run signoff/yuhina_mtd.toml -j 8``, ``build/checks/signoff_top``)::

   PASS  lock design size structure equiv bench coverage parasitics corners placement grid gatesim
         power ir clocks exceptions constrained sdc antenna routing macros
   FAIL  crossings    the chain entry named u_ring_reset_sync.second, on which no chain ends in this layout
   FAIL  electrical   slew 2.651 ns at u_bank2.addr_q[8]/D (at most 2.507); 625.2 fF on the port buffer
                      output2439 (at most 600)
   FAIL  slack        setup -0.341 ns (slow), u_engine.run_active to u_bank3.addr_q[4], 6 endpoints;
                      hold -0.0004 ns (fast), scan_in[6] to u_beam1/scan_in[2]
   FAIL  rtl          867 RTL registers without a partner (below)
   FAIL  mutants      only on the pending row of the earlier bench, which is now removed; both bars pass
   not finished: drc (still in the deck's main rules after 2 h), lvs (extraction done, no comparison
   reported), levels and record, when this pass ended at 03:50

The mutants of the top, drawn over the whole design, were run on their own with the bench of commit
e12e8bf (``--only lock,design,bench,mutants -j 6``, ``build/checks/mut_top``, 3,019 s): 86.7% of all
(26 of 30, one more proved equivalent) and 85% of control (17 of 20), both over their bars. The
survivors are a BIST fail count's saturation and a BIST read enable (no kit memory fails), a
receiver's credit reset, a pulse store's read select, and three dwell-bit and abort conditions of
the sample input and the hit bank writer that a conforming partition never shows at its ports.

The ``rtl`` check fails: 867 registers of the RTL have no partner in the final netlist, first the
hit banks' data request registers. The hit bank writer repeats a record's hit byte in all eight
lanes, so those registers come in equal sets of eight and synthesis keeps one of each. The bench
passes on this netlist from every start (``gatesim``).

The scan shift check (``make scan-shift-top``) traced and shifted all 20 chains of this database with
the repaired partition linked under its four copies: 12,128 scan flops, 86 lockup latches, every one
at a change of clock, no chain on a synchronizer's first stage, 557 s.

Static drop in ``func`` (``--only power,ir,levels``, ``build/checks/ir_func_top``, each partition
counted at the 26.47 mW of its own run): 143.9 mW on the workload, 0.358% on VDD and 0.296% on VSS
(4.3 mV) against 1.0%, fed only at both ends of the TopMetal2 straps. Its ``levels`` check fails, since
the partition's run says FAIL.

Static drop in ``bist`` (``signoff/yuhina_mtd_bist.toml``, each partition counted at its own BIST
power of 45.3 mW, fed only at both ends of the 34 TopMetal2 straps of each rail): 228.5 mW, 0.443%
(5.3 mV) against 1.0%.

The floorplan check of both final databases (``make floorplan-final-check``) passes: the partition
at 52.0% at the floorplan and 54.8% when routed, the top's cells at 17.9% of the core outside the
partitions, channels of 79.38 um between the strips, every macro keep-out free, pins on their sides
and every chain from its ``scan_in`` to its ``scan_out`` within 700 flops.
