Integration notes
=================

These notes are for the team that places Yuhina-MTD in the receiver chip. The ports, registers and report formats are defined in the interface specification; the floorplan, clocking and margins in the implementation plan.

Placement in the chip
---------------------

The block is a rectangle of about 2:1, long side west to east, with the beam sample ports and ``wx_in`` on the west edge, ``wx_out`` and the plot port on the east edge, the ring port at the north end of the east region and ``clk``, ``rst_n``, ``test_mode`` and the scan ports on the south edge. The weather bus from the digital receiver enters on the west edge and leaves on the east edge exactly three ``clk`` cycles later, so the weather-channel processor sees a fixed latency in every functional cycle. The block uses Metal1 to TopMetal2 and brings its supplies on a TopMetal2 grid.

Clocks and resets
-----------------

``clk`` (100 MHz) and ``ring_clk`` (25 MHz) are independent and may come from unrelated sources. Both resets may be asserted at any time and alone; the block synchronizes their release itself. The clocks must run while a reset is asserted, because the BIST enables of the macros clear on the first ``clk`` edge in reset. From release 1.1 most registers of both levels are clocked through clock gates whose test enable is ``scan_en``, so ``scan_en`` must be low in functional operation, as it already must for the scan multiplexers. A gate whose registers take an asynchronous reset is open while that reset is asserted.

Bringing the block up
---------------------

After ``rst_n`` and ``ring_rst_n`` are released, the host configures the block through the ring, in this order:

#. the top's PRF intervals ``N_k``, ``UNFOLD_CELLS``, ``VEL_BINS`` and velocity steps ``S_k``, and the coincidence register where the rule is not three bursts and three votes;
#. in each partition, the 256 Doppler weights, the CFAR thresholds ``T_k`` and the PRF intervals ``N_k`` (the same values as at the top); a broadcast write reaches all four partitions at once;
#. the run bit of each partition.

Each partition then waits for a sample with tag 3 and starts its first dwell. Plot reports follow each dwell on the plot port, each dwell closed by a closing report. The receiver of the plot port may hold ``plot_ready`` low for any time; detection never stalls for it, and a dwell whose pass is overtaken is closed with the incomplete flag.

A core reset (``rst_n``) loses the configuration, the weights and any open dwell, so the host repeats the whole sequence. A ring reset loses nothing but the frame in progress.

Register ring
-------------

The ring is a byte-wide valid/data chain through five nodes: the top, then ``u_beam0`` to ``u_beam3``. The host sends nine-byte frames with a CRC-8 and an idle cycle between them, and reads each frame back at ``ring_out`` 20 ``ring_clk`` cycles later with the status of the node that executed it. A write is posted and answered done. A read takes two frames: a read request, then a fetch that returns the data. A frame answered busy is repeated by the host. A frame that comes back with a wrong CRC was damaged on the way and is repeated.

The coincidence register may be written at any time. It applies from the next pass that starts after the write, so a dwell is never evaluated with a mix of two rules.

Memory BIST and the fail map
----------------------------

A write of 1 to bit 0 of the top's control register (hop count 0, address 0x0010) starts the BIST engines of the top and of the four partitions in the same cycle, and tests all 20 macros at once with March C- and a checkerboard pass. The engines finish within about 14,400 ``clk`` cycles. The host polls the top's BIST status register (address 0x0011) until all five done bits are set, and reads the fail bits beside them.

Each macro has a fail map of five words at address ``0x0040 + 8m`` of its node. The first word holds the number of failing reads, the OR of all failing byte-lane masks, the number of listed words and an overflow bit. The next four words each name one failing word by address and byte-lane mask. A clear overflow bit means that the list names every failing word of the macro. The fail map is for diagnosis only; the block has no repair.

