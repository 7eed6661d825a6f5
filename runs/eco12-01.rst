eco12-01: the recorded ECO of release 1.2
=========================================

The ECO was made by ``make eco12`` at commit 66914e3 on the build of release 1.1 that ``make eco-top``
had made again on this machine at commit 118ba11 (the partition's release sign-off of the same build
gave SIGNOFF PASS with ``record`` 19 of 19, so its figures equal release 1.1's). Eight threads for
every layout step. The run stopped once at the first timing update of repair round 1 with an OpenSTA
abort (``ORD-2018`` in arrival seeding) on a database equal by MD5 to the trial's, which had passed the
same step four times; ``make eco12`` then went on from that round's input. The final DEF and netlist
equal those of ``eco12_trial12`` (``runs/eco12-trial.rst``) by MD5.

Edit (``eco_edit.txt``), proved by ``equiv`` in its second round::

   registers added: 7 (u_engine.run_pass_four, u_engine.run_pass_two, u_engine.run_vote_all,
                       u_registers.pass_bursts[0..2], u_registers.vote_all)
   registers with a new data function: 66
   clock gates with a new enable: 5 (clock_gate_31.gate clock_gate_31.gate_region_26 clock_gate_33.gate
                                     clock_gate_78.gate clock_gate_83.gate)
   registers whose next state still differs: 0
   cells added: 1101
   cells removed: 413

Placement, routing and repair (``6_0_eco_*.log``), worst slack on each phase's own timing::

   place     [INFO FLW-0160] 452421 start cells and 21099 start nets held
             [INFO FLW-0161] 1802 nets with new pins or cells, 666 of them with wires taken off
   repair 1  worst slack max -0.69   (sign-off's parasitics of the routed ECO)
             [INFO FLW-0172] 11 taps taken out
             [INFO FLW-0176] 57 nets changed by the repair, 56 of them with wires taken off
   repair 2  worst slack max -0.32
             [INFO FLW-0176] 37 nets changed by the repair, 27 of them with wires taken off
   repair 3  worst slack max 0.06
             [INFO FLW-0176] 22 nets changed by the repair, 18 of them with wires taken off
   fill      [INFO FLW-0162] 38683 fill cells taken out, 35719 put back, 2964 covered by new cells
             [INFO FLW-0167] 1292 fill cells added in gaps

``scripts/eco_record.py`` on release 1.1's top and the ECO::

   cells added: 1142 logic, 1292 fill
   cells removed: 413 logic, 2964 fill
   start cells moved: 0
   start cells resized: 0
   new nets: 1126
   start nets with changed wires: 1409, of them clock nets: 166

The frozen check counts 1,126 cells added (the 16 new antenna diodes are left out of its count).

.. list-table:: before and after the ECO
   :header-rows: 1

   * - figure
     - release 1.1 top (``runs/release-1.1.rst``)
     - ECO (``build/checks/signoff_eco12``)
     - target
   * - setup, slow corner
     - +0.186 ns
     - +0.068 ns
     - no violation
   * - hold, fast corner
     - +0.053 ns
     - +0.053 ns
     - no violation
   * - flat setup and hold, every mode
     - +0.132 ns, +0.053 ns (fast)
     - +0.068 ns, +0.053 ns (fast), level means within 0.087 ns (``make flat-timing-eco12``)
     - no violation
   * - cells added, removed, moved or resized
     -
     - 1,126, 413, 0, 0
     - at most 1,260, 455, 0, 0
   * - nets rerouted (frozen check)
     -
     - 3,047
     - at most 3,390
   * - power, ``func``, with the partitions
     - 56.29 mW
     - 56.37 mW, static drop 0.254%
     - 56.29 mW plus the new cells' 0.017 mW
   * - power and static drop, ``bist``
     - 144.07 mW, 0.295%
     - 144.15 mW, 0.295% (3.54 mV)
     - 144.07 mW plus the new cells' 0.026 mW
   * - scan chains
     - top 4 x 586 flops
     - 586, 593, 586, 586 flops, 12 lockup latches; all 20 chains shifted (``make scan-shift-eco12``)
     - at most 700

Other checks of the ECO database: ``make macro-pins-eco12`` gave ``macro_pins: 0 failed``, ``make
floorplan-eco12-check`` FLOORPLAN CHECK PASSED, ``make reset-check-eco12`` 114 passed and ``make
gating-test-eco12`` 24 passed on the patched RTL and its synthesis.

Power
-----

``make power-eco12`` (``scripts/eco_power.py``) holds each mode's power to release 1.1's figure plus
what the ECO's new cells draw in the ECO's own instance report, and fails in both modes::

   func: 1142 new cells draw 0.017 mW (0 not in the report)
   func: 56.367 mW (20.896 mW of the level's own cells), limit 56.29 + 0.017 = 56.307 mW
   func: FAIL, over the limit
   bist: 1142 new cells draw 0.026 mW (0 not in the report)
   bist: 144.154 mW (30.554 mW of the level's own cells), limit 144.07 + 0.026 = 144.096 mW
   bist: FAIL, over the limit

In ``bist`` the ECO draws 0.058 mW over. The instance reports of the ECO's and of release
1.1's BIST runs (``make ir-bist-top`` in this build, 144.07 mW again) put the difference on the start
cells, 0.061 mW, 0.056 mW of it on clock buffers: the leaves ``clkbuf_leaf_122_clk_regs`` and
``clkbuf_leaf_38_clk_regs``, which now also clock the four new ungated register flops (0.026 mW), and
clock nets whose wires the router moved (0.030 mW). The 413 removed cells drew 0.002 mW. The clock
pins of the new flops and the moved clock wires are thus charged to release 1.1's buffers, which the
figure of the new cells alone leaves out. In ``func`` the ECO is 0.060 mW over; release 1.1's
``func`` instance report was not made in this build (its top sign-off run was not repeated), so that
difference was not split by cell. Both stay an open item.

Sign-off
--------

``make signoff-eco12 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` (``signoff run
signoff/yuhina_mtd_eco.toml -j 14 --record``, ``build/checks/signoff_eco12``, 50 minutes) gave::

   PASS  equiv        6 of 6 items passed, 354 s
   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed, 2183 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       8 of 8 items passed, 724 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yuhina_mtd_eco: 32 passed; not applicable: rebuilt, record

Every check ran: lock, design, size, structure, equiv, crossings, placement, frozen, antenna, bench,
grid, parasitics, electrical, slack, corners, power, clocks, constrained, exceptions, sdc, routing,
coverage, gatesim (the patched bench on the synthesized and the ECO netlists), ir, rtl, lvs, drc,
macros, mutants, levels (on the partition's release run of this build), goals and the eight planted
faults. Mutants 86.7% of all and 85% of control (26 of 30 and 17 of 20, the bars being 85 and 70);
the four survivors are listed in ``signoff/pending``. The BIST of all 20 macros took 14,718 cycles.

The first full run of the same database (``build/checks/signoff_eco12_first``) passed every check
but ``mutants``, which then caught 26 of 30 and so failed on the pending row that still listed the
earlier miss; the row was removed and the whole run made again.
