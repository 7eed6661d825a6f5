First mutant runs
=================

The first complete mutant run of ``mtd_beam`` (``signoff run signoff/mtd_beam.toml --only mutants -j 4``, partition RTL of commit c5680be, the bench standing the partition inside the top) took 6,060 s on a machine shared with placement runs::

   FAIL  mutants      0 of 2 items passed, 6060 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - hung
     - survived
     - proved equivalent
   * - all
     - 21
     - 1
     - 8
     - 2
   * - control
     - 13
     - 0
     - 7
     - 0

The short runs catch most mutants: ``residue511`` 10, ``bist`` 8, ``registers`` 8, ``ring`` 6, ``ring_reset`` and ``workload`` one each. A survivor costs every run, about 400 s of processor time on the loaded machine.

Survivors
---------

* Doppler datapath: bits of the Booth digits and the multiplier's shifted multiple, and the accumulator's output select. The cases write windowed DFT weights, whose low bits follow a few fixed patterns, so some weight bits never change a product that the CFAR turns into a different hit.
* CFAR: the window's read strobe stuck at 1, the lead-removal step and the void flag of the pair buffer.
* Counters and flags that no run reads at their limits: the dropped-sample counter's saturation, the ring node's framing-error count above 8, the BIST fail output before the sequence ends, the BIST sequencer's phase.
* Control around BIST and pulse 7: the sample input's BIST abort of a dwell flag and its pulse-7 state, the Doppler engine's issue flag.

Top
---

The run on the top (``signoff run signoff/yuhina_mtd.toml --only mutants -j 4``, RTL of commit 5bdc110) draws its mutants over the whole design and took 4,282 s::

   FAIL  mutants      1 of 2 items passed, 4282 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The control draw passed at its bar, 14 of 20. ``residue511`` caught 15 mutants, ``ring`` 9, ``bist`` 6 and ``registers`` 2. The survivors again sit in counters and saturations that no run drives to their limits (a BIST fail count, a tag-error counter bit, the ring node's refused count), in Doppler multiplier and accumulator bits, in the sample input's pulse 7 and abort state, and in a few controls: the receiver's credit reset, the pulse store's read select, a BIST read enable, a register clear and the hit bank writer's dwell match.

Next tests
----------

Each survivor needs a better test: random weights in one case, a burst cut in pulse 7, counters driven to their limits, and fail-map reads before the sequence ends. The miss stands in ``signoff/pending`` until then.
