Own checks seen failing
=======================

Each check that the project writes was run once on a bad input and failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``tests/reset_xcheck/run`` (four-state reset check in Icarus)
     - ``+skip_reset``, which leaves both resets unknown
     - ``reset_xcheck: 19 passed, 95 failed``, exit status 1; with the resets applied, 114 passed and 0 failed
   * - ``scripts/check_supply.tcl`` (supply pins and grids of a placed database)
     - the partition's placed database before the flow joined the supplies of repair and scan buffers
     - ``check_supply: 4556 failed`` (repair, port and scan buffers without supply connections); after the flow's fix it passes
   * - ``scripts/check_floorplan.py`` (floorplan and scan targets)
     - ``MAX_ROUTING_LAYER = Metal5`` in a scratch copy of the partition's settings, and chains of 829 flops before the request registers left the chains
     - ``FAIL mtd_beam: MAX_ROUTING_LAYER: Metal5, wanted TopMetal1``, ``FLOORPLAN CHECK FAILED: 5 of the checks above``, exit status 1
   * - ``model/test_model.py`` (reference model tests)
     - each rule broken by hand in a copy of the model
     - every broken rule failed at least one test