BIST destroys the contents of every macro. Afterwards the host writes the weights again and sets the run bits, as after a core reset. A dwell that was open when BIST started is closed with the aborted flag.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, on a TopMetal2 grid of 6 um straps at a 75.6 um pitch that runs west to east over the whole die and is pinned out along its full length. The top's static drop is judged with the chip's ring feeding both ends of every TopMetal2 strap and nothing in between (feed points in ``signoff/yuhina_mtd_supply.toml``, generated from the final database by ``scripts/supply_sources.py``). A chip that feeds the straps from above as well only lowers the drop. The partitions are joined to this grid on their TopMetal1 pins, and their own drop is judged with those pins as the sources.

Scan
----

The block has 20 scan chains, four in each partition (``scan_in[4b+3:4b]`` to ``scan_out[4b+3:4b]`` for partition ``b``) and four in the top (bits 16 to 19), each of at most 700 flops. Scan shift runs with ``test_mode`` and ``scan_en`` high and both clocks at 25 MHz. ``test_mode`` must stay low in functional use, because it routes both resets straight from their pins. Chain lengths, lockup latches, the flops kept off the chains and the shift protocol are given in the document Scan and memory BIST.

Port budgets
------------

Every port group of both levels is listed below with its budget and the worst slack that flat timing gives through it in the ``func`` mode, with extracted parasitics of both levels (the flat timing of the build of ``runs/beam-22.rst`` and ``runs/top-16.rst``, recorded in ``runs/top-16.rst``; release 1.1's figures are in ``runs/flat-06.rst`` and release 1.0's in ``runs/flat-04.rst``). The top's budgets are the specification's. The partition's are derived in the implementation plan (Partition port budgets) and are the partition's own constraints, not the specification's. A partition group's slack is that of the worst path through the partitions' pins, which runs on into the top. The table is printed by ``scripts/port_budgets.py`` from the flat timing reports (``build/checks/flat_timing``).

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - budget
     - from
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - top
     - ``beam<n>_tag``, ``beam<n>_data`` in
     - 4.5 ns
     - specification
     - 2.355 ns
     - 0.487 ns
     - 4.151 ns
     - 0.129 ns
   * - top
     - ``wx_in`` in
     - 5.0 ns
     - specification
     - 1.729 ns
     - 0.495 ns
     - 3.214 ns
     - 0.213 ns
   * - top
     - ``wx_out`` out
     - 5.0 ns
     - specification
     - 2.790 ns
     - 0.375 ns
     - 4.085 ns
     - 0.089 ns
   * - top
     - ``plot_valid``, ``plot_data`` out
     - 4.0 ns
     - specification
     - 4.529 ns
     - 0.371 ns
     - 5.303 ns
     - 0.091 ns
   * - top
     - ``plot_ready`` in
     - 4.0 ns
     - specification
     - 1.508 ns
     - 0.725 ns
     - 4.089 ns
     - 0.253 ns
   * - top
     - ``ring_in_*`` in
     - 16.0 ns
     - specification
     - 17.241 ns
     - 0.382 ns
     - 20.738 ns
     - 0.120 ns
   * - top
     - ``ring_out_*`` out
     - 16.0 ns
     - specification
     - 19.835 ns
     - 1.091 ns
     - 21.697 ns
     - 0.400 ns
   * - top
     - ``scan_in`` in
     - 2.0 ns
     - specification
     - 4.158 ns
     - 0.602 ns
     - 5.761 ns
     - 0.174 ns
   * - top
     - ``scan_out`` out
     - 2.0 ns
     - specification
     - 4.523 ns
     - 0.934 ns
     - 6.545 ns
     - 0.301 ns
   * - partition
     - ``smp_tag``, ``smp_data`` in
     - 5.0 ns
     - implementation plan
     - 2.355 ns
     - 0.487 ns
     - 4.151 ns
     - 0.129 ns
   * - partition
     - ``det_credit`` in
     - 7.0 ns
     - implementation plan
     - 6.550 ns
     - 1.128 ns
     - 8.525 ns
     - 0.384 ns
   * - partition
     - ``det_valid``, ``det_data`` out
     - 7.0 ns
     - implementation plan
     - 5.999 ns
     - 0.261 ns
     - 8.335 ns
     - 0.126 ns
   * - partition
     - ``bist_start`` in
     - 7.0 ns
     - implementation plan
     - 6.948 ns
     - 1.744 ns
     - 8.626 ns
     - 0.586 ns
   * - partition
     - ``bist_done``, ``bist_fail`` out
     - 7.0 ns
     - implementation plan
     - 7.314 ns
     - 0.920 ns
     - 8.765 ns
     - 0.323 ns
   * - partition
     - ``rst_n``, ``ring_rst_n`` in
     - 3.0 ns, 12.0 ns
     - implementation plan
     - 1.583 ns
     - 0.832 ns
     - 6.684 ns
     - 0.220 ns
   * - partition
     - ring in
     - 30.0 ns
     - implementation plan
     - 30.979 ns
     - 0.852 ns
     - 36.002 ns
     - 0.259 ns
   * - partition
     - ring out
     - 30.0 ns
     - implementation plan
     - 19.835 ns
     - 1.091 ns
     - 21.697 ns
     - 0.400 ns
   * - partition
     - ``scan_en``, ``scan_in`` in
     - 15.0 ns (shift), 4.0 ns
     - implementation plan
     - 4.158 ns
     - 0.767 ns
     - 5.761 ns
     - 0.233 ns
   * - partition
     - ``scan_out`` out
     - 15.0 ns (shift), 4.0 ns
     - implementation plan
     - 4.523 ns
     - 0.981 ns
     - 6.545 ns
     - 0.365 ns

