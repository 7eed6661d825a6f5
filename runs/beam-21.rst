Partition of release 1.3
========================

The partition's RTL is release 1.1's, and only a comment of the ring bridge changed. It was laid out
afresh in an empty build folder of commit 769f37d with ``make build/views/base/mtd_beam.lef`` and
``make abstract-beam`` (synthesis to routing on eight threads, post-route repair on six, views one
corner a session), 20 minutes from synthesis to the repaired views. Its sign-off run takes release
1.3's bench, which is the released bench with ``bench/bench.patch`` and runs with release 1.3's top
RTL around the partition.

Post-route repair (``6_0_eco.log``), as in ``runs/beam-20.rst``::

   [INFO FLW-0141] 1 register clock pins given a buffer of their own
   [INFO FLW-0142] 2 macro outputs given a buffer beside the pin
   [INFO FLW-0149] 8 delay cells on nets over 150 um given a buffer
   [INFO FLW-0145] 3 new buffers on long nets sized up
   [INFO FLW-0140] 592 nets routed again

Sign-off (``make signoff-beam THREADS=8``, which runs ``signoff run signoff/mtd_beam.toml -j 8
--record``, ``build/checks/signoff_beam``, 66 minutes, beside CI's run of ``make ci``)::

   PASS  bench        16 of 16 items passed, 327 s
   PASS  slack        63 of 63 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 662 s
   PASS  lvs          12 of 12 items passed, 824 s
   PASS  power        4 of 4 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  gatesim      24 of 24 items passed, 2146 s
   PASS  mutants      2 of 2 items passed, 3972 s
   figures: ... power_mw=8.8677 period_ns=10 setup_slack_ns=0.13189 hold_slack_ns=0.081946 ...
   SIGNOFF PASS mtd_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote its 17 figures to ``runs/signoff.csv``, and every one equals what ``runs/beam-20.rst``
had written there, so the file did not change. Coverage is 98.56% of lines and 97.79% of branches,
and mutants 90% of all and 80% of control, as in release 1.1. The layout was not compared with
release 1.1's by MD5, since that build is not on this machine.
