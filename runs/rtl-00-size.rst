First synthesis: Doppler taps and scan flops
=============================================

The partition and the top were synthesized at full size as soon as their RTL was complete, with Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` with the slow Liberty, no buffering). The counts decided the number of Doppler taps and showed that both levels held more flops than their four scan chains of 700 can take.

Doppler taps
------------

.. list-table::
   :header-rows: 1

   * - partition RTL
     - ``DOPPLER_TAPS``
     - cells
     - flops
   * - first complete RTL
     - 2
     - 20,780
     - 3,631
   * - first complete RTL
     - 1
     - 17,285
     - 3,411

One tap is the nearer to the planned 15,000 cells a partition, so the partition is built with one tap. The shortest accepted pulse interval then rises from 22,000 to 39,000 cycles and the dwell latency from about 21,000 to about 37,000 cycles, both inside the radar's shortest interval of 50,000 cycles and the specification's dwell limit of 45,000.

Scan flops
----------

A level has four chains of at most 700 flops, so at most 2,800 scan flops. The SRAM wrappers' request and capture flops stay off the chains, since no test logic may sit on a macro's address, control or read-data path, and so do the three weather stages at the top.

.. list-table::
   :header-rows: 1

   * - level
     - flops that count, before
     - after
     - what changed
   * - ``mtd_beam`` (one tap)
     - 2,879
     - 2,532
     - log magnitudes written byte by byte into the CFAR window, transmit FIFO of four, register file read combinationally, shared ring node and bridge without duplicate request fields
   * - ``yuhina_mtd`` (own logic)
     - 3,058
     - 2,597
     - ring node and bridge, receivers writing straight into their FIFOs, velocity resolver keeping only the predicted filters, engine deriving dwell numbers and lanes instead of delaying them

The partition then synthesized to 14,225 cells (262,748 um2 of standard cells). The flow places four chains of 612 flops in the partition and four of 621 at the top (``runs/beam-06.rst``, ``runs/top-03.rst``); on the RTL of commit 5bdc110 the top has four of 640 (``runs/top-04-groute.rst``).
