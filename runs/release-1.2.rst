Release 1.2
===========

Release 1.2 was built from a clean clone of commit d5dda85, with an empty build folder (a link to a
cache folder of its own) and the project's folder beside it as in CI, by ``make -k -j3 signoff
SIGNOFF_FLAGS=--release THREADS=5``, started at 04:31 UTC on 2026-12-24. No target was made again by
hand. At this commit ``make signoff`` rebuilds release 1.1's databases from the frozen sources (the
partition, its views and the top, flow variants ``base`` and ``eco``) and signs them off, then lays
out the patched sources, applies the ECO to release 1.1's top (flow variant ``eco12``) and signs off
the ECO configuration with the project's own checks of the ECO database. The release runs of the
sign-off command are ``signoff run signoff/NAME.toml --release``, which runs every check, allows
nothing open and compares its figures with ``runs/signoff.csv`` (the ``record`` check), written by
the runs of ``runs/beam-20.rst``, ``runs/top-13.rst`` and ``runs/eco12-01.rst``.

Two earlier release builds stopped and were thrown away:

- At commit e058005 (02:24 UTC), the synthesis of the patched sources read no file: make expanded the
  list of patched sources before the recipe had laid them out under ``build/eco/src``, which the
  builds before had always held already. Commit 5f0dfa0 lists them when synthesis starts.
- At commit 5f0dfa0 (02:30 to 04:30 UTC), the ECO's third repair round stopped at its first timing
  update with ORD-2018 and signal 6 in the timer's threaded search. Its input, written out as DEF,
  equals that of the recorded ECO, whose third round had passed; the recorded ECO had stopped the same
  way once, in its first round (``runs/eco12-01.rst``). Commit d5dda85 runs each of the ECO's layout
  phases once more when OpenROAD stops on a signal (``scripts/eco_crash_retry.sh``). Until the stop,
  every verdict of that build was the same as below.

Each verdict as it came (the times are minutes after the start):

.. list-table::
   :header-rows: 1

   * - target
     - verdict
     - figure
   * - ``reset-check`` (0)
     - 114 passed, 0 failed
     - release 1.1's RTL
   * - ``reset-check-eco12`` (1)
     - 114 passed, 0 failed
     - release 1.2's patched RTL
   * - ``bist-fault-test`` (0)
     - clean: pass, faults: pass
     - 14,346 BIST cycles
   * - ``bist-all-test`` (1)
     - clean: pass, faulty: pass
     - a stuck bit in each of the 20 macros; 14,346 cycles from the start pulse to the last BIST done, 14,721 host cycles from the start frame
   * - ``ir-bist-beam`` (31)
     - power and ir pass
     - 28.42 mW, 0.077% (0.918 mV)
   * - ``scan-shift-beam`` (33)
     - PASS
     - 4 chains, 98 s
   * - ``gating-test-eco12`` (37)
     - 24 passed, 0 failed
     - on release 1.2's synthesis
   * - ``floorplan-final-check`` (72)
     - FLOORPLAN CHECK PASSED
     -
   * - ``scan-shift-top`` (76)
     - PASS
     - 20 chains, 230 s
   * - ``macro-pins`` (76)
     - ``macro_pins: 0 failed`` at both levels
     -
   * - ``gating-test`` (76)
     - 24 passed, 0 failed
     - on release 1.1's synthesis
   * - ``signoff-beam`` (``signoff run signoff/mtd_beam.toml -j 5 --release``) (110)
     - SIGNOFF PASS, 30 checks, ``record`` 19 of 19
     - setup +0.132 ns, hold +0.082 ns, 19,549 cells as placed, 8.868 mW, IR 0.069%; 83 minutes (04:58 to 06:21)
   * - ``ir-bist-top`` (``signoff run signoff/yuhina_mtd_bist.toml --only power,ir``) (114)
     - power and ir pass
     - 144.07 mW, 0.295% (3.54 mV)
   * - ``ir-bist-eco12`` (``signoff run signoff/yuhina_mtd_eco_bist.toml --only power,ir``) (130)
     - power and ir pass
     - 144.15 mW, 0.295% (3.54 mV)
   * - ``scan-shift-eco12`` (134)
     - PASS
     - 20 chains, 217 s
   * - ``macro-pins-eco12`` (134)
     - ``macro_pins: 0 failed``
     -
   * - ``floorplan-eco12-check`` (134)
     - FLOORPLAN CHECK PASSED
     -
   * - ``signoff-top`` (``signoff run signoff/yuhina_mtd.toml -j 5 --release``) (173)
     - SIGNOFF PASS, 31 checks, ``record`` 20 of 20, ``levels`` on the partition's release run
     - setup +0.186 ns, hold +0.053 ns, 21,401 cells as placed, 56.29 mW, IR 0.254%, DRC and LVS clean; 63 minutes (06:21 to 07:24)
   * - ``flat-timing`` (179)
     - no violation in any mode at either corner
     - setup +0.132 ns (slow), hold +0.148 ns (slow) and +0.053 ns (fast), as in ``runs/flat-06.rst``
   * - ``signoff-eco12`` (``signoff run signoff/yuhina_mtd_eco.toml -j 5 --release``) (223)
     - SIGNOFF PASS, 33 checks, ``record`` 20 of 20, ``frozen`` and ``goals`` 11 of 11, ``faults`` 8 of 8, ``levels`` on the partition's release run
     - 1,126 cells added, 413 removed, 0 moved or resized, 3,047 nets rerouted; setup +0.068 ns, hold +0.053 ns (fast); 56.37 mW, IR 0.254%; mutants 86.7% and 85%; 89 minutes (06:45 to 08:14)
   * - ``power-eco12`` (223)
     - FAIL (the listed miss, ``signoff/pending`` eco_power): ``func: 56.367 mW, limit 56.29 + 0.017 = 56.307 mW``
     - the recipe stopped at its first line, so its ``bist`` line did not run in this build; ``ir-bist-eco12`` above gives 144.15 mW against 144.07 + 0.026 mW, over as in ``runs/eco12-01.rst``
   * - ``flat-timing-eco12`` (229)
     - no violation in any mode at either corner
     - setup +0.068 ns (slow), hold +0.148 ns (slow) and +0.053 ns (fast)

``make -k -j3 signoff`` ended at 08:20 UTC with exit status 2, after 3 hours 50 minutes, from the
failure of ``power-eco12`` alone. Release 1.2 is commit d5dda85: the ECO configuration's release run
gave SIGNOFF PASS with its frozen table and its own targets met, flat timing of the ECO top had no
violation, and every other target passed except the power comparison, which stays open.

**Same layout as the recorded runs.** The release build's netlists and DEF files of both flow
variants (``base`` and ``eco``) of both levels, and the partition's LEF and Liberty views, are byte
for byte those of the build of ``runs/eco12-01.rst`` (compared by MD5), which was the build of
release 1.1 made again at commit 118ba11 whose partition release run gave ``record`` 19 of 19. The
ECO's final netlist and DEF (flow variant ``eco12``) equal those of ``runs/eco12-01.rst`` by MD5,
so its run record holds for this build: 1,126 cells added (1,142 with the 16 antenna diodes), 413
removed, none moved or resized, 3,047 nets rerouted; setup +0.186 ns before (``signoff-top`` above)
and +0.068 ns after, hold +0.053 ns before and after (the after figures from ``signoff-eco12`` of this build,
equal to those of ``runs/eco12-01.rst``). The synthesis of the patched sources differs from the recorded one
only in the source paths of its attributes. No ECO phase stopped on a signal in this build (no
``*.crash.log``).
