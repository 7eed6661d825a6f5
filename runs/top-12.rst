Top with clock gates
====================

The top of release 1.1's RTL was laid out in the build folder of this pass with the committed flow:
synthesis gave 113 gates over 2,519 of its 3,338 flops, 74 of them held open in reset. The floorplan,
placement and tree ran on the views of the partition of ``runs/beam-18.rst``, and the post-route repair
on those of its second repair (``runs/beam-19.rst``), by the recipe of ``make eco-top`` written out,
so that the rewritten views did not send the top back to its floorplan. The GDS was merged again with
the final partition's GDS. Eight threads throughout.

::

   [INFO FLW-0152] 38 copies of clock gates for registers in other squares
   [INFO FLW-0139] round 2, clk: 151 gates on the register tree, gated registers at 2.604 ns, others at 2.564 ns, worst tap 0.343 ns off (clock_gate_73.gate_region_45)
   [INFO FLW-0139] round 2, ring_clk: 9 gates on the register tree, gated registers at 2.710 ns, others at 2.181 ns, worst tap 0.577 ns off (clock_gate_80.gate)
   [INFO FLW-0133] clk: partitions' registers at 4.130 ns, top registers from 2.595 to 4.174 ns, 17 stages
   [INFO FLW-0135] u_bank0.u_macro: tapped at clkbuf_2_2_0_clk_regs after 1 tries, clock at 3.391 ns for 3.729

Two faults of the tree step showed first on a trial top in the main build: a bank tap chosen by the
name pattern ``clkbuf_*_clk_regs`` also took ``ring_clk`` buffers, and hung bank 0 on ``ring_clk``,
and once the gates had left the register tree its trunk had no buffer within 500 um of bank 0. Both
were fixed before this layout (commit 91d8bb3). The post-route repair on sign-off's parasitics took
five stages out of the root chain (partitions' registers at 3.543 ns, top registers from 4.012 to
3.502 ns), put 4 to 6 stages at each partition's ``ring_clk`` pin, and added 46 hold buffers.

Sign-off (``signoff run signoff/yuhina_mtd.toml -j 6 --record``, ``build/checks/signoff_top``)::

   FAIL  crossings    10 of 11 items passed, 195 s
           fail static/u_beam*.scan_out: u_beam*.scan_out, scan_out: matches no crossing that an earlier entry has not taken
   FAIL  electrical   19 of 28 items passed, 990 s
           fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0__13424_/X 16 (at most 8), clkbuf_0_ring_clk_regs/X 16 (at most 8)
   FAIL  macros       10 of 11 items passed, 1095 s
           fail lef/mtd_beam: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, ...
   ERROR drc, lvs, power, ir, levels: there is no file build/checks/signoff_beam/report.json

The partition's run was still going when the top's reached these checks, which read its report. Once
it had finished (SIGNOFF FAIL on ``electrical`` alone), they ran again by themselves:

- ``signoff run signoff/yuhina_mtd.toml --only power,ir,levels -j 6`` (``build/checks/top_power``):
  ``power`` PASS at 56.324 mW, each partition counted with the 8.866 mW of its own run, so the top's
  own logic draws 20.858 mW; ``ir`` PASS at 0.277%; ``levels`` FAIL, since the partition's run says FAIL.
- ``signoff run signoff/yuhina_mtd.toml --only drc,lvs -j 8`` (``build/checks/top_decks``): ``drc`` PASS (without the kit's extra rules) and ``lvs`` PASS (11 of 11), with the partition a black box that its own run passed.

Not run: the top's power and static drop under BIST (``make ir-bist-top``), whose configuration still gives each partition the 45.8 mW of release 1.0 rather than the 28.4 mW of ``runs/beam-19.rst``, and the flat timing of the release. The clock gates' open share by unit is printed by ``scripts/power_table.py build/checks/top_power``.

Every other check passed: lock, design, size, structure, equiv, antenna, coverage, bench, grid,
routing, placement, parasitics, slack (setup +0.046 ns, hold +0.013 ns), corners, clocks,
constrained, exceptions, sdc, gatesim, rtl, mutants and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``top-11``)
     - top-12
   * - power with the four partitions, ``func``
     - 139.25 mW
     - 56.32 mW
   * - the top's own logic
     - 32.09 mW
     - 20.86 mW (clock tree 10.22, gates 0.39, flops 7.90, other logic and banks 2.35)
   * - static drop, ``func``
     - 0.292%
     - 0.277%
   * - share of cycles in which the gated flops load, flop-weighted
     -
     - 27.4% over 2,528 gated flops; 822 flops without a gate

The crossing entry, for partition chains ending on a ring clock flop, matched nothing in the gated
layout and was removed from the configuration after this run. The fan-out misses are on clock nets
that the tree builder and the tree step made; their cause was not found in this pass. The view
difference comes from laying out the top on one repair of the partition and signing it off with
the next; a build that makes both from one partition has none. Each stands in ``signoff/pending``.

``scripts/macro_pins.tcl`` on this database: 0 failed, after the script was taught that an antenna
diode beside a read data net is no load (its first run listed three bank read data nets with a diode).
The scan shift simulation of all 20 chains passed (``tests/scan_shift/run top``: 20 chains, 140 s).
Cells as placed: 21,349, of them 160 clock gates and 312 hold buffers (``scripts/cell_kinds.tcl``).
