Release 1.1
===========

Release 1.1 was built from a clean clone of commit 38b914a, with an empty build folder (a link to a
cache folder of its own) and the project's folder beside it as in CI, by ``make -k -j3 signoff
SIGNOFF_FLAGS=--release THREADS=6``, started at 07:36 UTC on 2026-12-23. No target was made again by
hand. The release runs of the sign-off command are ``signoff run signoff/NAME.toml --release``, which
runs every check, allows nothing open, and compares its figures with ``runs/signoff.csv`` (the
``record`` check), written by the runs of ``runs/beam-20.rst`` and ``runs/top-13.rst``.

Each verdict as it came (the times are minutes after the start):

.. list-table::
   :header-rows: 1

   * - target
     - verdict
     - figure
   * - ``reset-check``
     - pass
     - 114 passed, 0 failed
   * - ``bist-all-test``
     - clean: pass, faulty: pass
     - a stuck bit in each of the 20 macros; 14,346 cycles from the start pulse to the last BIST done, 14,721 host cycles from the start frame
   * - ``bist-fault-test``
     - BIST FAULTS PASS
     -
   * - ``ir-bist-beam`` (``signoff run signoff/mtd_beam_bist.toml --only power,ir``)
     - power and ir pass
     - 28.42 mW, 0.077% (0.918 mV)
   * - ``scan-shift-beam``
     - PASS
     - 4 chains, 77 s
   * - ``signoff-beam`` (``signoff run signoff/mtd_beam.toml -j 6 --release``)
     - SIGNOFF PASS, 30 checks, ``record`` 19 of 19
     - setup +0.132 ns, hold +0.082 ns, 19,553 cells as placed, 8.868 mW, IR drop passes; 60 minutes (08:00 to 09:00)
   * - ``gating-test``
     - 24 passed, 0 failed
     - 158 s
   * - ``macro-pins``
     - ``macro_pins: 0 failed`` at both levels
     -
   * - ``floorplan-final-check``
     - FLOORPLAN CHECK PASSED
     -
   * - ``scan-shift-top``
     - PASS
     - 20 chains, 175 s
   * - ``ir-bist-top`` (``signoff run signoff/yuhina_mtd_bist.toml --only power,ir``)
     - power and ir pass
     - 144.07 mW, 0.295% (3.54 mV), each partition counted at 28.4 mW
   * - ``signoff-top`` (``signoff run signoff/yuhina_mtd.toml -j 6 --release``)
     - SIGNOFF PASS, 31 checks, ``record`` 20 of 20, ``levels`` on the partition's release run
     - setup +0.186 ns, hold +0.053 ns, 21,409 cells as placed, 56.29 mW, IR 0.254%, DRC and LVS clean; 50 minutes (09:00 to 09:50)
   * - ``flat-timing``
     - pass: no violation in any mode at either corner
     - setup +0.132 ns (slow), hold +0.148 ns (slow) and +0.053 ns (fast), level means as in ``flat-06.rst``

``make -k -j3 signoff`` ended at 09:57 UTC with exit status 0, after 2 hours 21 minutes.

**Same layout as the recorded runs.** The release build's netlists and DEF files of both flow
variants (``base`` and ``eco``) of both levels are byte for byte those of the build of
``beam-20.rst`` and ``top-13.rst`` (compared by MD5), and so are the partition's LEF and slow Liberty
view. ``make handoff`` was run in the build of ``beam-20.rst`` and ``top-13.rst`` (sixteen files for
each level, as the integration notes list them), not in the release build.

The kit's extra DRC rules were left out of both release runs (``[decks] extra_rules = false``), as in
release 1.0.
