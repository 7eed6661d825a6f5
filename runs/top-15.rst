Top with diodes at the memory inputs
====================================

The top's RTL, constraints and partition are release 1.3's. The flow now places a diode beside
every memory input but the clocks before global routing (``flow/scripts/block_antennas.tcl``;
implementation plan, Antennas), and ``make antenna-gds`` measures the antenna ratios on the top's
GDS. The build was made in an empty build folder of commit 341ad67 on eight threads, the
partition first and then the top; later commits change only comments of the flow's scripts, the
check's script and documents.

Partition
---------

``make eco-beam abstract-beam build/views/base/mtd_beam.lef`` laid the partition out afresh, and
its sign-off run (``make signoff-beam SIGNOFF_JOBS=6``, which runs ``signoff run
signoff/mtd_beam.toml -j 6 --record``, ``build/checks/signoff_beam``, 132 minutes, beside the top's
layout) gave::

   PASS  coverage     3 of 3 items passed, 1875 s
   PASS  mutants      2 of 2 items passed, 7879 s
   figures: ... power_mw=8.8677 ... setup_slack_ns=0.13189 hold_slack_ns=0.081946 ...
   SIGNOFF PASS mtd_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote its 17 figures to ``runs/signoff.csv``, and every one equals what
``runs/beam-21.rst`` had written there, so the file did not change, and the layout picture
written from this build is byte for byte the committed one. The partition is release 1.3's.

Top
---

Global route (``5_1_grt.log``)::

   [INFO FLW-0120] 1413 diodes at hardened blocks' pins, 1128 of them at memory inputs
   [INFO FLW-0122] memory input diodes: 29.0 um from their pins on average, 54.9 um at most

Legalizing the diodes moved the placed cells by 1.5 um on average and 53.3 um at most. Global
routing had no overflow on any layer; after its repair the flow's estimate gave a worst setup slack
of +0.204 ns against its margin of 0.2 ns, and its antenna repair added 163 jumpers and 17 diodes.
Detailed routing took 41 minutes. Post-route repair (``6_0_eco.log``)::

   [INFO FLW-0146] clk: partitions' registers at 3.505 ns, top registers from 3.634 to 3.530 ns, 1 stages removed
   [INFO FLW-0142] 1 macro outputs given a buffer beside the pin
   [INFO FLW-0149] 9 delay cells on nets over 150 um given a buffer
   [INFO FLW-0156] 0 weak drivers of long nets on paths within the setup margin given a buffer
   [INFO FLW-0140] 92 nets routed again

The repaired top has 22,667 cells other than fill (``scripts/cell_kinds.tcl``), 1,474 of them
diodes.

Antennas on the GDS
-------------------

