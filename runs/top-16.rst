Top on the partition with pair writes
=====================================

The top's RTL and constraints are release 1.3's, with the flow of ``runs/top-15.rst`` (a diode
beside every memory input but the clocks) and the scan stitch rule of commit 029022a. It was laid
out afresh in the build folder of this session on the routed partition of ``runs/beam-22.rst``,
from the sources of commit a60859f: ``make synth-top`` and the flow to routing on eight threads
(63 minutes, beside the partition's post-route repair and sign-off run), ``make
build/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/base/6_final.odb`` and ``make eco-top`` (26
minutes). An earlier run of the top on the partition of the first stitch was stopped in detailed
routing when that partition was laid out again.

Layout
------

The stitch moved no flop of the top's own chains (chains 16 to 19: 594, 594, 594 and 591 flops).
Clock tree and global route (``4_1_cts.log``, ``5_1_grt.log``)::

   [INFO FLW-0133] clk: partitions' registers at 3.814 ns, top registers from 2.442 to 3.824 ns, 14 stages
   [INFO FLW-0133] ring_clk: partitions' registers at 2.783 ns, top registers from 2.653 to 2.753 ns, 2 stages
   [INFO FLW-0120] 1413 diodes at hardened blocks' pins, 1128 of them at memory inputs
   [INFO FLW-0122] memory input diodes: 28.3 um from their pins on average, 50.1 um at most

Global routing had no overflow on any layer, and after its repair the flow's estimate gave a worst
setup slack of +0.21 ns; its antenna repair inserted 141 jumpers. Detailed routing took 49 minutes
and left no violation. Post-route repair (``6_0_eco.log``)::

   [INFO FLW-0146] clk: partitions' registers at 3.452 ns, top registers from 3.642 to 3.434 ns, 2 stages removed
   [INFO FLW-0146] ring_clk: partitions' registers at 2.292 ns, top registers from 2.671 to 2.569 ns, 1 stages removed
   [INFO FLW-0148] ring_clk of u_beam0: registers 0.235 ns before the top's, 4 stages at its pin
   [INFO FLW-0148] ring_clk of u_beam1: registers 0.383 ns before the top's, 5 stages at its pin
   [INFO FLW-0148] ring_clk of u_beam2: registers 0.240 ns before the top's, 3 stages at its pin
   [INFO FLW-0148] ring_clk of u_beam3: registers 0.314 ns before the top's, 4 stages at its pin
   [INFO FLW-0149] 5 delay cells on nets over 150 um given a buffer
   [INFO FLW-0145] 6 new buffers on long nets sized up
   [INFO FLW-0143] 4 guides moved below TopMetal1
   [INFO FLW-0140] 109 nets routed again

The repaired top has 22,632 cells other than fill (``scripts/cell_kinds.tcl``), 1,470 of them
diodes.

Crossings
---------

A run of the sign-off command's layout and timing checks on this database (``--only`` with
``crossings`` among them, ``build/checks/top_early``) failed ``crossings`` in ``func`` and
``bist``: ``scan_in[12]`` (``clk``) to ``u_beam3.scan_in[0]`` (``ring_clk``), and the same for the
other three partitions. The stitch now moves the flops that may not end a chain to the chain's
start, so chain 0 of the partition starts with six ``ring_clk`` flops, and the partition's timing
view checks ``scan_in[0]`` against ``ring_clk``. Inside the partition ``scan_en = 0`` holds the
scan input off in those modes, and the partition's own ``crossings`` passed. The top's
configuration lists ``scan_in`` to ``u_beam*.scan_in`` as a crossing of scheme ``other`` in
``func`` and ``bist`` (commit 0e6419e), after which ``signoff run signoff/yuhina_mtd.toml --only
crossings`` passed with the note "listed with a reason, and not verified: other/scan_in". The
item stands in ``signoff/pending`` (scan_chain_start). Every other check of that run passed, with
setup +0.205 ns and hold +0.045 ns.

Antennas on the GDS
-------------------

``make antenna-gds ANTENNA_THREADS=4`` (``build/checks/antenna_gds``, 36 minutes)::

   antenna: gates over 200: 0, over 220: 0, items of other rules: 0
   ANTENNA PASS

No gate is over the limit of 200. In ``runs/top-15.rst`` two inputs of the partition's weight
memory stood at 217.4 and 204.5 and a bank's read-data capture flop at 202.4; the partition's own
memory inputs still have no diode, and the gates that a memory drives get none.

