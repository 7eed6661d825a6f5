Design review
=============

The plan was reviewed twice before the RTL was written, each time by reviewers who had no part in it and worked from the requirements and the plan alone. Each finding below is a failing case that was shown on the plan, with the fix that the specification now carries and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The hop count was decremented only while non-zero, so a frame for ``u_beam1`` reached ``u_beam2`` and ``u_beam3`` still at zero and was executed there too.
     - serious
     - Every node decrements the 3-bit count and executes when the count it receives is zero. Broadcast is a separate bit.
     - ``ring``: distinct values in all five nodes read back one by one, and a broadcast write
   * - R2
     - A node leaving reset inside a frame took a data byte as a command byte and stayed out of step for every later frame.
     - serious
     - Frames are separated by an idle cycle and start only after an idle cycle seen out of reset. A CRC-8 closes the frame, and a cut or failing frame is not executed, is passed on with the inverse of the recomputed CRC and is counted.
     - ``ring`` and ``ring_reset``: a frame in the first ring cycle after the reset, a truncated frame, a CRC error, back-to-back frames
   * - R3
     - Functional accesses ran in the cycle before or after a change of ``A_BIST_EN``, so the first March write could be lost and logged as a failure.
     - serious
     - A hold two cycles ahead of the BIST enable clears each request flop, the BIST memory enable stays low around each change, and a reset clears the BIST memory enable one cycle before the BIST enable.
     - an assertion in every SRAM wrapper, active in every run; ``bist_mid_dwell``
   * - R4
     - Patterns left in the hit banks by BIST voted as hits in the next pass, and the weights held the pattern.
     - serious
     - The top closes every open dwell with the aborted flag and marks both halves unwritten. Each partition clears its run bit, so it drops samples until the host sets the run bit again, after writing the weights again, and then waits for a tag 3.
     - ``bist_mid_dwell``
   * - R5
     - A reset released one cycle apart in two partitions, a lost tag 3 or a silent beam left dwell numbering inverted for good or held the pass forever.
     - serious
     - Resets are synchronized once at the top and retimed into each partition. The top owns the dwell sequence and a written mask per half. A pass starts at a full mask or after a time-out. A partition with a tag error waits for the next tag 3.
     - ``beam_faults``, ``core_reset``
   * - R6
     - With ``plot_ready`` low for two dwells, the stalled pass resumed on bank words that the next dwell of the same half had rewritten.
     - serious
     - Records never wait for ``plot_ready``. Opening a dwell in a half ends that half's running pass with the incomplete flag. The output FIFO holds three reports, the one on ``plot_data`` included, and keeps two entries for closing reports, and one more closing report can wait behind it. A closing report that finds no room is lost and sets sticky bit 3.
     - ``plot_stall``
   * - R7
     - Hits at residues 0 mod 4 in two banks and 2 mod 4 in the other two made 8,192 candidates, and a pass of 2.1 million cycles held the records back.
     - serious
     - Four velocity bins per cycle, at most 512 candidates a pass with the rest counted and flagged, and bank reads only in stepping cycles. The longest pass is about 36,864 cycles plus output stalls and one cycle for each record written during it.
     - ``candidates``
   * - R8
     - The pass started on receipt of the last burst-3 records while bank 3 was still writing them, so three beams lost their vote at residue 511.
     - moderate
     - The written mask is set by the bank write of range 511, and the pass waits for a full mask and empty receive FIFOs.
     - ``residue511``
   * - R9
     - March C- reads each word five times, so one stuck bit filled the fail list with one address, and the count could not tell one failing word from several.
     - moderate
     - Up to four distinct entries, a repeat ORs its lanes into its entry, the count is of failing reads, and the overflow bit is set only by a new address when the list is full.
     - the fail-map tests with faulty memory models in ``tests/bist_faults`` and ``tests/bist_all``
   * - R10
     - A top region of 1.1 mm could not hold two unturned 784 um banks side by side, and stacked banks pointed one bank's pins at the other's body.
     - moderate
     - The banks are turned by 90 degrees in facing pairs with the coincidence engine between them, with TopMetal1 straps across their supply pins.
     - the top's first global route (``runs/``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Written-mask bits of dwell 0 survived into dwell 2 in the same half, so the pass started after burst 0 of dwell 2 and mixed it with bursts 1 to 3 of dwell 0.
     - serious
     - All 16 mask bits of a half are cleared when a dwell is opened in it, before its first record is written, and every dwell gets exactly one pass.
     - ``beam_faults``: a beam that stops after burst 0 of a later dwell must show its bursts 1 to 3 as missing
   * - S2
     - With ``N_k`` below 512 the receiver either sent fewer samples, so every dwell was dropped, or padded the pulse, so the leading CFAR window of cell ``N_k - 1`` averaged padding and plain noise became a hit.
     - serious
     - Pulses are padded to 512 samples. The partition holds ``N_k`` per PRF, treats ``N_k - 1`` as the upper edge of the CFAR and forces hits to zero from cell ``N_k`` on.
     - ``workload``, whose PRF intervals are all below 512 but one
   * - S3
     - Two aircraft three cells apart made six consecutive passing cells under the one-cell window and were merged into one plot.
     - serious
     - A cell passes only when some burst has a hit at the cell itself and at least three bursts have a hit within one cell. Consecutive passing cells are then merged.
     - ``workload``, which holds two targets three cells apart on one beam
   * - S4
     - A record dropped under the BIST hold never returned its credit, so a beam ran out of credits after a few BIST runs.
     - serious
     - The top returns a credit for every record that leaves its receive FIFO, written or dropped.
     - ``bist_mid_dwell``: several BIST runs with records in flight, then a complete dwell
   * - S5
     - A dwell in which no beam completed burst 3 never started its time-out, and was closed only when the dwell after next reused its half, after the next dwell's closing report.
     - moderate
     - Opening a dwell starts the other half's pass at once if it has not started.
     - ``no_burst3``
   * - S6
     - An asynchronous ``rst_n`` during a weight access could corrupt a weight that the partition then used without a reload.
     - moderate
     - The contents of all memories are undefined after ``rst_n``. The run bit clears, so samples are dropped until the host sets the run bit again, after writing the weights again.
     - ``core_reset``

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - A beam that missed a whole dwell and came back as the lowest beam joined the old dwell, whose pass had already run, and stayed one dwell behind for good.
     - serious
     - A beam joins the newest dwell only while no record of burst 1 to 3 has been written into it; otherwise it opens a new dwell.
     - ``no_burst3``, which runs the ``rejoin`` case after its own
   * - I2
     - The top's register map overlaps the partitions', so a broadcast write of the partitions' run bit at 0x0010 started BIST at the top, and broadcast thresholds overwrote the top's PRF intervals.
     - serious
     - The top node passes broadcast writes on without executing them.
     - ``ring``: a broadcast write reaches every partition and not the top
   * - I3
     - A field written with bits above its width was clamped as a whole word at the top and as a field in the partitions, so the same write gave 512 at one node and 64 at another.
     - minor
     - Every register takes its field's bits first and then clamps.
     - ``registers``
   * - I4
     - Scan multiplexers in front of the SRAM request flops would sit on the macros' address and control paths, and with them the chains held up to 829 flops.
     - moderate
     - The request and capture flops of all 20 macros and the three weather stages stay off the chains, and the RTL was cut to 2,532 scan flops in a partition and 2,597 at the top.
     - the floorplan and scan check (chains of 612 and 640 flops)

