Release 1.3
===========

Release 1.3 was built from a clean clone of commit ea8a9bb, with an empty build folder and the
project's folder beside it as in CI, by ``make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=5``,
started at 02:08 UTC on 2026-12-25. No target was made again by hand, and ``make`` ended without an
error at 05:51 UTC, after 3 hours 43 minutes. The release runs of the sign-off command are ``signoff
run signoff/NAME.toml --release``, which runs every check, allows nothing open and compares its
figures with ``runs/signoff.csv`` (the ``record`` check), written by the runs of
``runs/beam-21.rst`` and ``runs/top-14.rst``. Commits after ea8a9bb change only documents, comments
and records.

Each verdict, with the minutes after the start at which its output was written (from the files'
times in the build folder):

.. list-table::
   :header-rows: 1

   * - target
     - verdict
     - figure
   * - ``reset-check`` (0)
     - 114 passed, 0 failed
     -
   * - ``bist-fault-test`` (0)
     - clean: pass, faults: pass
     - 14,346 BIST cycles
   * - ``bist-all-test`` (1)
     - clean: pass, faulty: pass
     - a stuck bit in each of the 20 macros
   * - ``credit-hold-test`` (1)
     - 8 of 8 runs pass, no overrun
     - a 1,000-cycle credit hold at four points of a burst, at one and at two taps
   * - ``ir-bist-beam`` (``signoff run signoff/mtd_beam_bist.toml --only power,ir``) (31)
     - power and ir pass
     - 28.42 mW, 0.077% (0.918 mV)
   * - ``scan-shift-beam`` (33)
     - PASS
     - 4 chains, 84 s
   * - ``floorplan-final-check``, ``gating-test``, ``macro-pins`` (72)
     - FLOORPLAN CHECK PASSED; 24 passed, 0 failed; ``macro_pins: 0 failed`` at both levels
     -
   * - ``scan-shift-top`` (72)
     - PASS
     - 20 chains, 235 s
   * - ``signoff-beam`` (``signoff run signoff/mtd_beam.toml -j 5 --release``) (115)
     - SIGNOFF PASS, 30 checks, ``record`` 19 of 19
     - setup +0.132 ns, hold +0.082 ns, 19,549 cells as placed, 8.868 mW, IR 0.069%; 89 minutes (02:34 to 04:03)
   * - ``ir-bist-top`` (``signoff run signoff/yuhina_mtd_bist.toml --only power,ir``) (119)
     - power and ir pass
     - 143.79 mW, 0.289% (3.47 mV)
   * - ``signoff-top`` (``signoff run signoff/yuhina_mtd.toml -j 5 --release``) (216)
     - SIGNOFF PASS, 31 checks, ``record`` 22 of 22, ``levels`` on the partition's release run
     - setup +0.009 ns, hold +0.048 ns, 21,432 cells as placed, 55.91 mW, IR 0.246%, DRC and LVS clean; bench dwell latency 37,298 cycles, at the cap 69,639 cycles with a pass of 36,421; 100 minutes (04:04 to 05:44)
   * - ``flat-timing`` (222)
     - no violation in any mode at either corner
     - setup +0.009 ns (slow), hold +0.148 ns (slow) and +0.012 ns (fast); level means of ``clk`` within 0.044 ns of the top's at the slow corner and 0.088 ns at the fast corner, as in ``runs/flat-07.rst``

**Same layout as the recorded runs.** The release build's netlists (``6_final.v``) and DEF files of
both flow variants (``base`` and ``eco``) of both levels, and the partition's LEF, Liberty and
latency files at all three corners, are byte for byte those of the build of ``runs/beam-21.rst`` and
``runs/top-14.rst`` (compared by MD5). The synthesis netlists differ only in the source paths of
their attributes.

**Hand-off views.** ``make handoff``, run by name in the release build after ``make signoff`` ended
(45 s), wrote sixteen files for each level. Compared with those that it wrote in the build of the
recorded runs: the netlists, LEF views, SDC files, latency files and the Liberty views at the slow
and fast corners are equal by MD5; the SPEF files differ only in their date line; the GDS files
differ in their time stamps, and ``strmcmp`` finds no difference between their layouts; the top's
typical-corner Liberty view lists the four timing groups of ``scan_en`` in another order (the
``ring_clk`` groups first), with the same groups and values; the final databases were not compared
beyond the netlists and DEF files written from them.

Release 1.3 is commit ea8a9bb. The repository has no tag for it.
