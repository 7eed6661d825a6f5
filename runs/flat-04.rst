Flat timing of the signed-off levels
====================================

``make flat-timing`` ran ``scripts/flat_timing.tcl`` on the repaired top of ``top-11.rst`` with the
repaired partition of ``beam-14.rst`` under its four copies, from the netlists and SPEF of their
sign-off runs (``build/checks/signoff_top`` and ``build/checks/signoff_beam``), in every mode at the
slow and fast corners (7 min 45 s). No endpoint is VIOLATED in any report
(``build/checks/flat_timing``).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (flat-03)
     - setup WNS
     - hold WNS (flat-03)
     - hold WNS
   * - ``func``, ``bist``
     - slow
     - +0.065 ns
     - +0.047 ns
     - -0.003 ns
     - +0.032 ns
   * - ``func``, ``bist``
     - fast
     - 
     - +3.362 ns
     - -0.021 ns
     - +0.015 ns
   * - ``shift``
     - slow
     - 
     - +3.270 ns
     - 
     - +0.032 ns
   * - ``shift``
     - fast
     - 
     - +7.643 ns
     - 
     - +0.015 ns

The worst setup and hold paths are the partitions' own (their sign-off gives +0.047 ns and +0.016 ns).

Clock arrival at the registers, mean over each level's registers (``clock_insertion.rpt``):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - top
     - ``u_beam0``
     - ``u_beam1``
     - ``u_beam2``
     - ``u_beam3``
     - top against the partitions
   * - ``clk``, slow
     - 3.575 ns
     - 3.519 ns
     - 3.621 ns
     - 3.605 ns
     - 3.618 ns
     - -0.046 to +0.056 ns
   * - ``clk``, fast
     - 1.606 ns
     - 1.645 ns
     - 1.669 ns
     - 1.670 ns
     - 1.679 ns
     - -0.073 to -0.039 ns
   * - ``ring_clk``, slow
     - 2.567 ns
     - 2.538 ns
     - 2.622 ns
     - 2.523 ns
     - 2.543 ns
     - -0.055 to +0.044 ns
   * - ``ring_clk``, fast
     - 1.130 ns
     - 1.167 ns
     - 1.197 ns
     - 1.150 ns
     - 1.167 ns
     - -0.067 to -0.020 ns

Every level mean lies within 0.1 ns of the top's at both corners, which the implementation plan
(Clock trees) sets as the pass limit of the balance. In ``flat-03`` the top's ``ring_clk`` registers
came 0.32 to 0.45 ns after the partitions' and hold into ``ring_in`` missed by 0.021 ns; here the
top's repair delayed each partition's ``ring_clk`` pin by 3 to 5 stages (``top-11.rst``) and that hold
is +0.090 ns at the fast corner. The spread over the hierarchy (1.006 ns for ``clk`` at the slow
corner) is that of the earliest memory clock pin against the latest register, which the memories'
0.5 ns lead and the partition's 3.7 mm tree set.

Port budgets: every group of both levels holds at both corners; the table is in the integration notes
(Port budgets), printed by ``scripts/port_budgets.py`` from these reports. The closest are hold at
``wx_out`` (+0.082 ns, fast corner) and setup from ``plot_ready`` (+0.322 ns, slow corner).