Clocking review
---------------

The clocking across the two levels was changed after the first full pass, when flat timing put the partitions' registers 1.5 ns after the top's own. The new plan (implementation plan, Clock trees) was reviewed before it was built by one reviewer who had no part in it, working from the requirements, the architecture and the plan alone, with the first pass's flat and top records for figures. The reviewer worked six cases: corners, the derates on the longer trees, the memory lead, the ring clock, scan shift, and the rest. The findings that changed the plan or need a run are below; the cases that held (the derate on the chain between the top's own registers, scan hops between the levels, the reset bypass after the retiming flops, read-data hold at the memories) need no fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top's banks took a chain of their own, about 2 ns from the macro branch, which is not common with the register tree. The derates on the two branches, about 7.3 ns of clock, took 0.37 ns of the 0.5 ns lead at the slow corner, while a request flop at the macro pins (0.34 to 0.45 ns clock-to-output) needs most of the lead for the 0.85 to 0.92 ns address hold.
     - serious
     - Each bank is hung on the register tree's trunk at the latest buffer that leaves room for one stage, so only about 1.5 ns of clock below the tap is not common.
     - hold at the banks' inputs in the top's sign-off run and in flat timing, both corners
   * - C2
     - The balance aimed at the partitions' latest register (the Liberty's maximum clock-tree path), about 0.1 ns after their mean, from which every port budget counts.
     - moderate
     - The view step writes the registers' mean beside the Liberty, and the top aims at it.
     - flat timing: the level means at both corners
   * - C3
     - The chain is sized on estimated parasitics within half a stage, and a 10% change at extraction on the 1.4 ns to the partitions' pins is more than that. The plan named flat timing as its check but gave no pass limit.
     - moderate
     - A spread of the level means above 0.1 ns at either corner after routing counts as a miss, to be trimmed on the routed database.
     - flat timing: the level means at both corners
   * - C4
     - On paths that cross a partition edge, about 3.9 ns of clock on each side is not common, so the derates cost about 0.39 ns at the slow corner, and the partition's own capture tree sits inside its setup arcs at the top, where it is not derated.
     - moderate
     - No change to the plan; flat timing, which derates both trees, is the check of every crossing.
     - flat timing setup at the slow corner and hold at the fast corner on the detection links, BIST, reset and ring ports
   * - C5
     - The plan started the ``ring_clk`` tree on the south edge and counted no cells for the ring and bank chains.
     - minor
     - Corrected in the plan: ``ring_clk`` enters at the north end of the top region.
     - the floorplan check (pin sides)

