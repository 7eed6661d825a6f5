Yuhina-MTD implementation plan
==============================

Yuhina-MTD is the moving-target detector and range-velocity resolver for the four receive beams of an airport surveillance radar. Each beam has its own hardened partition, ``mtd_beam``, which stores a coherent burst of eight pulses, filters it with an eight-filter Doppler bank and detects targets with a log-magnitude cell-averaging CFAR. The top level, ``yuhina_mtd``, collects the detections of the four bursts of a dwell, each at its own PRF, finds targets that agree in three of four bursts over the unfolded range, resolves their velocity from the filter indices and sends 64-bit plot reports. A 72-bit bus of the neighbouring weather-channel processor crosses the block on three pipeline stages that the top owns.

The process is IHP SG13G2, the core clock is 100 MHz, and the block is built with OpenROAD-flow-scripts. The ports, formats and registers are defined in the interface specification. This document gives the structure, the clocking, the floorplan and the sizes and margins derived from them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - memories
   * - partition
     - ``mtd_beam``
     - ``u_beam0`` to ``u_beam3``
     - two 1024x64 pulse stores, one 256x32 weight memory, one 64x64 CFAR window
   * - top
     - ``yuhina_mtd``
     - one
     - four 512x64 hit banks

Every memory is the kit's single-port macro with a BIST port, ``RM_IHPSG13_1P_<words>x<bits>_c2_bm_bist``, 20 in all. Each macro sits behind a wrapper (``sram_<words>x<bits>``) that holds the request flops as the last stage before the macro pins and a capture register, loaded every cycle with nothing in front of it, on the read data. A read therefore returns its data three cycles after the request.

Partition data flow
-------------------

Samples enter at the west edge and are registered there. The sample input checks each tag against the sample position in the dwell and writes accepted samples into the pulse stores: store A holds pulses 0 to 3 and store B pulses 4 to 7, each word holding two adjacent range cells of one pulse. The sample of the even cell is held in the sample input until its odd neighbour arrives, and the two are written as one word, so a pulse at one sample a cycle takes its store's port in every other cycle at most. A write always wins its store's port.

The Doppler engine works on range-cell pairs once pulse 7 of both cells is stored. For each filter and pulse it reads one store word and one weight and performs two complex multiply-accumulates that share the weight. The parameter ``DOPPLER_TAPS`` sets how many of them run in one cycle. The partition is built with one tap, so a pair takes 128 cycles and a range cell 64; the first synthesis gave about 17,300 cells at one tap and 20,800 at two (yosys with the slow Liberty, before buffering), and one tap is the nearer to the planned 15,000. The multipliers are pipelined over several register stages for 10 ns at the slow corner.

Each filter output is reduced to an 8-bit log magnitude and written straight into the 64x64 window memory, one byte per filter through the bit mask, so the eight values of a cell form one 64-bit word there. The window memory holds the last 64 cells as a circular buffer. The CFAR updates running sums per filter with the cells that enter and leave the two reference windows, and compares each cell with the mean of its reference cells plus the threshold of the burst's PRF. A cell costs eight byte writes and five reads of the window memory, 13 accesses in the 64 cycles available at one tap. A Doppler write wins the port, and a CFAR step that loses one of its reads starts again.

The detection transmitter sends one 20-bit record per range cell to the top on a credit link. Four credits and a transmit FIFO of four records decouple the partition from the top.

Top data flow
-------------

Each beam's records enter a receive FIFO of four records, the depth that the credits bound. The hit bank writer owns the dwell sequence: it assigns a dwell number and a half of the hit banks when a beam starts a dwell, writes each record into bank ``k`` of its burst with the bit mask of the record's byte, and keeps a 16-bit written mask per half.

When a half is complete, the coincidence engine steps the unfolded range one cell per cycle, with a residue counter ``u mod N_k`` beside each bank, reads all four banks in the same cycle and keeps a history of three residues per bank. A beam passes at a cell where some burst has a hit at the cell and at least ``PASS_BURSTS`` bursts (three after reset) have a hit within one cell. Runs of passing cells become candidates in a FIFO. The velocity resolver tests four velocity bins per cycle against the candidate's filter masks and takes the lowest bin with ``VOTE_BURSTS`` votes (three after reset), and the plot output sends plots and closing reports through an output FIFO of three reports, of which a plot may take only the first, so two entries are kept for closing reports.

The weather bus passes three register stages, ``u_wx_stage1`` to ``u_wx_stage3``, with no reset and no enable.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - logic
   * - ``clk``
     - ``clk``
     - 10 ns (``func``, ``bist``), 40 ns (``shift``)
     - all datapaths, BIST, configuration registers, weather pipeline
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - register ring nodes

The clocks are asynchronous and there are no generated clocks. Registers that hold are clocked through clock gates (Clock gating, below). Setup uncertainty is 0.3 ns on ``clk`` and 1.2 ns on ``ring_clk``, and hold uncertainty is 50 ps on both.

``rst_n`` and ``ring_rst_n`` each pass one two-flop reset synchronizer at the top. The released reset is retimed by one flop beside each partition and by one flop for the top's own logic, so all five levels leave reset on the same edge. In test mode the synchronizers are bypassed and the resets follow the pins.

The ring and ``clk`` domains meet only in the ring bridge of each node: a four-phase request and acknowledge pair, each bit through a two-flop synchronizer, with the address and data held stable while the request is high, and a ready bit that tells the ring node that the ``clk`` domain is out of reset.

Clock trees
~~~~~~~~~~~

Each level has its own tree for each clock. A partition's trees start at its clock pins at mid-height of its east edge, and the top's trees start at the ``clk`` port on the south edge and at the ``ring_clk`` port at the north end of the top region. The top's trees drive four kinds of sinks: its own registers, the four hit banks, the partitions' clock pins and, for ``ring_clk``, the registers of the top's ring node.

The partition's tree runs the length of its 3.7 mm strip from the east edge. Its insertion delay is carried in the partition's Liberty as clock-tree-path arcs, written from the routed partition one corner per session (``runs/beam-12.rst``):

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow, min to max
     - typical
     - fast
   * - ``clk``
     - 1.76 to 2.54 ns
     - 1.14 to 1.74 ns
     - 0.82 to 1.30 ns
   * - ``ring_clk``
     - 0.62 to 0.69 ns
     - 0.41 to 0.48 ns
     - 0.29 to 0.36 ns

