Release 1.0
===========

Release 1.0 was built from a clean clone of commit fe8ab4d, with an empty build folder (a link to a
cache folder of its own), by ``make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=6``, started at
14:56 UTC on 2026-12-22 beside the last runs of ``beam-14.rst`` and ``top-11.rst``. The release runs of
the sign-off command are ``signoff run signoff/NAME.toml --release``, which runs every check and
allows nothing open, and compares its figures with ``runs/signoff.csv`` (the ``record`` check).
Four targets of ``make signoff`` stopped on faults of the Makefile under ``make -j``, each fixed in a
commit of its own and the target then made again by name in the same build, with the targets behind
it (``scan-shift-top``, and ``signoff-top`` by its recipe, so that the partition's release run was not
repeated). The flow, RTL,
constraints and sign-off configuration are the same at fe8ab4d and at the commits of those fixes.

Each verdict as it came:

.. list-table::
   :header-rows: 1

   * - target
     - verdict
     - figure
   * - ``reset-check``
     - pass
     - 114 checks, 0 unknown
   * - ``bist-fault-test``
     - BIST FAULTS PASS
     -
   * - ``bist-all-test``
     - BIST ALL PASS
     - a stuck bit in each of the 20 macros found at its word and lane; 14,346 cycles from the start pulse, 14,721 host cycles from the start frame
   * - ``flat-timing``
     - failed: started first, before any sign-off run had written its parasitics
     - fixed in commit 037c264 (within ``make signoff`` it waits for both runs); made again by name, see below
   * - ``floorplan-final-check``
     - failed: started first, before any database existed
     - fixed in commit 037c264; made again by name: FLOORPLAN CHECK PASSED
   * - ``signoff-beam`` (``signoff run signoff/mtd_beam.toml -j 6 --release``)
     - SIGNOFF PASS, 30 checks, ``record`` 19 of 19
     - setup +0.047 ns, hold +0.016 ns, 21,468 cells, 26.79 mW, IR 0.125%; 64 minutes
   * - ``ir-bist-beam``
     - power and ir pass
     - 45.75 mW, 0.126% (1.52 mV)
   * - ``scan-shift-beam``
     - PASS
     - 4 chains, 94 s
   * - ``eco-top``
     - failed at the GDS step: the flow's report and GDS steps ran side by side under ``make -j`` and the GDS step found no DEF
     - fixed in commit d4f8a62 (the top's repair calls the flow one target at a time); its database removed and ``make eco-top`` made again
   * - ``ir-bist-top``
     - failed: started before the partition's run had written the report from which it takes the partition's power
     - fixed in commit 432f3e6 (within ``make signoff`` it waits for the partition's run); made again by name: power and ir pass, 224.56 mW, 0.320% (3.84 mV)
   * - ``scan-shift-top``
     - PASS
     - 20 chains, 189 s
   * - ``signoff-top`` (``signoff run signoff/yuhina_mtd.toml -j 12 --release``, by its recipe after ``eco-top``)
     - SIGNOFF PASS, 31 checks, ``record`` 20 of 20, ``levels`` on the partition's release run
     - setup +0.127 ns, hold +0.048 ns, 23,915 cells, 139.25 mW, IR 0.292%, DRC and LVS clean; 31 minutes
   * - ``flat-timing``, made again by name
     - pass: no violation in any mode at either corner
     - setup +0.047 ns and hold +0.032 ns (slow corner), hold +0.015 ns (fast corner), as in ``flat-04.rst``; 7 minutes

**Same layout as the recorded runs.** The release build's netlists and DEF files of both flow variants
(``base`` and ``eco``) of both levels are byte for byte those of ``beam-14.rst`` and ``top-11.rst``
(compared by MD5), and so are the partition's LEF, its slow Liberty view and its latency files. The
flow repeats a layout exactly at the thread counts that the ``Makefile`` pins, and the top's repair,
which ``top-11.rst`` ran by its recipe written out by hand, gave the same database through
``make eco-top``.

``make handoff`` in the release build wrote sixteen files for each level from these databases
(``build/handoff``), as the integration notes list them. Its Liberty views, latency files and LEF
views equal those that ``make handoff`` wrote from the build of ``beam-14.rst`` and ``top-11.rst``.