The covering runs are ``runs/top-11.rst`` and ``runs/flat-04.rst``: hold at the banks' inputs passes in the top's sign-off run (C1), every level mean of both clocks lies within 0.1 ns of the top's at both corners in flat timing (C2, C3), and flat setup and hold pass in every mode at both corners (C4). The routed top showed two causes that the review had not worked, both fixed in the post-route repair. On sign-off's parasitics the partitions' ``ring_clk`` pins came 0.6 ns earlier than the tree step had estimated, so the top's ring registers were 0.40 ns late with no root stage left to take out; the repair now puts stages at the clock pin of each partition that comes early. And the transition that the top's tree brings to a partition's clock pin moves the partition's register mean by up to 0.25 ns, which the views' latency, taken behind an ideal edge, left out; the latency files now give the mean at six transitions and the repair reads the one at each pin.

Power recovery review
---------------------

Release 1.1 adds clock gates to recover functional power. The job was reviewed once against the requirements and the released design before it was started (P1 to P5). The gating and clock plan as designed (implementation plan, Clock gating; the synthesis, scan and tree steps; the RTL enables in progress) was then read by one reviewer who had no part in it, working through ordinary operation, the mode changes and the budgets (G1 to G3). The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The flop that drives each macro's ``A_BIST_EN`` has no reset and clears on clock edges while the BIST engine's enable is low in reset. Behind a gate closed outside BIST, a start at 1 keeps ``A_BIST_EN`` high after reset or power-up, and the macro takes every pin from the BIST side.
     - serious
     - That flop has no enable and stays ungated at both levels, no gate may stop a flop that is cleared by clock edges in reset, and the BIST sequencer's enable is high on its start input.
     - the locked bench's gate-level runs from all ones and random starts (``gatesim``); ``tests/gating``, power-up and reset in mid-BIST cases, whose self-test puts that flop behind a gate and must fail
   * - P2
     - About 2,500 flops go behind a gate of about 0.17 ns, so the register mean moves later and the memory branch, held 0.5 ns ahead of it, moves later against the ungated capture registers on the path with +0.047 ns of slack.
     - serious
     - The memory lead counts from the registers on the macros' functional pins.
     - sign-off setup and hold at both levels, flat timing; the tree step's line ``registers on the macros' functional pins``
   * - P3
     - Read literally, "no other logic on the macro paths" fails release 1.0, which has hold buffers on the memory inputs and buffers on read data.
     - serious
     - No gate, test logic or added stage on those paths; buffers for hold, slew and load stay allowed.
     - ``scripts/macro_pins.tcl`` on each final database, listed in the run record; sign-off equivalence and timing
   * - P4
     - The top's power target was left open.
     - serious
     - The top with its four partitions at most 83.5 mW, about 19.5 mW of its own logic.
     - the top's sign-off run with ``--record``
   * - P5
     - Scan capture has no stimulus: every mode holds ``scan_en`` by case analysis and the bench ties it low.
     - minor
     - The scan shift simulation through the gates; capture stays outside the release.
     - ``make scan-shift-beam``, ``make scan-shift-top``
   * - G1
     - Synthesis groups flops by enable alone, so the BIST ports' run enable put 19 flops with a reset and 76 without under one gate in the partition (and 13 and 76, and 25 and 25, at the top). Such a gate can neither be held open in reset nor left closed, and synthesis stopped on it.
     - serious
     - Synthesis gates the flops with an asynchronous reset apart from the others, so every gate holds one kind.
     - synthesis of both levels (``clock gates held open in reset`` in its log); ``tests/gating`` on the new netlists
   * - G2
     - The step that hangs a gate on the tree could choose a buffer of the macro branch. At the top that branch ends at the partitions' clock pins and misses the 1.7 ns balance chain, so the gate's registers would come 1.6 ns early against the rest; in the partition the memory lead trims that branch after the gate is hung.
     - serious at the top, moderate in the partition
     - Only ancestors of the nearest leaf below the register tree's root are chosen, and the step reports the gated registers' mean against the free ones after each round.
     - the tree step's report at both levels; flat timing hold at the fast corner
   * - G3
     - The partition's sign-off reason for an unread ``test_mode`` said that it has no clock gate, and the plan cited a run record that was not yet written.
     - minor
     - The reason says that the gates take their test enable from ``scan_en``; the records ``runs/beam-15.rst`` and ``runs/beam-16.rst`` are written.
     - sign-off ``structure``

