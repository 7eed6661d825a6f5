Partition flow bring-up
=======================

Before the partition RTL had landed, the floorplan, power grid, scan and constraint hooks were
brought up on a throwaway netlist with the partition's real ports and its four real macros. The
netlist is not kept. Four faults were found and fixed, and all of them concern the flow, not the
design.

Metal5 straps in the cell grid
------------------------------

The first grid put Metal5 straps over the cells and joined them to the Metal1 rails::

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (3490.0800, 147.6400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 is a horizontal layer in this kit, parallel to the Metal1 rails, so the two never cross and
no via can join them. The cell grid now joins Metal1 straight to vertical TopMetal1 straps, which
are also the partition's supply pins, and Metal5 is used only in the macro grid, where it crosses the
upright Metal4 supply pins of the memories.

Exceptions after scan replacement
---------------------------------

The crossing exceptions first named the registers of each clock. Scan replacement swaps the
instances, so the exceptions pointed at cells that no longer existed::

   [WARNING STA-0101] object '10.0000' not found.
   [ERROR STA-0560] set_false_path -from missing value.

Naming the crossing nets with ``-through`` instead crashed the timer in ``check_setup`` and in
``report_checks`` (signal 11 in ``sta::ExceptionThru::matches``), also in a session of its own.
The exceptions now run from the source clock to the data pins of the crossing registers, and the
scan replacement leaves those registers as plain flops, so the pins survive. That also keeps every
chain off a synchronizer's first stage.

Three chains instead of four
----------------------------

With ``-max_length 700`` the stitcher made as few chains as the length allowed::

   Number of chains: 3
   [ERROR FLW-0012] the stitcher made no chain 3

The stitch hook now counts the scan flops and sets the length that fills exactly four chains, and
warns when that length is over 700.

Scan enable under case analysis
-------------------------------

The first placed partition (see the next record) had its scan enable on one unbuffered net of 3,222
loads, 86.75 ns of slew at the slow corner. With ``set_case_analysis 0`` on ``scan_en`` the resizer
treats the net as a constant and leaves it alone, and the shift paths get no hold repair. The flow
now reads its own constraints, which source the functional mode and then release ``scan_en`` as an
idle scan input. Sign-off still reads the committed mode files, where the case analysis stays.

Chains joined to the declared ports
-----------------------------------

The stitch hook first moved every pin of the stitcher's scratch nets onto the declared ports' nets.
At the chain's end the scratch port sits on the last flop's functional output net, so its loads
were moved too and the net was destroyed. The database then could not be written as DEF, which the
early sign-off run needs::

   Error: basic_string: construction from null is not valid

The hook now removes only the scratch ports and joins each chain to its declared ports through a
buffer of its own placed at the pin, which also gives every scan port the buffer that sign-off asks
for. The partition then wrote its DEF, and the four chains traced from ``scan_in`` to ``scan_out``.
