Flat timing with the clock balanced across the levels
=====================================================

``make flat-timing`` ran ``scripts/flat_timing.tcl`` on the repaired top of ``top-10.rst`` with the
repaired partition of ``beam-13.rst`` under its four copies, from the netlists and SPEF of their
sign-off runs (``build/checks/signoff_top`` and ``build/checks/signoff_beam``). Endpoints are the
lines marked VIOLATED in each corner's violator reports (``build/checks/flat_timing``).

The first run on these databases read the kit's own standard cell views (revision 0.1.4), while the
flow and sign-off read the copies in the flow's platform folder (revision 0.1.3). Every cell came out
0 to 4% slower, and setup read -0.216 ns on the partitions' Doppler multiplier, whose own sign-off
gives +0.065 ns. The script now reads the same views as sign-off, and the table is from that run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (flat-02)
     - setup WNS
     - hold WNS (flat-02)
     - hold WNS
     - hold endpoints
   * - ``func``, ``bist``
     - slow
     - -1.040 ns
     - +0.065 ns
     - -0.663 ns
     - -0.003 ns
     - 1
   * - ``func``, ``bist``
     - fast
     - +2.722 ns
     - +3.375 ns
     - -0.339 ns
     - -0.021 ns
     - 4
   * - ``shift``
     - slow
     - +2.785 ns
     - +3.036 ns
     - -0.663 ns
     - -0.003 ns
     - 1
   * - ``shift``
     - fast
     - +7.437 ns
     - +7.562 ns
     - -0.339 ns
     - -0.021 ns
     - 4

Mean clock arrival at the registers of each level (``clk``), against ``flat-02.rst``:

.. list-table::
   :header-rows: 1

   * - corner
     - top, flat-02
     - partitions, flat-02
     - top
     - partitions
   * - slow
     - 2.352 ns
     - 3.833 to 3.899 ns
     - 3.685 ns
     - 3.577 to 3.632 ns
   * - fast
     - 1.053 ns
     - 1.748 to 1.774 ns
     - 1.661 ns
     - 1.671 to 1.695 ns

The top's registers now come 0.05 to 0.11 ns after the partitions' at the slow corner and 0.01 to
0.03 ns before them at the fast corner, inside the plan's 0.1 ns at the fast corner and 0.01 ns over
it at the slow corner for ``u_beam1``. Every setup and hold miss of ``flat-02.rst`` at the plot
FIFO, ``wx_out`` and ``plot_data`` is gone.

The misses left are all hold into ``ring_in`` at the top's ring node (``u_node.data_s1[7]`` -0.003 ns
slow; ``[7]``, ``[4]``, ``[5]`` and ``[3]`` -0.021 to -0.009 ns fast). ``ring_clk`` is not balanced as
well as ``clk``: the top's ring registers come at 2.659 ns against 2.207 to 2.335 ns in the partitions
at the slow corner, and at 1.172 against 1.039 to 1.081 ns at the fast one. The tree step had sized
the ring chain (four stages) on estimated parasitics, which put the partitions' ring pins about 0.5 ns
later than extraction does. The ring budgets count from the mean of all ring registers, which lies
earlier than the top's own, so the zero minimum delay of ``ring_in`` no longer covers their hold.
The post-route repair now trims each stage chain on sign-off's parasitics (``flow/scripts/eco.tcl``),
which a repair of this top judged in the note below.

The port groups' slack is in the integration notes (Port budgets), printed by
``scripts/port_budgets.py`` from this run.

Second repair of the top (flow variant ``eco2``): the committed post-route repair, which trims the
stage chains on sign-off's parasitics, took the last two stages off the ``ring_clk`` chain (the
other two stages of the tree step are at the partitions' pins) and two off the ``clk`` chain, against
the partitions' register means beside their views. Flat timing of that top
(``build/checks/flat_eco2``, from ``signoff run signoff/yuhina_mtd.toml -D variant=eco2 --only
parasitics,slack,electrical,antenna``, ``build/checks/top_eco2_probe``) has no violation in any mode:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - ``func``, ``bist``
     - slow
     - +0.065 ns
     - +0.047 ns
   * - ``func``, ``bist``
     - fast
     - +3.312 ns
     - +0.020 ns
   * - ``shift``
     - slow
     - +3.036 ns
     - +0.047 ns
   * - ``shift``
     - fast
     - +7.562 ns
     - +0.020 ns

``ring_in`` now holds by +0.054 ns at the fast corner. The ``clk`` chain came out two stages too
short: the top's registers are at 3.480 ns against 3.577 to 3.632 ns in the partitions at the slow
corner and 1.569 against 1.671 to 1.695 ns at the fast corner, 0.10 to 0.15 ns early, which is over the
plan's 0.1 ns. The partitions' mean that the trim aims at (2.33 ns behind the pin, written with the
views from the flow's own extraction and an ideal edge at the pin) is about 0.15 ns below what flat
timing gives behind the pin driven by the top's tree. The trim should aim at the latency that the
partition's sign-off run measures. The top of ``eco2`` has no full sign-off run yet.