The cases that held: each RTL enable loads in every cycle in which a later stage or an output reads the register (the BIST port, whose run enable stays high three cycles past the last read; the BIST sequencer; the Doppler read tokens and multiplier stages; the CFAR's rotating read words; the sample input's store fields; the top's registers, written masks and coincidence pipeline); a core reset in mid-BIST clears the BIST memory enable first and the BIST enable on the next edge; ring writes reach gated registers through the request synchronizer; a gate held open in reset opens after the first low phase of its clock; every gate passes the clock in shift, lockup latches take the launching flop's gated clock, and the timer propagates the clock through a gate whose test enable is held at 1; the reset's release is timed as a clock gating check at each gate; the deepest enable has over 8 ns for the gating setup check.

The reviewer's power estimate put the partition with the RTL enables at about 9 to 10 mW, with the 614 flops that stay free (352 of them the memory wrappers' registers) and their tree as the floor, and noted that the top's target rests on the partitions, since each 1 mW of a partition moves the top's budget by 4 mW. It also noted two figures of the plan: a gate and its tree delay large groups by about 0.8 ns, not 0.2 to 0.4 ns, and sign-off's port skew limit for a block with macros is 0.5 ns, with clock gates not counted as port registers.

Coincidence-rule review
-----------------------

Release 1.2 makes the coincidence and velocity rules programmable (interface specification, Coincidence, Velocity and Register ring) and is made as a functional ECO on release 1.1's routed top (implementation plan, Release 1.2 ECO). The job was read once against the requirements, the interface specification and the top's RTL before it was started (E1 to E8).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With ``S_0`` to ``S_3`` at 8192, 9216, 10240 and 11264, a target at bin 20 has ``M_k`` = {4}, {6}, {1}, {3} and four votes there, while bin 14 predicts 6, 7, 1, 3 and has two. A vote count of two would resolve it at bin 14 with vote mask 1100, where release 1.1 resolves bin 20.
     - serious
     - ``VOTE_BURSTS`` takes 3 and 4 only; a candidate found in two bursts leaves unresolved.
     - the bench runs of ``VOTE_BURSTS`` at 3 and 4 and of clamping
   * - E2
     - The resolver's plot fields (velocity, resolved, vote mask, filters) load on a condition that contains the find and sit behind one inferred gate. An ECO that brings in only the changed registers' cones keeps the three-vote find in the gate's enable and in its copies by region, so at a new setting a plot leaves with the previous candidate's fields, while every run at 3 still passes.
     - serious
     - Every sequential endpoint is compared, gate enables included (two gates, ``clock_gate_31.gate`` and its copy by region, take the new enable), and the edited netlist is proved equal to the patched RTL before placement.
     - ``equiv`` on the edited database before placement and at sign-off; the bench runs at 4 on the ECO netlist
   * - E3
     - The case generator kept late writes only for partition nodes and ran each partition over the whole case before the top saw a record, so a top write between dwells was dropped by the model while the RTL applied it. A field used as it stands would have no defined outcome at all.
     - serious
     - Both fields are taken at the start of each pass; the generator applies top-node writes at pass boundaries, with the top's passes interleaved with the partitions' records.
     - the model's own tests; the bench runs with a write between dwells and during a pass
   * - E4
     - Targets set from the patch's synthesis alone miss what routing and repair add (neighbouring nets rerouted, buffers and diodes on long nets); release 1.1's own repair round rerouted 159 nets. A repair that resizes a start cell whose load grew moves it, which the frozen placement check counts.
     - serious
     - The ECO's repair only buffers new nets and neither moves nor resizes start cells; targets come from a trial ECO in a scratch flow variant plus a stated margin.
     - the ``frozen`` check and the goals of the ECO configuration in the recorded run
   * - E5
     - The new register has fewer flops than the eight that get a gate, so their clock pins switch in every cycle, BIST included, and 144.07 mW must rise by a few microwatts.
     - serious
     - Power and static drop in both modes may exceed release 1.1's by what the new cells draw, stated from the run's instance report.
     - the ECO configuration's power and drop, and its BIST power run
   * - E6
     - The sign-off command draws its mutants over the whole design, so the few new expressions are seldom mutated.
     - minor
     - Planted faults for the new logic (``>=`` turned into ``>``, a clamp end moved, a reset value changed, the start-of-pass capture removed), each required to fail the bench.
     - the ``faults`` check of the ECO configuration
   * - E7
     - No limits file is locked under the ECO configuration's name, and a configuration that includes the base one cannot set its files again.
     - minor
     - The ECO configuration includes the locked top limits and sets its own files; it is tried with ``--only lock,design`` before the ECO runs.
     - that trial run
   * - E8
     - The job cited this review before it was written.
     - minor
     - This section.
     - this document