Flat timing confirms every budget at both corners (``runs/top-16.rst``). The closest are hold at ``wx_out`` at the fast corner (0.089 ns) and setup from ``plot_ready`` at the slow corner (1.508 ns). Hold into ``ring_in``, which missed by 0.021 ns in ``runs/flat-03.rst`` while the top's ring registers came 0.32 to 0.45 ns after the partitions', is +0.120 ns at the fast corner: the post-route repair delays each partition's ``ring_clk`` pin until the partitions' ring registers come within 0.06 ns of the top's (implementation plan, Clock trees).

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff``, sixteen files in each of the folders ``mtd_beam/`` and ``yuhina_mtd/``. Every file comes from the repaired layout of its level (the flow variant ``eco``), both on the outline fixed at RTL freeze. Release 1.3's views come from the build of the recorded runs ``runs/beam-21.rst`` (partition) and ``runs/top-14.rst`` (top), in which ``make handoff`` wrote them; both levels of release 1.3 are signed off, each with SIGNOFF PASS in one full run of the sign-off command, and flat timing across both passes in every mode (``runs/flat-07.rst``). The views of the current sources, with the partition's pair writes, come from the build of ``runs/beam-22.rst`` and ``runs/top-16.rst``, in which ``make handoff`` wrote them. Both levels of that build give SIGNOFF PASS in one full run of the sign-off command, and flat timing across both passes in every mode (``runs/top-16.rst``); the build is not a release. The views leave out what the list below names.

.. list-table::
   :header-rows: 1

   * - file, with ``<level>`` = ``mtd_beam`` or ``yuhina_mtd``
     - content
     - made from
   * - ``6_final.gds``
     - the level's layout with the kit's SRAM macros merged. At the top, the partition's layout is merged under its four instances
     - the level's ``eco/6_final.gds``
   * - ``6_final.odb``
     - the final OpenROAD database after the repair, with placement, routing, the clock tree and the scan chains, from which every other view here is written
     - the level's ``eco/6_final.odb``
   * - ``6_final.v``
     - gate netlist after the repair. The top's netlist instantiates ``mtd_beam`` four times, and the partition's netlist defines it
     - the level's ``eco/6_final.v``
   * - ``<level>.lef``
     - abstract: outline, signal and supply pins, obstructions
     - the level's ``eco/6_final.odb``, by ``flow/scripts/abstract.tcl`` (for the partition through ``make abstract-beam``)
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing model at one corner each, each written in a session of its own
     - the level's ``eco/6_final.odb`` with sign-off's extraction of it at the same corner, by ``flow/scripts/abstract.tcl``
   * - ``<level>_slow_latency.txt``, ``<level>_typ_latency.txt``, ``<level>_fast_latency.txt``
     - the mean clock arrival at the level's registers behind each clock pin, with the register count, one line per clock. The Liberty gives only the earliest and latest pin inside as clock-tree-path arcs, and the top's tree is balanced against this mean (implementation plan, Clock trees)
     - the same session as the Liberty view of its corner
   * - ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef``, ``fast_1p32V_m40C.spef``
     - parasitics of the level's own nets
     - the extraction of the level's sign-off run (``build/checks/signoff_beam``, ``build/checks/signoff_top``)
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_bist.sdc``
     - constraints of each mode
     - ``sdc/`` as committed

