eco12-trial: trial ECOs of release 1.2
======================================

Scratch flow variants ``eco12_trial`` to ``eco12_trial6`` of the top, each a functional ECO of release 1.1's repaired top (``runs/top-13.rst``, flow variant ``eco``) with the coincidence register of ``eco/rtl.patch`` (implementation plan, Release 1.2 ECO). All ran at commits between 67ebaf4 and the commit that records this file, on the build of release 1.1 with eight threads for the layout steps. Only the last trial counts for the targets; the earlier ones found the faults below.

Synthesis and edit
------------------

The patched RTL synthesizes to 16,954 cells against release 1.1's 17,088; 3,789 of the new netlist's 12,037 logic gates have a structural twin in the old one, so the edit compares functions (random simulation on 4,096 patterns). Every trial's edit was proved by sign-off's ``equiv`` in its second round:

.. code-block:: text

   round 1: registers with a new data function 37, clock gates with a new enable 2 (clock_gate_31.gate
            and its copy clock_gate_31.gate_region_26), registers added 7, kept under another copy's name 13
   round 1 equiv: FAIL, 29 of 3345 registers differ (u_node.core_addr[*], u_node.crc_out[*], ...)
   round 2 equiv: PASS  equiv  6 of 6 items passed

The 29 ring-node registers differ only at address 0x0026, which the decode now maps and which random simulation never drew; round 2 copies their cones whole. The configuration was tried with ``signoff run --only lock,design`` before any ECO ran: both passed (2 and 14 items).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - ``eco12_trial``
     - first edit and routing step
     - antenna repair stopped on a net held by dont_touch; then restored fill overlapped the fill that ``filler_placement`` added, since that command does not see placed fill
   * - ``eco12_trial2``
     - forced cones stop at the ports' input buffers, new flops only on true clock leaves (review F1, F5), freed sites filled by the step itself
     - routed with no router violation, but 599 new nets had no guides and stayed unrouted (sign-off ``routing``: 599 nets open)
   * - ``eco12_trial3``
     - clock trunks (546 nets) held as special nets during detailed routing
     - 21 router violations that 20 iterations did not clear; stopped
   * - ``eco12_trial4``
     - routing without the hold
     - no router violation; frozen check PASS (cells added 662, removed 413, moved 0, nets rerouted 1,651), but the same 599 nets open and 18 pins over the fan-out limit
   * - ``eco12_trial5``
     - new nets made again after the incremental routing starts; new loads on a start net with eight loads go to a tap buffer
     - routing, parasitics, frozen, equiv, structure, placement, antenna and clocks PASS; setup -1.211 ns on 16 endpoints of the resolver (``u_resolver.filter_mask[2][4]`` to ``u_resolver.filters[8]``), four slew misses on new gates (3.31 ns against 2.51 ns), four register outputs at 9 and 10 loads (the antenna diodes on them were not counted)
   * - ``eco12_trial6``
     - every net estimated from the placement for the repairs
     - slew misses gone; setup -0.547 ns on 4 endpoints (same path), hold +0.053 ns; the same four register outputs at 9 and 10 loads
   * - ``eco12_trial7``, ``eco12_trial8``
     - taps fed from an equal start net with room; then the sweep ahead of the new cones
     - the second swept logic that the cones would have reused (791 to 883 cells), added 878 to 1,129 cells, and its edit was not proved in three rounds; both stopped, and the order of release 1.1's edit kept
   * - ``eco12_trial9``
     - after the sweep, the new loads of each start net over eight move to one tap buffer
     - five start nets stay over eight loads after the edit (among them ``test_mode`` and ``u_resolver.predicted[37]``), each with fewer than two new loads; routing stopped for the next change
   * - ``eco12_trial10``
     - new cells sized up on paths within 1.0 ns after the placement's estimate (six cells sized)
     - routing, parasitics, frozen, equiv and clocks PASS; setup -0.032 ns on one clock gate enable (``u_engine.accept_index[0]`` to ``clock_gate_36.gate``, release 1.1's own logic, slowed by new loads on its nets); one register output at 9 loads; 2,518 nets rerouted
   * - ``eco12_trial11``
     - every start net that the new logic reads feeds it through a tap buffer
     - routed with no router violation; 1,146 cells added, 413 removed, none moved or resized, 1,132 new nets, 1,440 start nets with new wires (197 clock nets). Sign-off (``--only frozen,routing,parasitics,electrical,slack,clocks,equiv,goals,antenna,placement``): equiv, placement, frozen (3,083 nets rerouted), antenna, parasitics, routing and clocks PASS; setup -0.257 ns on 5 endpoints of the coincidence engine's per-cycle path (``u_engine.pipe_odd[3][2]`` to ``u_engine.passes[1]``), where the taps add a stage; two slew misses on new gates (2.67 ns against 2.51 ns); ``u_resolver.product[3][14]`` still at 9 loads

   * - ``eco12_trial12``
     - the build of a new machine (release 1.1 rebuilt at commit 118ba11); the edit moves an old load behind the tap where a start net has no room; then three repair rounds on sign-off's parasitics of the routed ECO and fill as a phase of its own (commit 964ca3e)
     - before repair, setup -0.688 ns on the engine's per-cycle path (``u_engine.pipe_odd[3][2]`` to ``u_engine.passes[1]``), where a ``sg13g2_nor4_1`` and a ``sg13g2_nand2_1`` each drove about 110 fF between two groups of start cells 360 um apart; round 1 took out 11 taps on failing paths and sized 4 cells, round 2 started at -0.317 ns (resolver, ``u_resolver.filter_mask[2][4]`` to ``u_resolver.filters[7]``) and sized 5, round 3 started at +0.06 ns. Sign-off (``--only frozen,routing,parasitics,electrical,slack,clocks,equiv,antenna,placement,corners,macros``): all eleven checks PASS, setup +0.068 ns, hold +0.053 ns; 1,126 cells added, 413 removed, none moved or resized, 3,047 nets rerouted (frozen check); 166 clock nets with new wires (``scripts/eco_record.py``)

The resolver's worst path in ``eco12_trial6`` runs from ``u_resolver.filter_mask[2][4]`` through 13 new gates to ``u_resolver.filters[8]``; two of them are size-1 gates that drive about 100 fF of routed wire (0.88 and 1.45 ns), and the found lane's select reaches the twelve filter multiplexers through four levels of ``sg13g2_buf_1`` that the slew and fan-out repair added (about 1.6 ns). The placement's estimate had read the same path with slack above 0.15 ns.

The function checks ran on the patched RTL and bench (``make function-eco12`` and a run with ``gatesim`` on ``eco12_trial2``'s netlist): lock, design, bench (16 items), coverage (3 items), size and gatesim (24 items) passed. The mutant check caught 25 of 30 (83.3%, against 85%), both before and after the bench gained ``credit_reset`` (``make function-eco12``, 2,582 s for the mutants on six jobs). The run with the new entry still lists the receiver's credit flop that is never reset as a survivor, although ``credit_reset`` fails when that mutation is applied by hand; the cause was not found.

Clock wires
-----------

The router moves routed neighbours of the changed nets. In ``eco12_trial5`` 1,272 start nets have new wires, 165 of them clock nets, and in ``eco12_trial11`` 1,440 and 197. Holding the trunks failed in ``eco12_trial3``, so the recorded ECO routes without a hold; its clock timing is judged by sign-off's ``clocks`` and ``slack`` checks and by flat timing. This stays an open item.

After the recorded ECO (``runs/eco12-01.rst``), ``scripts/eco_clock_wires.py`` compared the clock wires of release 1.1's top (flow variant ``eco``) with those of the ECO, shape by shape. Of the 198 clock nets whose wires changed in the routed step (``6_0_routed``), 4 gained a new flop, 91 had new wire over a new cell, 23 within 5 um of one, 27 within 20 um, 44 within 100 um and 9 farther; in the final database the figures are 165, 4, 90, 21, 24, 23 and 3. Most moved clock wires therefore sit over the new cells: the placer put new cells under clock wires on Metal2, and the router moved those wires to reach the new pins. Two trials on the recorded edit followed, with the flow options of commit 7e8dbb7 (both off by default, so the recorded ECO is unchanged):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - ``eco12_trial13``
     - ``ECO_CLOCK_KEEPOUT=0.3``: fill under a clock net's Metal2 and its Via1 and Via2 cuts, widened by 0.3 um, stays in place, so that no new cell takes those sites (3,156 fill cells kept in the place phase); place and route phases only
     - routed with no violation (five iterations, then two antenna rounds to 0); 116 clock nets with changed wires after routing, against 198 in the recorded ECO's routed step: 4 gained a flop, 13 over a new cell, 17 within 5 um, 27 within 20 um, 46 within 100 um, 9 farther; not repaired or signed off
   * - ``eco12_trial14``
     - as ``eco12_trial13``, and every clock net that kept its wires marked special (its guides cleared) while the detailed router runs; route phase only, from ``eco12_trial13``'s placement
     - the router reached no violation in five iterations and then stopped on signal 11 while writing pin access points back to the database (``drt::io::Writer::updateDbAccessPoints``); no database written

State
-----

``eco12_trial12`` is the first trial that meets every layout check of the ECO's sign-off. The resizer's own buffering failed in its second repair round (RSZ-0074, no global route to the pins of a net that the first round had routed), so the rounds size cells and buffer weak new drivers of long nets by script. Its figures lie within the targets of the ECO's configuration, which were set from ``eco12_trial11`` with about 10% margin and stay as they are (1,126 of 1,260 cells added, 413 of 455 removed, 3,047 of 3,390 nets rerouted). The recorded run is ``make eco12`` at the same commit and thread count.
