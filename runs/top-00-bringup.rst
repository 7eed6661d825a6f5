Top flow bring-up
=================

The first runs of the top level through synthesis, floorplan and global placement, with the
partition's views from its first placement, stopped four times. Each stop and its fix is listed.

Partition parameter on the black box
------------------------------------

Synthesis keeps the partition's default parameter on its four black-box instances, and the timer's
netlist reader refuses it::

   mtd_beam #(
     .DOPPLER_TAPS(32'b00000000000000000000000000000010)
   ) u_beam0 (
   [ERROR STA-0171] .../1_2_yosys.v line 120997, syntax error

The top's synthesis target now drops the parameter from the netlist before the flow reads it. The
partition is instantiated with no override, so nothing is lost.

Turned banks
------------

``place_macro`` took the location of a turned bank as its unturned outline::

   [WARNING MPL-0036] Orientation R90 specified for macro u_bank0.u_macro is a right angle rotation. Snapping is not possible.
   [ERROR MPL-0034] Cannot place u_bank1.u_macro at (4419.18, 1445.68) (5203.66, 1637.02), outside of the core

The top's macro script now sets the orientation and then the lower left corner of the turned outline
through the database, on the placement grid.

Capture registers of the partitions
-----------------------------------

The query for memory capture registers took every flop fed straight from a macro, and the partitions
are macros at the top, so the detection receivers were kept out of the scan chains too (348
registers). It now takes only flops fed from a memory's ``A_DOUT`` pins (256 registers, 64 per bank).

Timing-driven placement
-----------------------

Global placement with timing stopped in its first resizing pass::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [CRITICAL RSZ-2008] buffering pin input2558/X: wire step options empty

The buffer is the one that the flow puts on an input port (in a separate session the same name fell
on ``ring_rst_n``). The same internal error is known on long reset nets elsewhere. The top is now
placed for wire length (``GPL_TIMING_DRIVEN = 0``) and repaired by the flow's later steps; the
partition, where the timing is, keeps timing-driven placement.