The views leave out the following, and a figure that rests on them is an estimate:

* The GDS has no metal density fill. Its DRC left out the kit's extra rules, and density was not checked.
* The sign-off command's antenna check reads the routed database, where a hardened block shows only what its LEF states. Antenna ratios on the GDS, with the memories' own metal and gates and a driver or diode counted only from the metal that joins it to a gate, come from ``make antenna-gds`` on the top's GDS. A measurement of release 1.3's GDS with that check's deck, not repeated in this project's builds, put one net over the limit there: the net into bank 1's BIST address pin 7, at 228 against 200 on Metal3. The top laid out with a diode beside every memory input on the partition with pair writes (``runs/top-16.rst``) has no gate over 200.
* The netlists leave out the fill cells and the supply connections.
* The abstracts obstruct every layer that the level uses over its whole area. A partition leaves only TopMetal2 free above it, and the block leaves no layer free, so the chip routes around it.
* The Liberty views carry timing only, with no power, and leave out the input drivers, so the chip adds its own drivers at the ports. They are written under the flow's constraints, which are the ``func`` mode with ``scan_en`` timed as an idle input, so no view describes the ``shift`` or ``bist`` mode. Their parasitics are sign-off's extraction of the repaired database (for the top, its sign-off run's files), so they share that extraction's limits given below. The top's views hold each partition through the partition's Liberty view, so every arc of the top that passes through a partition rests on an abstract and is an estimate.
* The fast corner pairs the standard cells at -40 C with the kit's SRAM models at -55 C, the only fast models that the kit has for these macros.
* The three SPEF files of a level are one extraction with the kit's single set of rules and differ only in the capacitance unit: 1.12 pF at the slow corner, 1 pF at the typical and 0.88 pF at the fast. The resistance is the same in all three. The top's SPEF holds the top's own nets and ends at the partitions' pins, so flat analysis reads both levels' files together, as ``scripts/flat_timing.tcl`` does.
* The SDC files count the port delays from the mean clock arrival at the registers, and take the reference register from a procedure file of the sign-off installation (``/opt/signoff/sdc.tcl``) that runs in OpenSTA and OpenROAD only. Another tool needs the reference pins set by hand. The partition's budgets are derived from the top's and are not locked.

A chip-level figure taken on these views inherits what they leave out. The top's static IR drop in ``runs/top-11.rst``, for example, takes each partition as a fixed current from its own power run and is an estimate.

Later ECOs
----------

Release 1.2 was an all-layer ECO on release 1.1's top: its new cells sat in rows that held fill, and every start cell stayed where it was (implementation plan, Release 1.2 ECO). Release 1.3 is laid out afresh, and like every layout so far it has no spare cells, so a later change of the base layers cannot be avoided today. A metal-only ECO would need spare cells placed with the design: a few of each of the kit's common gates (``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``) and some scan flops, spread over the top region at about one group in each 100 um square around the coincidence engine, the resolver and the registers, created after global placement with their inputs tied and held by dont_touch. The spare flops must stay free of dont_touch, since the tree builder stops on such a flop, and they would have to be left out of the scan chains or stitched as ordinary flops. The change would then reconnect spares by wiring alone, and sign-off's frozen check would add ``base_layers`` to what it keeps.
