CI time
=======

``make ci`` ran its nine parts one after another, and the last landings took 4,689 to 4,925 s in CI
against the 20 minutes aimed at. Each part was timed alone here, from a clean clone with an empty
``HOME``, on at most four processors: the sign-off runs with ``-j 4``, the other parts under
``taskset`` on four processors, the placement still at its eight threads. Processor time is user
plus system time of the part and all it started (``/usr/bin/time``). The machine ran other layout and
sign-off runs at the same time (load 8 to 16 on 15 cores), which stretches both figures: the same
twelve bench runs took 433 s and 480 s of processor time in two runs of the partition's function check.

Nearly all of the time is in the two function runs, and there in the mutant check. The check runs
each mutant's bench runs one after another, shortest first, and stops at the first failure, so each
survivor runs all twelve, 26.4 million cycles. Each level has seven survivors. A run cannot be made
much shorter, since every case needs whole dwells of 1.25 million cycles at the shortest pulse
interval, which the interface specification requires between pulses. The layout parts take about 8
minutes together.

Two changes follow. CI now runs the parts side by side (``make -j 10 -k --output-sync=target``),
with the function runs at 8 and 7 jobs in proportion to their processor time, and the flow's own make
at ``-j1``, so each layout stage keeps its thread count. The bench now ends a run at its first
failure (``+keep_going`` runs on), compares each case report as it arrives, and ends the stream of
``ring_reset`` and ``plot_stall`` as soon as their last report has come, where it used to wait for
the next pulse. A wrong report in the first dwell of ``workload`` now ends that run at cycle
1,278,781 instead of 2,556,805. Passing runs lose only the two streams' tails.

.. list-table:: time of each part on at most four processors, wall and processor seconds
   :header-rows: 1

   * - part
     - before, wall
     - before, processor
     - after, wall
     - after, processor
   * - ``model-test``
     - 13
     - 13
     - 13
     - 13
   * - ``reset-check``
     - 0.7
     - 0.7
     - 0.7
     - 0.7
   * - ``bist-fault-test``
     - 9.5
     - 26
     - 9.5
     - 26
   * - ``function-top``
     - not run
     - not run
     - 3,646
     - 13,789
   * - ``function-beam``
     - 5,635
     - 19,873
     - 5,026
     - 18,046
   * - ``early-beam``, with the partition's flow through placement (308 s, 388 s)
     - 373
     - 524
     - 373
     - 524
   * - ``early-top``, with the top's synthesis
     - 112
     - 187
     - 112
     - 187
   * - ``supply-beam``
     - 17
     - 17
     - 17
     - 17
   * - ``floorplan-beam-check``
     - 3.8
     - 3.8
     - 3.8
     - 3.8

The parts other than the function runs did not change and were timed once, on commit 7a3afd8. The
function runs were timed on commit b2ce86d (before) and 7a3afd8 (after), each as
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4`` with its own
``--out``::

   PASS  mutants      2 of 2 items passed, 5024 s
   PASS  mutants      2 of 2 items passed, 3644 s

.. list-table:: bench, coverage and mutants
   :header-rows: 1

   * - figure
     - partition, before
     - partition, after
     - top, before
     - top, after
   * - cycles of the twelve runs
     - 26,462,441
     - 26,400,057
     - 26,462,441
     - 26,400,057
   * - processor time of the twelve runs
     - 433 s
     - 480 s
     - 467 s
     - 520 s
   * - lines, branches (bar 90%)
     - 98.55%, 97.68%
     - 98.55%, 97.68%
     - 99.09%, 98.05% (``top-09.rst``)
     - 99.09%, 98.05%
   * - mutants, all (bar 85%)
     - 90% (27 of 30)
     - 90% (27 of 30)
     - 86.7% (``top-09.rst``)
     - 86.7% (26 of 30)
   * - mutants, control (bar 70%)
     - 80% (16 of 20)
     - 80% (16 of 20)
     - 85% (``top-09.rst``)
     - 85% (17 of 20)

The survivors are the same seven in the partition's runs before and after. The two mutants that
hung in ``bist`` before are now caught there, since the run ends at its first failure. Side by side
on 15 cores, CI is bound by the partition's function run, whose 18,046 s of processor time on 8 jobs
take at least 2,256 s, so CI is expected to take about 40 minutes instead of 80. It stays over the
20 minutes, and ``signoff/pending`` lists it as ``ci_time``.

Not run: a whole ``.ci/run`` on 15 cores, since these runs were held to four processors, so the time
side by side is an estimate. The top's function run on commit b2ce86d was not repeated with
``-j 4``. Its coverage and mutant figures are those of its full sign-off run in ``top-09.rst`` on the
same RTL and bench, and its bench figure comes from ``--only lock,design,bench`` on that commit.

Timed once in full: ``.ci/run`` on a clean clone of commit 7686758 (``git clone``, empty HOME, the
specification's locked files beside it) passed in 2,404 s (40 min 4 s of wall time, 267 min of processor time). It ran at the lowest
priority (``nice -n 19``) while the partition's and the top's layouts ran beside it on eight threads, so
the figure is an upper bound for a quiet machine of this size, and the estimate above stands beside it.

A second clean clone, of commit d4f8a62, passed in 2,318 s (38 min 38 s), again at the lowest priority
beside the release runs of both levels.

A third clean clone, of commit 3cfaac7, passed in 1,595 s (26 min 35 s, 333 min of processor time) with nothing else
running: the nearest figure to CI's own, 395 s over the 20 minutes aimed at.