The patch and the plan of the ECO's scripts were then read by one reviewer who had no part in them, working the mode changes, the capture at each pass start, the timing of the new compares and the ECO method (F1 to F7), on the first trial layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Cones copied whole after the proof reached back to the raw port nets: ``ring_in_data[5]`` drove four new cells and ``u_node.core_addr[5]/D`` beside its port buffer, and the hold repair could not buffer that held net (8 endpoints, worst -0.033 ns).
     - serious
     - A copied cone stops at a port's input buffer; later every start net that the new logic reads feeds it through a tap buffer of the ECO.
     - sign-off ``slack`` (hold) of the ECO; ``runs/eco12-trial.rst`` (``eco12_trial2`` on: hold +0.05 ns before repair)
   * - F2
     - The new function had no test: no bench run, no model of the register.
     - serious
     - The model, the cases and six bench runs of release 1.2, and eight planted faults.
     - the ECO configuration's ``bench``, ``coverage``, ``mutants`` and ``faults``
   * - F3
     - The frozen check would fail on every swept cell, since ``except`` named only the new registers.
     - moderate
     - ``scripts/eco_frozen.py`` writes every removed start cell and new clock sink by name from the trial ECO.
     - the ``frozen`` check (PASS on ``eco12_trial4`` to ``eco12_trial10``)
   * - F4
     - The repairs ran on stale parasitics and wire load models for the new nets, so their verdicts meant little.
     - moderate
     - Every net is estimated from the placement for the repairs, and the new cells are sized on paths within 1.0 ns; routed timing is sign-off's.
     - ``runs/eco12-trial.rst`` (setup from -1.211 ns in ``eco12_trial5`` to -0.032 ns in ``eco12_trial10``); the ECO's sign-off ``slack``
   * - F5
     - Three new flops went on a level-5 trunk net, not a leaf, taking it to eight loads.
     - minor
     - A new flop takes only a net that drives registers and gates alone, with fewer than eight loads.
     - the edit's report (``clknet_leaf_*`` nets); sign-off ``clocks``
   * - F6
     - The gate-level mode-change test and the four-state reset check ran only on release 1.1.
     - minor
     - ``make gating-test-eco12`` and ``make reset-check-eco12``, both in ``make signoff``, the latter also in ``make ci``.
     - 24 of 24 and 114 checks passed on release 1.2's synthesis and RTL
   * - F7
     - The edit's header said that the test pins were held low, while the code leaves them free.
     - minor
     - The text corrected.
     - this document

The cases that held: both fields at 3 give release 1.1's pass and vote functions; the top's chains have 586 flops against 700; the top region is about a quarter used; the new compares lie after the bank capture registers, off the macro paths; the core and ring resets need no new mechanism. No path report was read for this review, so the new compare's setup margin was left to the ECO's runs.