``make antenna-gds ANTENNA_THREADS=2`` with the script of commit 6e8a7b8 (``build/checks/antenna_gds``,
35 minutes beside the top's sign-off run)::

   antenna: gate at (2177.215, 410.625) to (2177.345, 411.610) of mtd_beam, in mtd_beam/RM_IHPSG13_1P_256x32_c2_bm_bist/RM_IHPSG13_1P_ROWREG6/RSC_IHPSG13_DFNQMX2IX1: 217.4 from Metal3 on, against 200: stands
   antenna: gate at (2177.215, 412.650) to (2177.345, 413.210) of mtd_beam, in mtd_beam/RM_IHPSG13_1P_256x32_c2_bm_bist/RM_IHPSG13_1P_ROWREG6/RSC_IHPSG13_DFNQMX2IX1: 217.4 from Metal3 on, against 200: stands
   antenna: gate at (2188.945, 393.825) to (2189.075, 394.810) of mtd_beam, in mtd_beam/RM_IHPSG13_1P_256x32_c2_bm_bist/RM_IHPSG13_1P_COLDEC2/RSC_IHPSG13_DFNQMX2IX1: 204.5 from Metal3 on, against 200: stands
   antenna: gate at (2188.945, 395.850) to (2189.075, 396.410) of mtd_beam, in mtd_beam/RM_IHPSG13_1P_256x32_c2_bm_bist/RM_IHPSG13_1P_COLDEC2/RSC_IHPSG13_DFNQMX2IX1: 204.5 from Metal3 on, against 200: stands
   antenna: gate at (4423.250, 1244.190) to (4423.380, 1244.610) of yuhina_mtd, in yuhina_mtd/sg13g2_dfrbpq_1: 202.4 from Metal3 on, against 200: stands
   antenna: gate at (4423.250, 1245.780) to (4423.380, 1246.200) of yuhina_mtd, in yuhina_mtd/sg13g2_dfrbpq_1: 202.4 from Metal3 on, against 200: stands
   antenna: gates over 200: 6, over 220: 0, items of other rules: 0
   ANTENNA PASS

A first run of the same check on the same GDS, with the script of commit 747092f, had given the
same six ratios and verdict, with no cell named for the partition's gates.

Each pair of gates is one poly line over two diffusions, so the six gates are three inputs. The
first two inputs are inside the partition, whose items KLayout reports once in the partition's
coordinates, so they stand for all four partitions: they lie in the weight memory's row address
register and column decoder cells, beside its address pins, whose nets inside the partition have
no diode. The third is the D input of ``u_bank0.rd_data[19]``, the capture flop of a bank's read
data, driven by the memory's output pin alone. None is over the allowance of 220; they are listed
in ``signoff/pending`` (antenna_gds). The net into bank 1's BIST address pin 7, which a measurement of
release 1.3's GDS with the same deck (not repeated in this build) put at 228 against 200 on Metal3,
is not among them.

Sign-off
--------

``signoff run signoff/yuhina_mtd.toml -j 8 --record`` (``build/checks/signoff_top``), started when
the partition's run had ended::

   PASS  slack        60 of 60 items passed, 1321 s
   PASS  lvs          11 of 11 items passed, 3233 s
   PASS  gatesim      24 of 24 items passed, 4012 s
   PASS  drc          3 of 3 items passed, 4718 s
   PASS  mutants      2 of 2 items passed, 7439 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=4.092e+05 ... power_mw=55.978 period_ns=10 setup_slack_ns=0.10027 hold_slack_ns=0.04638 ...
   SIGNOFF PASS yuhina_mtd: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 124 minutes, beside the GDS antenna check and, at its end, CI's run of ``make ci``.
Every check passed, as in ``runs/top-14.rst``, and ``record`` wrote its 20 figures to
``runs/signoff.csv``. Coverage is 99.89% of lines and 99.35% of branches, mutants 86.7% of all and
75% of control (26 of 30 and 15 of 20), as in ``runs/top-14.rst``. Static drop in ``func`` is 0.256%
on VSS and 0.188% on VDD.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``top-14``)
     - ``top-15``
   * - setup, hold at sign-off
     - +0.009 ns, +0.048 ns
     - +0.100 ns, +0.046 ns
   * - power, ``func`` (top with its partitions)
     - 55.91 mW
     - 55.98 mW
   * - cell area
     - 402,588 um2
     - 409,198 um2
   * - wire length
     - 1,992,230 um
     - 2,011,650 um
   * - static drop, ``func``, VSS
     - 0.246%
     - 0.256%

The worst setup path, +0.100 ns in ``func`` and ``bist`` at the slow corner, runs from
``u_registers.engine_start`` to ``gen_receiver[3].u_receiver.u_fifo.entry[0][11]``. The path into
the bank address that bound release 1.3's top at +0.009 ns is no longer the worst; the placement
around the banks changed with the diodes, so that figure is not a measured effect of the diodes
alone.

Flat timing
-----------

``make flat-timing`` on the two sign-off runs above (``build/checks/flat_timing``, 10 minutes): the
top's netlist with its four partitions, each with its own extracted parasitics, every mode at both
corners. No mode has a setup or hold violation at either corner.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - +0.100 ns
     - +0.148 ns
     - +3.262 ns
     - +0.040 ns
   * - ``shift``
     - +2.409 ns
     - +0.148 ns
     - +7.249 ns
     - +0.040 ns
   * - ``bist``
     - +0.100 ns
     - +0.148 ns
     - +3.262 ns
     - +0.040 ns

The worst fast-corner hold path ends at ``wx_out[7]`` (+0.040 ns; +0.012 ns in release 1.3). The
level means of ``clk`` lie within 0.072 ns of the top's at the slow corner (top 3.533 ns,
partitions 3.461 to 3.530 ns) and 0.073 ns at the fast corner (top 1.550 ns, partitions 1.594 to
1.623 ns); those of ``ring_clk`` within 0.075 and 0.085 ns.

The project's checks of the final databases: ``make macro-pins`` (``macro_pins: 0 failed`` at both
levels), ``make floorplan-final-check`` (FLOORPLAN CHECK PASSED), ``make scan-shift-top`` (PASS, 20
chains, 216 s) and ``make ir-bist-top SIGNOFF_JOBS=2``: static drop under BIST 143.90 mW and 0.299%
(3.59 mV), each partition counted with its own run's power. ``make gating-test``, ``make handoff``
and the partition's BIST drop were not run in this build; the RTL, and so the synthesized netlists
that the gating test reads, and the partition are release 1.3's.