The minimum of ``clk`` is the earliest memory clock pin and the maximum the latest register. The registers' mean is about 0.1 ns below the maximum, and the view step writes it for each clock and corner beside the Liberty (``mtd_beam_<corner>_latency.txt``), since the Liberty carries no mean. The views of a routed partition are written on sign-off's extraction of the same database (``make abstract-beam`` runs it first), whose capacitance is 12% higher at the slow corner than the flow's own extraction. On the routed partition of this pass the slow mean of ``clk`` reads 2.330 ns on the flow's extraction and 2.374 ns on sign-off's (``build/views/base``), and the top's repair balances the top's registers against this mean on sign-off's parasitics of the top, so both sides of that balance now rest on the same extraction. In the previous pass the top's registers came 0.10 to 0.15 ns before the partitions' in flat timing after that repair (``runs/flat-03.rst``); the 0.044 ns of extraction explains only part of it.

**Balance across the levels.** The top's registers are clocked at the partitions' registers, not at their clock pins. The target of each clock at the slow corner is the mean arrival at the four partitions' clock pins plus the partition's mean register latency behind its pin. After the tree is built, the flow delays the root of the top's register tree by a chain of ``sg13g2_buf_16``, one stage at a time, until the mean arrival at the top's own registers lies within half a stage of the target. If the top's registers already come later, the partitions' pins are delayed instead. The post-route repair measures the balance again on sign-off's parasitics of the routed top: it takes stages out of the chain while the top's registers come more than half a stage late, and once the chain is gone it puts stages at the clock pin of each partition whose registers still come more than half a stage early, counted from the arrivals before the first new stage. On the top of this pass the estimate after placement had put the partitions' ``ring_clk`` pins 0.6 ns later than sign-off's parasitics do, so the repair took out the one root stage of ``ring_clk`` and put 3 to 5 stages at each partition's ``ring_clk`` pin (``runs/top-11.rst``). The chain sits ahead of every branch of the top's register tree, so it is common to every path between the top's own registers, and clock reconvergence removes its derate there.

In the first full pass the top's tree balanced the partitions' clock pins against its registers and ignored the insertion delay behind them. Flat timing then put the partitions' registers 1.48 to 1.55 ns after the top's own at the slow corner and 0.70 to 0.72 ns after at the fast corner (top registers at 2.35 and 1.05 ns, ``runs/flat-02.rst``). A stage of the chain takes 0.108 ns at the slow corner, 0.071 ns at typical and 0.049 ns at the fast corner (a ``sg13g2_buf_16`` into the next one's input, from the kit's Liberty), so about 14 stages are needed. The chain scales by 2.23 from the slow to the fast corner and the partition's tree with its longer wires by about 2.1, so a chain that balances the slow corner leaves the top's registers about 0.03 ns early at the fast corner. The chain is sized on the parasitics estimated after placement, within half a stage (0.054 ns), so the flat run after routing decides whether the balance holds; a spread of the level means above 0.1 ns at either corner counts as a miss of this plan.

