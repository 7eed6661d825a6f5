Flat timing across both levels
==============================

``make flat-timing`` ran ``scripts/flat_timing.tcl`` in ``sta`` on the final netlists and the
extracted parasitics of the two sign-off runs: the top of ``top-07.rst`` (``build/checks/signoff_top``)
with the repaired partition of ``beam-10.rst`` (``build/checks/signoff_beam``) linked under all four
copies, each copy with the partition's SPEF under its instance. The top's constraints of each mode
are read with the tree built, so their port budgets count from the mean clock arrival over the
registers of both levels. Each mode and corner took about four minutes on one thread.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup endpoints
     - hold WNS
     - hold endpoints
   * - ``func``
     - slow
     - -1.128 ns
     - 65
     - -0.733 ns
     - 145
   * - ``func``
     - fast
     - +2.715 ns
     - 0
     - -0.382 ns
     - 177
   * - ``shift``
     - slow
     - +3.045 ns
     - 0
     - -0.733 ns
     - 145
   * - ``shift``
     - fast
     - +7.524 ns
     - 0
     - -0.382 ns
     - 147
   * - ``bist``
     - slow
     - -1.128 ns
     - 65
     - -0.733 ns
     - 145
   * - ``bist``
     - fast
     - +2.715 ns
     - 0
     - -0.382 ns
     - 177

Clock insertion of ``clk`` at the registers (``clock_insertion.rpt``)::

   slow  top      registers 3168  min 1.347  mean 2.358  max 2.432
   slow  u_beam0  registers 2708  min 3.473  mean 3.850  max 4.268   (u_beam1 to u_beam3 within 0.1 ns)
   slow  spread over the hierarchy 3.010
   fast  top      registers 3168  min 0.580  mean 1.062  max 1.110
   fast  u_beam0  registers 2708  min 1.557  mean 1.759  max 2.014
   fast  spread over the hierarchy 1.469

``ring_clk`` spreads by 0.38 ns at the slow corner and 0.12 ns at the fast one.

At the slow corner the hold misses are the 72 ``wx_out`` and 64 ``plot_data`` output ports and a
few partition inputs, and the setup misses are the plot FIFO's entry registers (50) and the hit
banks' address registers (13). At the fast corner the partitions' reset removal checks join them.

Cause
-----

Each partition's own tree takes about 2.5 ns at the slow corner from its clock pin to its
registers. The top's tree builder counts part of that as the partitions' insertion delay and brings
their clock pins in earlier than its own registers, but the partitions' registers still come 1.5 ns
after the top's. Timed on their own, with the partitions as Liberty views, both levels meet their
budgets; flat, the mean clock arrival from which the top's port budgets count moves 0.8 ns later,
so the top's output ports miss hold and the inputs into its plot FIFO miss setup. The fix is in the
top's tree: its registers must be clocked at the partitions' register arrival, about 1.5 ns later,
which the next layout pass builds by giving the top's register tree the partitions' insertion delay
as its target.