Sign-off
--------

``signoff run signoff/yuhina_mtd.toml -j 14 --record`` (``build/checks/signoff_top``, 69 minutes),
started when the partition's run had ended::

   PASS  crossings    11 of 11 items passed, 74 s
           note: listed with a reason, and not verified: other/scan_in
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        60 of 60 items passed, 382 s
   PASS  bench        16 of 16 items passed, 585 s
   PASS  power        4 of 4 items passed, 2008 s
   PASS  coverage     3 of 3 items passed, 2013 s
   PASS  gatesim      24 of 24 items passed, 2265 s
   PASS  lvs          11 of 11 items passed, 2532 s
   PASS  drc          3 of 3 items passed, 3494 s
   PASS  mutants      2 of 2 items passed, 4083 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_dwell_cycles=36798 ... bench_cap_dwell_cycles=69139 bench_cap_pass_cycles=36421 bench_bound_pulse7_overruns=0 ... cell_area_um2=4.0882e+05 wire_length_um=2.0317e+06 power_mw=56.243 period_ns=10 setup_slack_ns=0.20509 hold_slack_ns=0.045306 ...
   SIGNOFF PASS yuhina_mtd: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` wrote its 21 figures to ``runs/signoff.csv``. Coverage is 99.89% of lines and 99.34% of
branches, and mutants 86.7% of all and 75% of control (26 of 30 and 15 of 20, one control mutant
set aside by rule as changing only a RAM's idle pins), with the nine survivors of release 1.3 that
``signoff/pending`` lists (top_mutant_survivors). Static drop in ``func`` is 0.25%. The cap case's
closing report leaves 69,139 cycles after the last sample (69,639 in release 1.3), and its pass
takes 36,421 cycles, as before.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-15``
     - ``top-16``
   * - setup, hold at sign-off
     - +0.100 ns, +0.046 ns
     - +0.205 ns, +0.045 ns
   * - power, ``func`` (top with its partitions)
     - 55.98 mW
     - 56.24 mW
   * - cell area
     - 409,198 um2
     - 408,815 um2
   * - wire length
     - 2,011,650 um
     - 2,031,749 um

Flat timing
-----------

``make flat-timing`` on the netlists and parasitics of the two sign-off runs (the top's written by its
run above before its later checks)
(``build/checks/flat_timing``, 12 minutes)::

   FLAT func slow setup 0.205 hold 0.126
   FLAT func fast setup 3.214 hold 0.045
   FLAT shift slow setup 1.702 hold 0.126
   FLAT shift fast setup 7.065 hold 0.045
   FLAT bist slow setup 0.205 hold 0.126
   FLAT bist fast setup 3.214 hold 0.045

No mode has a violation at either corner. The level means of ``clk`` are 3.438 ns at the top and
3.409 to 3.470 ns in the partitions at the slow corner (within 0.032 ns), and 1.506 ns and 1.548
to 1.568 ns at the fast corner (within 0.062 ns); those of ``ring_clk`` lie within 0.058 ns of the
top's at the slow corner and 0.068 ns at the fast corner. ``scripts/port_budgets.py`` printed the
port-budget table of the integration notes from these reports: the closest groups are hold at
``wx_out`` at the fast corner (+0.089 ns) and setup from ``plot_ready`` at the slow corner
(+1.508 ns).

Other checks of the same build
------------------------------

- ``make ir-bist-top`` (``build/checks/ir_bist_top``, each partition counted at 28.5 mW): 144.29 mW
  under BIST, static drop 0.293%. A first run failed, started before the partition's sign-off run
  had written its report, whose power it reads.
- ``make scan-shift-top``: PASS, 20 chains; chain 16, the top's first, has 18 lockup latches.
- ``make macro-pins``: 0 failed at both levels; ``make floorplan-final-check``: FLOORPLAN CHECK
  PASSED (chains at most 620 flops, 18 lockup latches at the top).
- ``make handoff``: sixteen files in each of ``build/handoff/mtd_beam`` and
  ``build/handoff/yuhina_mtd``.
- ``make gating-test``: 24 passed, 0 failed.
- ``make reset-check``, ``make bist-fault-test``, ``make bist-all-test``, ``make model-test`` and
  ``tests/credit_hold/run``, on the RTL of commit 02ecefa, which later commits leave unchanged: all
  passed (reset check 114 of 114, model tests 88 of 88).