Three other ways were weighed. The tree builder can read the clock-tree-path arcs as macro insertion delay, but in this flow it balanced the macro branch without them (``runs/top-09.rst``: three delay buffers on the macro branch, and the partitions' registers still 1.5 ns late), so its result cannot be relied on. Moving the partition's clock pins to mid-length of a long edge would shorten the partition's tree by about 1 ns, but it puts the top's trees across the strips, which block every vertical layer of the top (``runs/beam-07.rst``), and it still leaves about 0.5 ns to balance. Skewing the partition's tree to come out earlier would shift its memory lead and port budgets, which are derived at the partition.

**Memory lead.** In each level the memories' clock pins are taken 0.5 ns ahead of the mean clock arrival at the level's own registers (``MEMORY_CLOCK_LEAD``). A read then has 0.5 ns more for the wire to its capture register, and the memories' data and address inputs, which need 0.75 ns of hold at the slow corner, gain the same. In the partition the tree builder's chain of delay buffers on the memory branch is cut back until the lead is reached (five buffers). At the top the tree builder puts the hit banks on the macro branch with the partitions' pins, so once the registers are delayed the banks would come about 2 ns early. A chain of their own from that branch would not be common with the register tree, and the 5% derates on the two branches (about 7.3 ns of clock) would take 0.37 ns of the 0.5 ns lead, while a request flop at the macro pins already needs most of the lead for the macros' 0.85 to 0.92 ns address hold. Each bank is therefore taken off the macro branch and hung on the register tree's trunk, at the latest trunk buffer that arrives at least 0.2 ns before the bank's target and lies within 500 um, through one ``sg13g2_buf_16`` at its clock pins that drives both ``A_CLK`` and ``A_BIST_CLK``. Stages are then added in front of the bank until the lead is met within half a stage. Only the branches below the tap are then not common, about 1.5 ns in all. An early bank clock gains setup on the read and the memories' read data cannot break hold (their fastest clock-to-output is 2.32 ns at the fast corner), so the lead is bounded by the inputs' hold from below and their setup from above.

**Ring clock.** ``ring_clk`` is balanced in the same way, against the partitions' ring registers. The hops from one partition to the next do not depend on the balance, only ``ring_in`` to the top's node to ``u_beam0`` and ``u_beam3`` to ``ring_out`` do. Its period is 40 ns and its setup uncertainty 1.2 ns, so only hold depends on the balance.

**Scan shift.** Both clocks are pulsed in phase while shifting, and the chains' hops between ``clk`` and ``ring_clk`` flops are timed as synchronous paths. Each such hop, in either direction, has a lockup latch that passes the bit half a shift period late, so the 1 to 2 ns between the two clocks' register arrivals is covered. Hold on the other hops is the functional hold, since hold does not depend on the period. No chain crosses between the levels: each partition's chains run from its scan ports, which the top drives from its own ports.

**Figures by corner.** With the balance, the insertion delay of ``clk`` at the registers of every level is about 3.9 ns at the slow corner and 1.8 ns at the fast corner. The chains add about 14 cells on ``clk``, a few on ``ring_clk`` and a few a bank, and no load to the tree. Each level's port delays count from its own register mean at each corner (``at_mean_arrival`` gives a reference pin, which is right at every corner), and the top's constraints are read again once the chains are in, ahead of the repairs. On the paths that cross a partition's edge, the two branches below the top's root are not common, so the 5% derates apply to about 3.9 ns of clock on each side (0.39 ns at the slow corner, against 0.31 ns in the first full pass). Flat timing (``make flat-timing``) measures the spread of the registers' arrival across the hierarchy at both corners and is the check of this plan.

Clock gating
~~~~~~~~~~~~

Every group of registers that holds is clocked through the kit's integrated clock gate with a test enable, ``sg13g2_slgcp_1``, a latch on the enable that opens while the clock is low. Synthesis finds the groups (``flow/scripts/synth_gates.tcl``): each set of eight or more flops that share a clock and an enable gets one gate, whose enable is that signal, and the flops lose their feedback multiplexers. Flops with an asynchronous reset are grouped apart from the others. Flat synthesis gives one gate to each distinct enable, however many registers it holds. Eight is the fan-out of one leaf of the clock tree, so a smaller group would replace less than one leaf buffer's load with a gate whose own clock pin (5 fF) switches in every cycle, and a 64-bit register behind one gate saves almost all of its 64 clock pins whenever it holds.

The gate's test enable is tied low by synthesis and joined to ``scan_en`` when the chains are stitched, so every gate passes the clock in shift and every gated flop shifts. A gate whose registers all take one asynchronous reset is also opened while that reset is asserted (its enable becomes the register enable or the reset). Those registers are held in reset, so nothing changes in them, and a gate that powers up closed then still passes the edges that a simulation model needs to clear them. Because flops with a reset are grouped apart, no gate mixes the two kinds, and synthesis stops if one does.

Four kinds of register are never gated, because none has an enable and the RTL keeps it so:

- the memory wrappers' request registers and capture registers, which load in every cycle and whose clock timing sets the memory read path,
- the flop that drives each macro's ``A_BIST_EN``, which has no reset and clears on the first edges after the BIST engine's enable falls in reset, so a gate closed outside BIST would leave it at 1 after reset or power-up,
- the weather stages, which have no reset and no enable,
- the reset and crossing synchronizers.

No gate and no test logic is placed on a macro's address, control or read-data path, and no stage is added to it. ``scripts/macro_pins.tcl`` lists the cells between every functional macro pin and its register in a final database, and fails on anything but buffers and tie cells, on a scan flop and on a register behind a gate.

**Gates in the clock tree.** The tree builder treats a clock gate like a macro: it puts the gates on the macro branch and balances that branch, gates and gated registers included, against the free registers with chains of delay buffers. In the first layout with gates (``runs/beam-15.rst``) that took 109 delay buffers, which run in every cycle, and the partition drew 17.73 mW. The gates are therefore built into the tree by the flow's own steps:

1. Before the tree, a gate whose registers lie in more than one 400 um square gets a copy for each square with four registers or more, placed at their centre, so that no tree below a gate crosses the strip (``flow/scripts/pre_cts.tcl``). The gates' clock pins are then taken off the root.
2. The tree builder builds the register tree, the memory branch and one tree below each gate.
3. After the tree (``flow/scripts/post_cts.tcl``), each gate is hung on the register tree of its clock, on an ancestor of the leaf buffer nearest to it: the lowest one whose arrival, plus the gate's own delay to its registers, comes no later than the mean of the free registers, so that the buffer's subtree covers the gate's place. A buffer takes at most eight loads. The choice is made twice, the second time with each gate's delay measured where the first round put it.

Where a gate's registers lie within a few buffer distances, the tree builder puts no buffer at the branch points of the tree's upper levels, so its root drives all sixteen leaf buffers, twice the kit's fan-out limit (two roots at the top in ``runs/top-12.rst``). Ahead of step 3 every tree buffer with more than eight loads therefore has its loads split in two halves along the longer side of their box, each behind a new buffer of the same size at its centre, until none drives more than eight (four buffers at the top, ``runs/top-13.rst``, and none in the partition). The top's bank taps (Memory lead, under Clock trees) likewise skip a trunk buffer that already drives eight loads.

With the gates off the macro branch, in a first version of step 3 that chose among all tree buffers within 400 um and made no copies, the partition drew 15.95 mW from the same RTL (``runs/beam-16.rst``). That version could also hang a gate on the macro branch, which the memory lead trims afterwards, and at the top carries the partitions' pins, so the choice is now made below the register root alone. At the top this runs before the balance against the partitions, which delays the whole register tree at its root, and the gates with it, since they hang below the root of the register tree and never on the macro branch, which carries the partitions' clock pins.

**Memory lead.** The memory clocks are taken ``MEMORY_CLOCK_LEAD`` ahead of the mean clock of the registers that launch into the macros and capture from them, not of all registers. Those registers are never gated, while a gate delays the flops behind it by about 0.17 ns at the slow corner, so a mean over all registers would move the macro clocks later against the very registers that time the read.

**Timing at the gates.** A gate's enable must settle before the gate's own clock rises, and that clock comes ahead of the gated registers by the gate and its tree, 0.2 ns for a group of eight and up to about 0.8 ns for the largest groups at the slow corner. The timer checks this as a clock gating setup and hold check at every gate, in every mode and at both corners, from the Liberty's timing arcs of the cell.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - use
   * - ``func``
     - 0
     - 0
     - ``clk`` 10 ns, ``ring_clk`` 40 ns
     - normal operation, the main mode
   * - ``shift``
     - 1
     - 1
     - both 40 ns
     - scan shift
   * - ``bist``
     - 0
     - 0
     - ``clk`` 10 ns, ``ring_clk`` 40 ns
     - all 20 macros under BIST at once, the worst static IR drop

Sizes and margins
-----------------

**SRAM read.** At the slow corner the 1024x64 macro gives its data 7.3 ns after the clock edge and the 512x64 macro 6.4 ns (datasheet Liberty, so these are estimates until the extracted run). With the capture register's setup, the 0.3 ns uncertainty and 5% derating of the access time, a 1024-word read leaves about 1.9 ns of the 10 ns for the wire from the macro pin to the capture register and for clock skew. Every capture register is therefore placed at its macro's pins, and the macros may take their clock early from the tree.

**Doppler time and the shortest pulse interval.** At one tap the engine needs 128 cycles for each of the 256 pairs, 32,768 cycles for a burst, and issues a store read in every other cycle. It starts a pair once pulse 7 of both cells is stored. A pulse at one sample a cycle writes its store in every other cycle, since each write carries both cells of a pair, and the engine reads that store in the cycles between: at one tap it loses at most a cycle for each pulse written into the store it reads, and at two taps, where it reads in every cycle, it reads the written store at half rate, so a pulse written into it costs up to 171 cycles of the engine's 512. With pulse 7 at one sample a cycle the engine finishes pair ``m`` about ``128 (m + 1)`` cycles after the start of pulse 7, and pulse 0 of the next burst, also at one sample a cycle, writes pair ``m`` at ``PRI + 2 m + 2``. Pair 255 then needs a pulse interval of about 32,260 cycles, so the design accepts pulse intervals from 39,000 cycles on. At two taps the same derivation gives about 15,900 cycles, plus up to 171 cycles for pulse 7's writes and some for the reads at half rate while pulse 0 writes store A, and the design accepts intervals from 22,000 cycles on. Both are inside the radar's shortest interval of 0.5 ms (50,000 cycles).

A pulse 7 that comes slowly moves the engine's work towards the end of the interval, since the engine cannot get ahead of the samples, and pulse 7 bunched at the end of its interval cannot be processed before pulse 0 of the next burst overwrites store A. The interface specification therefore bounds pulse 7 by an even spread over the shortest interval (sample ``r`` at most ``76 (r + 1)`` cycles after the first at one tap, ``42 (r + 1)`` at two). At the bound the last sample of pulse 7 comes 38,912 cycles after its first at one tap, 88 cycles before the next pulse 0, and the engine finishes pair 255 about 130 cycles later, while pulse 0 writes in every other cycle and reaches pair 255 only 512 cycles after its start. At two taps the last sample comes 21,504 cycles after the first, and the engine finishes before the next pulse 0 begins. Besides the writes, the engine's stalls come only from the detection link: a credit hold stalls it once the four credits, the transmit FIFO of four records and the CFAR's pair are spent. The partition bench ``tests/credit_hold`` measures the longest credit hold, placed in a burst at the shortest interval with pulses 0 to 6 and the next burst's pulse 0 at one sample a cycle, that leaves no overrun. Each figure is the least over hold starts every 250 cycles from 5,000 cycles before the end of the pulse interval to 500 after it, found by bisection to within 32 cycles, and for the last two rows also over starts every 25 or 50 cycles through the worst 1,000 cycles, to within 8 cycles:

.. list-table::
   :header-rows: 1

   * - pulse 7
     - one tap
     - two taps
   * - at one sample a cycle
     - over 4,000 cycles
     - over 4,000 cycles
   * - one sample every 76 cycles at one tap, every 42 at two (sample ``r`` at ``76 r`` or ``42 r``)
     - 1,262 cycles (hold from 38,100 cycles after pulse 7's first sample)
     - 1,287 cycles (from 20,650)
   * - at the bound, sample ``r`` at ``76 (r + 1)`` or ``42 (r + 1)``
     - 1,187 cycles (from 38,175)
     - 1,237 cycles (from 20,700)

Holds earlier in the burst leave more: at the bound at one tap, a hold from the first sample of pulse 7 may last over 8,000 cycles, and one from 34,000 cycles after it 1,888. The specification states 1,000 cycles, and the bench's default runs hold that long at the worst starts above, across the end of pulse 7 and at the next pulse 0, with pulse 7 at the bound and at one sample every 76 or 42 cycles. The top takes each record within five cycles of its arrival, since the coincidence engine yields the banks to the hit bank writer (Credits and FIFOs), so no pass and no output stall holds a partition's link.

**Dwell latency.** From the last sample of a dwell, the engine needs about 32,300 cycles to finish the burst when pulse 7 comes at full rate (less when it comes slowly, since the engine follows it), the CFAR a few more cycles for its last 17 cells, and the pass 4,096 stepping cycles, one more for each record written during it, plus the velocity search of its candidates, ``VEL_BINS / 4`` cycles each, rounded up. A search overlaps the stepping only while cells beyond its candidate remain to be stepped, so with the candidates at the end of the range the closing report leaves about 37,000 cycles plus the search cycles after the last sample. Wherever the candidates lie, it leaves within the specification's 45,000 cycles when their search cycles and the records written during the pass come to at most 7,900 cycles together (123 candidates at 256 bins, or all 512 at 60 bins, with no record) and the plot port does not stall. The bench run ``workload`` gives 36,798 cycles with a few candidates (``runs/beam-22.rst``). At the cap, 512 candidates searched through 256 bins, the pass takes up to about 36,864 cycles and the closing report leaves 69,139 cycles after the last sample in the bench run ``cap_pass_length`` (``runs/top-16.rst``).

**Pass length.** A pass steps at most 4,096 cells and resolves at most 512 candidates at 64 cycles each, since the resolver takes the next candidate in the cycle in which a search ends and hands the plot to a register of its own. Once the cap is reached, a cell that ends a run is counted as a dropped candidate at once and no longer waits for an earlier candidate, so the stepper runs at one cell a cycle. A pass therefore takes about 36,864 cycles at most, plus output stalls and one cycle for each record written during it (at most four records in 64 cycles from the four partitions), far inside a dwell of 32 pulse intervals. The bench run ``cap_pass_length`` (8,192 candidates, 512 of them searched through 256 bins and the rest dropped, no output stall) measures 36,421 cycles from the pass's first plot to its closing report.

**BIST time.** March C- takes 10N operations and the checkerboard 4N, one per cycle. With N = 1024 for the pulse stores, every engine finishes in 14,336 cycles plus a few cycles of hold and enable guard, about 14,400 cycles against the specification's limit of 25,000. The other macros finish earlier because their ports idle outside their address range.

**Credits and FIFOs.** A partition produces one record every 64 cycles at most. Four credits cover the round trip of a record and its credit across the partition boundary (about six cycles) with room to spare, and the top's receive FIFOs of four records never overflow because the credits bound them. A record is visible at the head of its receive FIFO in the cycle after it arrives. The coincidence engine does not step while any receive FIFO shows a record, so the hit bank writer has the banks in that cycle and takes one record a bank. An opening record is taken alone and records of several beams for one bank go one a cycle, so a record leaves its FIFO at most five cycles after it arrives.

**Scan chains.** Each level has four chains of at most 700 flops, so each level may hold at most 2,800 scan flops. Three groups of flops stay off the chains. The SRAM wrappers' request flops and capture registers sit on a macro's address, control or read-data path, where no test logic may go. The three weather stages are tested functionally from ``wx_in`` to ``wx_out`` in every mode but shift, and a scan multiplexer would lengthen their long hops across the die.

**Post-route repair.** Each level is repaired once more on the routed database with sign-off's parasitics of it (``flow/scripts/eco.tcl``, ``make eco-beam`` and ``make eco-top``): slew, load and hold first, then setup, and only the nets of new, resized or moved cells are routed again. The kit has a single size of its delay cells and of some complex gates, which the repair sizes only within their footprint. So a new delay cell whose net spans over 150 um gets a buffer that drives the net (two BIST address pins of the partition were at 0.90 and 0.74 ns against the macros' 0.595 ns behind such cells in ``runs/beam-19.rst``; eight such buffers in ``runs/beam-20.rst``), and on each endpoint still within the setup margin after the repair, the slowest stage of a complex gate into more than 60 fF gets a buffer when the pin's hold slack exceeds that stage's delay (a ``sg13g2_a22oi_1`` into 151 fF missed setup by 0.006 ns in the top layout that ``runs/top-13.rst`` replaced; none was needed in ``runs/top-13.rst`` itself).

Power
-----

Functional power is measured by the sign-off command on the bench run ``workload`` (two dwells at the shortest pulse interval, 25.6 ms) with the routed netlist and extracted parasitics at the typical corner, and BIST power on the bench run ``bist``. ``scripts/power_table.py`` prints a level's power by kind and by unit, and each unit's clock gate activity, from one sign-off run's folder. Cells are given to a unit by their instance names, logic by the flops and macros that it feeds, and a clock buffer or gate by the flops below it. A clock buffer whose flops belong to several units is counted as the shared tree.

**Release 1.0.** Almost all of the partition's power was spent in the clock, the tree and the flops' clock pins, whether the flops loaded or not. The table is from the sign-off power run of release 1.0's partition layout, rebuilt from the release's commit (``runs/power-00.rst``).

.. list-table:: Partition power of release 1.0 by kind (mW)
   :header-rows: 1

   * - kind
     - ``func``
     - ``bist``
   * - clock tree buffers
     - 13.835
     - 13.835
   * - flip-flops and latches
     - 12.242
     - 12.776
   * - memories
     - 0.089
     - 18.089
   * - other logic
     - 0.625
     - 1.052
   * - total
     - 26.791
     - 45.751

.. list-table:: Partition power of release 1.0 by unit, ``func`` (mW)
   :header-rows: 1

   * - unit
     - flops
     - flops
     - clock buffers
     - logic and memory
     - total
   * - Doppler engine (``u_doppler``)
     - 801
     - 3.082
     - 1.439
     - 0.394
     - 4.915
   * - CFAR (``u_cfar``)
     - 633
     - 3.002
     - 1.881
     - 0.195
     - 5.077
   * - four BIST ports and the sequencer
     - 444
     - 1.906
     - 0.166
     - 0.005
     - 2.077
   * - four memory wrappers
     - 352
     - 2.044
     - 0.384
     - 0.106
     - 2.534
   * - ring node and ring bridge
     - 282
     - 0.652
     - 0.236
     - 0.000
     - 0.889
   * - configuration registers (``u_registers``)
     - 135
     - 0.584
     - 0.065
     - 0.000
     - 0.649
   * - sample input and detection link
     - 233
     - 0.888
     - 0.319
     - 0.002
     - 1.209
   * - scan lockup latches and others
     - 31
     - 0.083
     - 0.000
     - 0.000
     - 0.083
   * - clock tree shared by several units
     -
     -
     - 9.344
     - 0.012
     - 9.356
   * - total
     - 2,911
     - 12.242
     - 13.835
     - 0.714
     - 26.791

The top of release 1.0 drew 139.25 mW in its sign-off run, of which 107.16 mW were its four partitions, each counted with its own run's power, and 32.09 mW its own logic. Its own logic by kind and unit, from the power run of the same layout rebuilt (``runs/power-00.rst``), in which the partitions count with no power of their own:

.. list-table:: Top power of release 1.0 by kind, the top's own logic (mW)
   :header-rows: 1

   * - kind
     - ``func``
     - ``bist``
   * - clock tree buffers
     - 14.500
     - 14.500
   * - flip-flops and latches
     - 15.398
     - 16.000
   * - hit banks
     - 0.005
     - 8.058
   * - other logic
     - 2.184
     - 2.804
   * - total without the partitions
     - 32.087
     - 41.362

.. list-table:: Top power of release 1.0 by unit, ``func`` (mW)
   :header-rows: 1

   * - unit
     - flops
     - flops
     - clock buffers
     - logic and memory
     - total
   * - coincidence engine (``u_engine``)
     - 1,008
     - 4.175
     - 1.796
     - 0.007
     - 5.979
   * - receive FIFOs, BIST ports and bank read registers, named at the top level
     - 803
     - 3.958
     - 1.660
     - 0.001
     - 5.619
   * - weather stages
     - 216
     - 1.959
     - 0.000
     - 2.060
     - 4.019
   * - four hit bank wrappers
     - 368
     - 1.957
     - 0.676
     - 0.004
     - 2.638
   * - plot output, velocity resolver, registers, writer
     - 674
     - 2.682
     - 0.799
     - 0.001
     - 3.482
   * - ring node and bridge, resets, lockup latches, sequencer
     - 281
     - 0.667
     - 0.193
     - 0.000
     - 0.860
   * - clock tree shared by several units, partition pins
     -
     -
     - 9.376
     - 0.114
     - 9.490
   * - total
     - 3,350
     - 15.398
     - 14.500
     - 2.189
     - 32.087

The weather stages load in every cycle by their function, and their 2.06 mW of logic are the buffers that carry the 72-bit bus 4.7 mm across the die.

A flop costs about 4.2 uW in its own cells whether it loads or not, and the tree that feeds it about as much again. The units idle most of the time: the Doppler engine works about 32,800 cycles of a burst of eight pulse intervals of at least 39,000 cycles, the CFAR a few cycles of each range cell, the BIST ports and sequencer only in BIST, and the ring node and configuration registers only for ring frames. The share of cycles in which each unit's registers load on the workload, measured as the open time of the clock gates that synthesis infers from the RTL's enables in the first gated layout (``runs/beam-15.rst``), is below:

.. list-table:: Share of cycles in which the registers load, ``workload`` run
   :header-rows: 1

   * - unit
     - flops with an enable in the RTL of release 1.0
     - share of cycles loading
     - flops loading in every cycle
   * - Doppler engine
     - 400
     - 4.0%
     - 401
   * - CFAR
     - 295
     - 1.1%
     - 338
   * - BIST ports and sequencer
     - 274
     - 0.0%
     - 170
   * - ring node and ring bridge
     - 210
     - 0.1% or less
     - 72
   * - configuration registers
     - 120
     - 0.0%
     - 15
   * - sample input and detection link
     - 133
     - 0.6% and 0.1%
     - 100
   * - memory wrappers
     - 0
     -
     - 352

The flops that load in every cycle without any use are the reason for the RTL enables of this release (Clock gating, above): the Doppler engine's read tokens and multiplier stages, the CFAR's rotating read words, the BIST ports' operation, address and data registers and the sample input's store write fields. The memory wrappers' registers load in every cycle by design and stay so.

**Release 1.1.** With the gates and the RTL enables, the partition draws 8.87 mW on the workload (``runs/beam-20.rst``): 2,270 of its 2,884 flops sit behind 122 gates, and the 614 flops that stay free, 352 of them the memory wrappers' registers, with the tree that feeds them are most of what is left (clock tree buffers 4.76 mW, flops 3.47 mW). Under BIST it draws 28.42 mW, with the static drop at 0.077%. The top with its four partitions draws 56.29 mW, of which 20.82 mW are its own logic (``runs/top-13.rst``), and 144.07 mW under BIST with a static drop of 0.295%. Its 2,528 gated flops load in 27.4% of the cycles, flop-weighted, and 822 flops have no gate, among them the weather stages and the banks' request and capture registers. Both targets of the release (16.0 mW and 83.5 mW) are met by these layouts, which give SIGNOFF PASS at both levels. The top's own logic lies 1.3 mW above the release's estimate of about 19.5 mW for it; its clock tree (10.26 mW) is the largest part, with the 13-stage chain at its root that matches the partition's tree.

Cell count
----------

The requirements plan about 15,000 cells for a partition and 13,000 for the top's own logic, 73,000 in all. The layout adds the cells below to what synthesis gives, counted by ``scripts/cell_kinds.tcl`` from each routed and repaired database (fill and decap cells left out, macros counted). Release 1.0 is ``beam-14`` and ``top-11``, release 1.1 ``beam-20`` and ``top-13``.

.. list-table::
   :header-rows: 1

   * - kind
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
     - cause
   * - logic cells and flops from synthesis
     - 17,704
     - 15,309
     - 18,477
     - 15,452
     - the RTL at one Doppler tap; a gated register loses its feedback multiplexer
   * - clock gates
     - 0
     - 122
     - 0
     - 160
     - one for each enable of eight or more flops, and a copy for each 400 um square of its registers
   * - fan-out, slew, load and placement buffers
     - 2,160
     - 1,891
     - 3,380
     - 2,907
     - the kit's fan-out limit of 8 on every net, and long nets along the 3.7 mm strip and across the die
   * - clock tree
     - 643
     - 1,043
     - 788
     - 1,309
     - fan-out of 8 on the tree, a tree below every gate, and at the top the balance against the partitions
   * - tie cells
     - 483
     - 459
     - 493
     - 467
     - the reset pin of every scan flop that has no reset in the RTL, eight pins to a tie cell
   * - hold buffers
     - 344
     - 593
     - 56
     - 336
     - the memories' input hold of up to 0.92 ns at the slow corner, and the skew between gated and free registers
   * - post-route repair buffers
     - counted with the logic
     - 10
     - counted with the logic
     - 15
     - a buffer behind each hold delay cell on a net of over 150 um, and beside macro outputs near their load limit
   * - port buffers
     - 76
     - 77
     - 399
     - 399
     - a buffer at every port
   * - scan (lockup latches and chain-end buffers)
     - 35
     - 28
     - 20
     - 20
     - a lockup latch at every change of clock along a chain
   * - antenna diodes
     - 23
     - 17
     - 302
     - 336
     - at the top, a diode beside every partition input and every gate that a partition drives (and, after release 1.3, beside every memory input but the clocks), and the flow's antenna repair
   * - macros
     - 4
     - 4
     - 8
     - 8
     - four memories in a partition, four banks and four partitions at the top
   * - total
     - 21,472
     - 19,553
     - 23,923
     - 21,409
     -

The share that had no cause was the tie cells: the floorplan gave every tied pin a tie cell of its own, 2,212 in the partition and 2,134 at the top, nearly all on the reset pins of scan flops. From ``beam-13`` and ``top-10`` on, the loads within each 40 um square share one tie cell for every eight pins (``flow/scripts/tie_merge.tcl``). The fan-out buffers are mostly the trees of ``scan_en`` and of the released reset, which the fan-out limit requires. With the gates, a partition has about 19,550 cells and the top about 21,400, about 99,600 in all as placed, with the growth from synthesis held to the causes above. The partition of ``runs/beam-22.rst``, whose sample input holds the even cell of a pair for the pair write, has 19,247 cells with 2,946 flops, and the top of ``runs/top-16.rst``, with a diode beside every memory input, 22,632 cells other than fill, 1,470 of them diodes (``scripts/cell_kinds.tcl``).

Floorplan
---------

The die is a rectangle of about 2:1, long side west to east. The four partitions are horizontal strips stacked north to south, ``u_beam0`` in the north, each touching the west edge, where its sample port enters, and ending at the top region, which runs the full height of the east side. Strips are separated by plain channels of at most 100 um. The weather bus runs in the channel between ``u_beam1`` and ``u_beam2``, with stage 1 at the channel's west end, stage 2 at mid-length and stage 3 in the top region near the east edge, where ``wx_out`` and the plot port leave. The ring enters and leaves at the north end of the top region and hops between the strips' east edges. ``clk``, ``rst_n`` and the test pins are on the south edge.

Inside a strip the data flows west to east: sample input, the two pulse stores side by side, the Doppler engine beside the weight memory, the CFAR window memory, the CFAR logic and the east-edge ports. The macros lie along one long edge with their pin edge facing the logic.

In the top region the four hit banks are turned by 90 degrees and placed in two facing pairs, one north and one south of the weather bus, with their pin edges facing the coincidence engine between them, and the detection receivers on the west side facing the strips. Turned, each bank is 191 um wide, so a pair with the engine needs about 0.8 mm of the top region's width.

The partition's pins for ``clk``, ``rst_n``, ``ring_clk`` and ``ring_rst_n`` sit at mid-height of its east edge, facing the top region, not at mid-length of a long edge. With the pins on the south edges, each strip's clock and reset pins opened into a different channel, and the top's clock trees and reset buffers crossed the strips, which block every layer the top can route vertically (``runs/beam-07.rst``). The partition's own tree then starts at one end of the strip and is about 1 ns deeper.

The first full pass (``runs/beam-09.rst``, ``runs/top-06.rst``) is laid out on a trial outline of 5223.84 um by 2611.98 um. Its strips are 3321.60 um by 578.34 um, with a core of 147 rows (555.66 um) and 3301.44 um at 52.0% utilization, and the 2:1 ratio then left a top region of 1.84 mm east of the strips.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from two figures. The partition core must hold the synthesized cells with scan and the four macros at 52% utilization, which asks for 1,834,478 um2 (the trial core, measured at 52.0% at the floorplan). The top region must hold the receivers, the two turned bank pairs with the coincidence engine between them, the plot output and the third weather stage. In the trial layout the receivers take the 180 um next to the strips, a bank pair with its halos and the engine 703 um, and the east-edge logic about 120 um, so the top region needs 1.0 mm. The top's own cells (381,088 um2 placed) then fill about a fifth of that region, which leaves room for repair and hold buffers.

With a core ``w`` by ``h`` per strip, core margins of 10.08 um and 11.34 um, strips 20.16 um from the die's west edge, bands of 18.9 um above and below and three channels of 79.38 um, the die is ``w + 1060.48`` um wide and ``4 h + 389.34`` um high. A 2:1 die with ``w h = 1,834,478`` gives ``h = 496.8`` um and ``w = 3692.6`` um. Rounded to whole rows (3.78 um) and sites (0.48 um):

.. list-table::
   :header-rows: 1

   * - item
     - width
     - height
   * - partition core (131 rows, 52.0%)
     - 3704.64 um
     - 495.18 um
   * - partition die
     - 3724.80 um
     - 517.86 um
   * - top region
     - 1000.00 um
     - full height
   * - die (2.01:1, 11.29 mm2)
     - 4765.12 um
     - 2370.06 um

The 131 rows hold the 336.46 um pulse stores with their 20 um halos and a 118.7 um band of logic under the macros, and the 814 um of the strip beside the macro row is logic at full height. The second layout pass (``runs/beam-13.rst``, ``runs/top-10.rst``) is laid out on this outline.

The 20.16 um column between the die's west edge and the strips holds the sample ports' buffers, beside the short stubs to the strips' sample pins. It lies inside the strips' 20 um row halo, so the flow gives it rows of its own after the rows are cut (594 rows of 37 sites), fed by the core grid's first TopMetal1 strap, which is placed in the column. In the first full pass the column had no rows, the buffers sat in the channels about 200 um from their pins, and their nets ran up and down the column, where one of them broke the antenna rule (``runs/top-09.rst``). In the second pass every sample port's buffer sits in the column (``runs/top-10.rst``).

Antennas
~~~~~~~~

The flow's antenna check and repair read the routed database by the technology LEF's rules, where a hardened block shows only what its LEF states, and the partition's abstract states no antenna figures. On the GDS, the kit's rule counts a driver or diode only from the metal that joins it to a gate, and a memory's own wire takes up to 41% of its limit, so a net into a memory can pass the flow's check and break the rule on the GDS. So before global routing the top places an ``sg13g2_antennanp`` beside each partition input but the west-edge sample pins (whose stubs from the column are short), beside each top gate that a partition output drives, and beside each memory input but the clocks, whose tap stage sits beside the pin (``flow/scripts/block_antennas.tcl``). A memory input's diode is placed against the bank's pin edge and legalized to the first free site outside the 20 um row halo. The gates that a memory's outputs drive get no diode, and neither do the inputs of the partition's own memories. ``make antenna-gds`` checks the top's GDS, which holds the partitions' and memories' layouts, with a stricter copy of the kit's antenna deck (``scripts/antenna_gds.py``), so it covers those nets too; a gate up to 220 against the limit of 200 stands there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - routing layers
     - Metal1 to TopMetal1
     - Metal1 to TopMetal2, signals up to TopMetal1 after the post-route repair
   * - supply pins and straps
     - TopMetal1 pins, Metal5 straps across the macros' Metal4 supply pins
     - TopMetal2 grid over the die, joined to the partitions' TopMetal1 pins, TopMetal1 straps across the turned banks
   * - static IR drop, ``func`` and ``bist``
     - 2.0% per rail
     - 1.0% per rail

The drops of the two levels add, so the specification's 3% per rail is shared out as 2% inside a partition and 1% in the top grid. The router does not keep the kit's wider space beside a wide TopMetal2 line (TM2.bR), so the top's post-route repair routes every signal that it put on TopMetal2 again below it. BIST tests all 20 macros at once, which makes ``bist`` the worst static mode.

Partition port budgets
----------------------

The partition's port budgets are derived from the top's and count from the mean clock arrival at the registers, like the top's. Minimum delays are 0 ns, inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - derivation
   * - ``smp_tag``, ``smp_data`` in
     - 5.0 ns
     - the top's 4.5 ns outside, plus 0.5 ns for the top's port buffer and the short column to the strip
   * - ``det_credit``, ``bist_start`` in; ``det_valid``, ``det_data``, ``bist_done``, ``bist_fail`` out
     - 7.0 ns
     - registered at both ends: of the 10 ns, 3.0 ns go to the register at the other end, 4.0 ns to the top's wiring (up to about 1.5 mm to the receivers) and 3.0 ns to the partition
   * - ``rst_n`` in
     - 3.0 ns
     - driven by the retiming flop beside the partition: 1.0 ns launch and 2.0 ns wiring, which leaves 7 ns for the partition's reset tree
   * - ring in and out
     - 30.0 ns
     - of the 40 ns ring period, 10 ns go to the previous node, 20 ns to the hop's wiring through the channels and 10 ns to the partition
   * - ``ring_rst_n`` in
     - 12.0 ns
     - 30% of the ring period, as for ``rst_n``
   * - ``scan_en``, ``scan_in`` in; ``scan_out`` out (``shift``)
     - 15.0 ns
     - the top's 10 ns plus 5 ns from the south edge to the strip's east edge (up to 2.6 mm)
   * - ``scan_in``, ``scan_out`` (``func``, ``bist``)
     - 4.0 ns (2.0 ns at the top)
     - the ports are idle, but the chain ends toggle with functional flops, so they keep a budget

Release 1.2 ECO
---------------

Release 1.2 made the coincidence rule programmable through the coincidence register of the top (interface specification, Register ring), as a patch on a copy of release 1.1's sources and an ECO on release 1.1's routed and repaired top, with the partitions untouched. This section describes that ECO, whose scripts run at commit d5dda85. From release 1.3 on the change is part of the sources, and both levels are laid out afresh with the flow of the sections above.

Change
~~~~~~

``top_registers`` holds ``PASS_BURSTS`` in three flops, clamped to 2 to 4 when written, and ``VOTE_BURSTS`` in one flop that is set for 4. The coincidence engine takes both in the cycle in which a pass starts, as the flags ``run_pass_two``, ``run_pass_four`` and ``run_vote_all``, beside the other pass context. The pass function selects between two, three and four bursts seen, and the resolver's hit test between three and four votes, by those flags. With both fields at 3 the flags are low and the functions are release 1.1's. The patch is ``eco/rtl.patch``; the bench's new runs and cases are ``eco/bench.patch``. ``scripts/eco_tree.sh`` lays out the patched copy under ``build/eco/src`` and ``scripts/eco_diff.sh`` writes both patches back from an edited copy.

The seven new flops are scan flops. Four stay ungated, since a group smaller than eight gets no gate, and the three pass flags join the gates that synthesis gives the registers loaded at a pass start.

Edit
~~~~

The patched RTL is synthesized with the project's synthesis script into the flow variant ``eco12`` (``make synth-eco12``). Synthesis of the whole top does not repeat release 1.1's gates outside the change: about two thirds of the new netlist's gates have no structural twin in the old one, and the copy of the four BIST ports' merged registers that it keeps can differ. The edit (``flow/scripts/eco_patch.py``, ``make edit-eco12``) therefore compares functions, not structures.

#. Every net of both netlists is simulated on 4,096 random patterns, with the register outputs, ports and macro outputs as inputs. The patterns come in blocks with a 1 in one of 2 to 64 inputs and their complements, so that wide ORs and ANDs take both values. ``test_mode`` and ``scan_en`` stay free, so that a net matched here also matches in the test modes.
#. A register of the new netlist that the database lacks is paired with a database register of the same name in another lane of a generate loop (the BIST ports' sequence registers), and the pairing is proved like every other register.
#. A register's endpoint has changed when its next state (data under its gate's enable) differs, or when a new register reaches its data or its gate's enable through logic. Memory pins, partition pins and output ports are compared as well. A gate takes the new enable in every copy by region that drives its registers.
#. Each changed endpoint gets the new netlist's cone, taken from an existing net wherever one computes the same function and is neither nearly always 0 nor nearly always 1 (fewer than 64 patterns of the other value), and built from new cells elsewhere. The old logic is swept once nothing reads it.
#. A start net keeps its wires and may not be buffered by the ECO's repair, so the new logic reads each start net through a tap buffer of its own (``sg13g2_buf_2``), and the start net's old paths see one more load at most. A start net that already drives eight loads, the kit's fan-out limit, feeds no tap: the tap takes an equal start net with room (a fan-out buffer's output), or one up the net's buffer chain. Where neither exists, the old load nearest the net's driver moves behind the tap, so that the start net keeps eight loads. In trials without taps the new loads slowed release 1.1's own paths by about 0.2 ns and put start nets at up to 23 loads (``runs/eco12-trial.rst``).
#. Each new register goes beside the registers that it feeds, on the nearest clock leaf of its clock and gate that drives fewer than eight pins (the kit's fan-out limit), and into a scan chain ahead of the nearest scan flop of ``clk``.
#. The edited database is proved against the new synthesis by sign-off's ``equiv``. Random simulation cannot show a change that lies in one address of the ring decode, so registers that the proof finds different have their cones copied whole, without reuse, and the edit is made again from the start database, for up to three rounds.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/eco_functional.tcl`` (``make eco12``) reads the edited database with sign-off's parasitics of release 1.1's top and runs in phases: placement up to global routing, detailed routing, three rounds of repair on sign-off's parasitics of the routed ECO, and fill. Every start net is held (dont_touch), so only new nets get buffers, and every start cell is locked around each legalization. Fill cells within 20 um of a new cell are taken out for the legalization and put back afterwards under their own names wherever no new cell sits; new fill goes only into the gaps that remain. Every net is estimated from the placement for the repairs, since the new nets have no extracted parasitics. The repairs of slew, load, hold and setup may only insert buffers, and then the new cells alone are sized up on every path within 1.0 ns, because the placement's estimate read the resolver's new cone 0.7 ns better than sign-off did after routing. The step stops if any start cell has moved or changed size. The nets whose pins changed lose their wires and are routed again with the nets of every new cell, and antenna repair runs as in release 1.1's post-route repair. Because the edit made its nets before the incremental global routing began, the routing step joins the pins of every edited net again after it starts; without that, 599 new nets of a trial stayed unrouted while the router reported no violation.

The placement's estimate misses the long wires between new cells whose inputs come from distant parts of the engine or resolver: in ``eco12_trial12`` a ``sg13g2_nor4_1`` and a ``sg13g2_nand2_1`` each drove about 110 fF over 360 um, and the engine's per-cycle path missed by 0.69 ns on sign-off's parasitics. Each repair round therefore reads sign-off's parasitics of the routed ECO, holds the start cells and nets as before, and then repairs slew, load, setup (within 0.1 ns) and hold on the new cells and nets alone. Ahead of the repairs, a tap whose new path misses 0.1 ns of slack is taken out when every old load of its start net keeps 0.3 ns and the net stays within eight loads, since the tap's stage then costs more than the extra load. The setup repair only sizes cells, because the resizer's buffering found no global route to the pins of nets that the previous round had routed (RSZ-0074) and pin swaps would rewire held start nets. Instead, on the worst path of each endpoint within the margin, the slowest stage that a new gate drives into more than 60 fF gets a ``sg13g2_buf_8`` beside the gate, as in release 1.1's post-route repair, and sizing runs again. The round routes only the nets that it changed. Three rounds are run, since a round times its own new wires only by their pins and the next round sees them extracted.

The router also moves routed neighbours of the changed nets, clock nets among them. Holding the 546 clock trunks (clock nets that reach no register) as special nets, with copies of their wires as special wires, left 21 violations that did not clear in 20 iterations of the trial, since the held copies can only approximate the wires' end patches. The ECO therefore routes without holding them, and the clock nets that it rerouted are listed with their effect in the run record (an open item).

``scripts/eco_clock_wires.py`` later found most of the moved clock wires over new cells: the legalization put new cells under clock Metal2, and the router moved the wires to reach their pins (``runs/eco12-trial.rst``, Clock wires). Keeping the fill under clock Metal2 and its vias in place (``ECO_CLOCK_KEEPOUT``) cut the clock nets with moved wires from 198 to 116 after routing in a trial, and holding every clock net with wires as a special net as well (``ECO_HOLD_CLOCK_WIRES``) routed clean but stopped the router on writing pin access points. Both options are off in release 1.2's ECO, which was recorded before them; a later ECO would start with the first.

Each layout phase of the ECO runs once more when OpenROAD stops on a signal (``scripts/eco_crash_retry.sh``). The timer's threaded search stopped with ORD-2018 (signal 6) twice: in repair round 1 of the recorded ECO (``runs/eco12-01.rst``), which make then ran again by hand, and in repair round 3 of the first release build of release 1.2, on an input whose DEF equals that of the recorded ECO, where the same round had passed. Every phase repeats exactly at its fixed thread count, so a rerun on the same input gives the same database. The first log is kept as ``NAME.crash.log``. Any other failure, or a second stop, ends the phase.

Targets
~~~~~~~

The ECO's own targets stand in its sign-off configuration as goals on the frozen check's figures. They come from the trial ECO ``eco12_trial11`` of ``runs/eco12-trial.rst``, which gave 1,146 cells added (about 430 of them taps), 413 removed and none moved or resized by ``scripts/eco_record.py``, and 3,083 nets rerouted by sign-off's frozen check, with about 10% added. The last trial, ``eco12_trial12``, with the repair rounds, gave 1,126 cells added, 413 removed, none moved or resized and 3,047 nets rerouted, within the same targets by 10 to 12%. The margin covers a later change of the cones by a fix of the patch, since the router reroutes neighbours and long new nets take buffers and diodes that the synthesis does not show; the recorded run repeats the trial exactly at the same thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco12_trial11``
     - ``eco12_trial12``
     - target
   * - cells added
     - 1,146
     - 1,126
     - at most 1,260
   * - cells removed
     - 413
     - 413
     - at most 455
   * - cells moved or resized
     - 0
     - 0
     - 0
   * - nets rerouted
     - 3,083
     - 3,047
     - at most 3,390