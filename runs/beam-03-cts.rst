Partition, clock tree and timing repair
=======================================

The third partition placement (``beam-03.rst``) went through the clock tree and the flow's repair
after it (``flow/scripts/post_cts.tcl``, which reads the constraints again so that the port budgets
count from the built tree), to give the top views with a real clock pin and insertion delay.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree and repair
   * - setup WNS, TNS (slow, propagated clocks after the tree)
     - +0.485 ns, 0
     - +0.737 ns, 0
   * - hold WNS, TNS (both corners)
     - -0.673 ns, -60.3 ns
     - +0.018 ns, 0
   * - repair
     -
     - 254 setup endpoints mended, 737 hold buffers (+1.1% area)
   * - slew misses
     - 2
     - 4 (``A_BIST_ADDR`` of store A, 0.39 against 0.38 ns; ``u_weights.u_macro/A_DIN[8]`` at
       0.60 ns)
   * - clock pin in the view, insertion (slow)
     - 9.34 pF, none
     - 0.066 pF, 1.89 to 2.01 ns
   * - time of the stage
     -
     - 2 min 54 s on three threads

The worst setup endpoints are still the Booth multipliers' ``low_part`` registers, now with 0.74 ns to
spare, then ``sample_difference[15..16]`` of lane 0 and ``bist_done`` (0.79 ns against its 7 ns
budget). The hold misses at the memories' data inputs before the tree were mended by delay buffers;
no memory takes an early clock.
