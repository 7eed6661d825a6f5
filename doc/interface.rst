Yuhina-MTD interface specification
==================================

Yuhina-MTD takes the range samples of four receive beams, detects moving targets in each beam and resolves their unfolded range and velocity over a dwell of four bursts at different pulse repetition frequencies (PRF). This document defines everything that can be seen at the ports and through the register ring of the top level ``yuhina_mtd`` and of the beam partition ``mtd_beam``. The testbench and the reference model are written from it.

Terms
-----

A *pulse* is 512 complex range samples. A *burst* is eight pulses at one PRF. A *dwell* is four bursts, and the burst number inside the dwell (0 to 3) selects the PRF, written ``k`` below. A *range cell* ``r`` is the sample index inside a pulse. ``N_k`` is the PRF interval of burst ``k`` in range cells. The *unfolded range* is the range cell counted over the longest unambiguous interval, up to 4096 cells.

Numbers are unsigned unless stated. ``x >> n`` is an arithmetic shift for signed values. All counters saturate at their largest value unless stated.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk``
     - 10 ns (``func``, ``bist``), 40 ns (``shift``)
     - samples, Doppler, CFAR, detection link, hit banks, coincidence, plot output, weather pipeline, BIST, configuration registers
   * - ``ring_clk``
     - 40 ns
     - register ring nodes

The clocks are asynchronous to each other.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low, assert asynchronously and are released synchronously inside the top, through two synchronizer flops and then one retiming flop beside each level. The logic of every level therefore leaves reset on the third rising edge of its own clock after the pin rises, and a transfer on that edge or an earlier one is ignored. At ``ring_in`` the first byte of a frame must come on the fifth rising edge of ``ring_clk`` after ``ring_rst_n`` rises or later, with ``ring_in_valid`` low on the fourth. A frame that starts earlier is neither executed nor passed on, and it is counted as a framing error when any of its bytes comes on the fourth edge or later.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Every ``clk`` register returns to its reset value, including the configuration registers, error counters, fail maps and the dwell number. The contents of all 20 memories become undefined. Each partition clears its run bit, so it drops samples until the host sets the run bit again, after writing the weights again, and then waits for a tag 3. The top marks both hit bank halves unwritten. No plot or closing report is sent for a dwell that was open at the reset. The ring keeps forwarding frames, and every frame that needs a ``clk`` register is answered busy until the domain has left reset. The weather pipeline has no reset and keeps passing data.
   * - ``ring_rst_n``
     - Every ring node returns to idle, drops the frame in progress and clears its node counters and read buffer. ``ring_out_valid`` is low during the reset. All ``clk`` logic, including the configuration registers, keeps running. A write that was already handed to the ``clk`` domain is completed there exactly once; a write that was not yet handed over is lost.
   * - test mode
     - With ``test_mode`` high, both synchronized resets follow their reset pins directly, so that scan can control them.

A write that is in flight between the ring and the ``clk`` domain when ``rst_n`` asserts is either lost or applied once after the reset. The host must rewrite all configuration after a core reset in any case.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 40 ns
   * - ``bist``
     - 0
     - 0
     - memory BIST on all 20 macros at once, started by a ring write

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low
   * - ``beamB_tag`` (B = 0 to 3)
     - in
     - 2
     - ``clk``
     - sample tag of beam B
   * - ``beamB_data``
     - in
     - 32
     - ``clk``
     - sample of beam B, I in bits 31:16, Q in bits 15:0, two's complement
   * - ``wx_in``
     - in
     - 72
     - ``clk``
     - weather bus from the digital receiver
   * - ``wx_out``
     - out
     - 72
     - ``clk``
     - weather bus to the weather-channel processor, ``wx_in`` delayed by exactly three cycles
   * - ``plot_valid``
     - out
     - 1
     - ``clk``
     - a report is on ``plot_data``
   * - ``plot_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the report
   * - ``plot_data``
     - out
     - 64
     - ``clk``
     - plot or closing report
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring input from the host
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring output to the host
   * - ``test_mode``
     - in
     - 1
     -
     - static test mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``clk``
     - scan chains; chains 4B to 4B+3 run through partition B, chains 16 to 19 through the top's own logic

Partition ports
---------------

The partition ``mtd_beam`` is instantiated four times as ``u_beam0`` to ``u_beam3``, with no parameter override.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - clocks and the retimed resets from the top
   * - ``smp_tag``, ``smp_data``
     - in
     - 2, 32
     - the beam's samples, wired straight from ``beamB_tag`` and ``beamB_data``
   * - ``det_valid``, ``det_data``
     - out
     - 1, 20
     - detection record
   * - ``det_credit``
     - in
     - 1
     - one pulse returns one credit
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 8 each
     - register ring hop
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts the partition's memory BIST
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - BIST finished since the last start, and a failure was found
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test

Every partition input is captured by a register at the partition edge, and every output is driven from a register, with one exception: the ring node decodes the low address byte from ``ring_in_data`` in the cycle in which it arrives, so that the status of the frame is known when its command byte leaves four cycles after it came in. The ring period of 40 ns leaves ample room for that path.

Samples
-------

A beam delivers at most one sample per ``clk`` cycle. The tag gives the meaning of the sample in the same cycle:

.. list-table::
   :header-rows: 1

   * - tag
     - meaning
   * - 0
     - idle, ``smp_data`` is ignored
   * - 1
     - a sample
   * - 2
     - the first sample of burst 1, 2 or 3 of a dwell
   * - 3
     - the first sample of a dwell (burst 0)

Inside a dwell the samples are numbered ``s = 0`` to ``16383``: burst ``k = s / 4096``, pulse ``p = (s / 512) mod 8`` and range cell ``r = s mod 512``. Sample 0 carries tag 3, samples 4096, 8192 and 12288 carry tag 2, and every other sample tag 1. A pulse is always 512 samples. When the PRF interval ``N_k`` is shorter than 512 cells, the receiver pads each pulse of that burst to 512 samples, and the partition forces the hits of cells ``N_k`` to 511 to zero.

A partition accepts samples only when its run bit is set and it is not in BIST. An accepted tag 3 starts a dwell. The partition then checks every tag against the position ``s``. A tag 2 or 3 where tag 1 is due, or a tag 1 or 3 where tag 2 is due, is a *tag error*: that sample and the rest of the dwell are dropped, the tag error counter is incremented, and the partition waits for the next tag 3. The sample that causes a tag error is not counted as a dropped sample. Samples that arrive while no dwell is open (before the first tag 3 after a reset or BIST, after a tag error, after the last sample of a dwell, or while the run bit is clear) are dropped and counted as dropped samples, except a tag 3 that starts a dwell. Clearing the run bit inside a dwell ends the dwell without a tag error. Bursts that were completely received before a tag error are processed and sent normally. When a tag error or the clearing of the run bit falls in pulse 7 of a burst after cells 0 and 1 of pulse 7 have been stored, that burst is still completed: records are sent for all 512 cells, and the cells of pairs whose pulse 7 was not stored are treated as outside the range, like cells from ``N_k`` on. They carry no hits, and the stored cells next to them use only their complete side in the CFAR.

The first sample of pulse ``p + 1`` must follow the first sample of pulse ``p`` by at least the shortest pulse interval below. The samples inside a pulse may have idle gaps, but pulse 7 must come at least as fast as an even spread over the shortest interval: its sample ``r`` comes at most the time in the last column after its first sample.

.. list-table::
   :header-rows: 1

   * - ``DOPPLER_TAPS``
     - shortest pulse interval accepted
     - latest sample ``r`` of pulse 7
   * - 1 (built)
     - 39,000 ``clk`` cycles
     - ``76 (r + 1)`` cycles
   * - 2
     - 22,000 ``clk`` cycles
     - ``42 (r + 1)`` cycles

A sample of pulse 0 of the next burst that is written into a cell pair that the Doppler engine has not yet finished is an *overrun*: the overrun counter is incremented for every such sample, two for each pair, up to 512 in a burst, and the sticky overrun bit is set. The burst being processed then gives wrong detections, but the record stream stays complete. Under the rules above a partition has no overrun while its credits are held back once in a burst for up to 1,000 cycles. The top never holds them that long (Detection link).

Doppler filter
--------------

Let ``x_p(r)`` be the sample of pulse ``p`` at range cell ``r`` of burst ``k``, with ``xI`` and ``xQ`` its signed 16-bit halves. Let ``w(k, f, p)`` be the weight at address ``{k[1:0], f[2:0], p[2:0]}`` of the weight memory, with ``wI`` in bits 31:16 and ``wQ`` in bits 15:0, each signed Q1.15. For each filter ``f`` (0 to 7):

.. code-block:: text

   accI = sum over p of (wI * xI - wQ * xQ)        exact, 36-bit signed
   accQ = sum over p of (wI * xQ + wQ * xI)        exact, 36-bit signed
   yI   = accI >> 15                               arithmetic, 21-bit signed
   yQ   = accQ >> 15
   mag  = |yI| + |yQ|                              22-bit unsigned

The log magnitude ``L`` of ``mag`` is 0 for ``mag = 0``. Otherwise, with ``e`` the bit position of the leading one of ``mag`` and ``t`` the four bits below it (missing bits read 0):

.. code-block:: text

   L = 8 * (e + 1) + table[t]
   table = 0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 7     (t = 0 to 15)

so ``L`` counts about 0.75 dB per step and lies between 0 and 183. The eight values of a range cell form the 64-bit word ``{L7, ..., L1, L0}`` (filter 0 in bits 7:0).

CFAR detection
--------------

For each filter and each range cell ``r`` of burst ``k``, the reference cells are ``r - 17`` to ``r - 2`` (lagging side) and ``r + 2`` to ``r + 17`` (leading side); ``r - 1`` and ``r + 1`` are guard cells. A side is complete when all its cells lie in ``0`` to ``N_k - 1``. With ``T_k`` the 8-bit threshold of the burst's PRF, ``S_lag`` and ``S_lead`` the sums of ``L`` over the two sides:

.. list-table::
   :header-rows: 1

   * - cell
     - hit when
   * - both sides complete
     - ``32 * L(r) > S_lag + S_lead + 32 * T_k``
   * - only the lagging side complete
     - ``16 * L(r) > S_lag + 16 * T_k``
   * - only the leading side complete
     - ``16 * L(r) > S_lead + 16 * T_k``
   * - no side complete
     - never
   * - ``r >= N_k``
     - never

``N_k`` is at least 64, so every cell below ``N_k`` has at least one complete side unless its burst was cut in pulse 7 (see Samples). The comparisons are exact integer comparisons. The partition takes ``T_k`` and ``N_k`` when its CFAR starts on cell 0 of a burst, which is a few hundred cycles after the last sample of pulse 7 has been stored. A write that lands after that point applies from the next burst of the same PRF on, and a write that lands before it applies to the burst being processed.

Detection link
--------------

The partition sends one record per range cell, for cells 0 to 511 of every burst that it processes, in range order and burst order, hits or not.

.. list-table::
   :header-rows: 1

   * - ``det_data`` bits
     - field
   * - 19
     - dwell number, bit 0, counted by the partition from 0 after reset and toggled at every accepted tag 3 after the first
   * - 18:17
     - burst ``k``
   * - 16:8
     - range cell ``r``
   * - 7:0
     - hits, bit ``f`` for filter ``f``

A record is transferred in each cycle in which ``det_valid`` is high. The partition starts with four credits after ``rst_n``, spends one for each record and gets one back for each cycle in which ``det_credit`` is high. It never sends without a credit. Its credit count saturates at 7. The top returns a credit for every record that leaves its receive FIFO, whether the record was written into a hit bank or dropped. Credits are never reset except by ``rst_n``, which resets both ends together. A record that the partition cannot send waits in its transmit FIFO, and the CFAR and Doppler engine stall behind it. The top takes every record from its receive FIFO within five cycles of its arrival and returns its credit in the next cycle, whatever ``plot_ready`` does.

Hit banks
---------

Hit bank ``k`` (one 512x64 memory) holds burst ``k`` of two dwells, one in each *half*. The record of beam ``b``, burst ``k``, range ``r`` is written into bank ``k`` at address ``{half, r[8:1]}``, into the byte at bit ``32 * r[0] + 8 * b``, using the bit mask of that byte.

The top owns the dwell sequence. It counts dwells with a 16-bit *dwell number* that starts at 0 after ``rst_n``. When a beam's record with burst 0 and range 0 arrives, the beam joins the newest dwell if it has not joined it yet and no record of burst 1, 2 or 3 was written into that dwell in an earlier cycle. Otherwise, or if no dwell was opened since the last reset or BIST, a new dwell is *opened* and the beam joins it. A beam that missed a whole dwell therefore joins the next one and is never left a dwell behind. The new dwell gets the next dwell number and the half ``dwell number mod 2``. Each later record of a beam that is still in its dwell goes to the half of that dwell, and must carry the same dwell bit as the beam's burst 0, range 0 record. A record that does not, or that arrives from a beam that is in no dwell, is dropped and counted as a link error.

When a dwell is opened in a half:

#. if the pass of the dwell that used that half before is still running, it ends as incomplete (see Coincidence);
#. if the pass of the other half's dwell has not started yet, it starts now with the written mask as it stands;
#. every beam that is still in the dwell that used that half before leaves it, and its later records, up to its next burst 0, range 0 record, are dropped and counted as link errors;
#. all 16 bits of the half's written mask are cleared before the first record is written.

A dwell collects all four beams only when they start it less than one burst apart, that is, when the burst 0, range 0 record of every beam arrives before the first burst 1 record of any beam is written. A beam that starts later opens a dwell of its own. Opening it starts the pass of the earlier dwell, and each of the two dwells is evaluated with only the bursts that are completely written when its pass starts.

The written mask of a half has one bit for each beam and burst, bit ``4 * k + b``. It is cleared when the record of range 0 of that beam and burst is written, and set when the record of range 511 is written. A byte whose mask bit was clear when its pass started reads as no hit during that pass.

Records never wait for ``plot_ready`` or for a pass. In every cycle in which the coincidence engine steps, it reads all four banks, and it does not step while a receive FIFO holds a record. In the other cycles each bank takes one record; when several beams hold a record for the same bank, the lowest beam number goes first.

Coincidence
-----------

Each dwell gets exactly one pass. The pass of a dwell starts at the first of these events, and never while the other half's pass is running (it then starts as soon as that pass ends):

* the half's written mask is full and all four receive FIFOs are empty;
* 8,192 cycles have passed since the first range-511 record of burst 3 of this dwell was written;
* the next dwell is opened.

The engine steps the unfolded range ``u`` from 0 to ``UNFOLD_CELLS - 1``, one cell per stepping cycle. For burst ``k`` it reads residue ``q_k(u) = u mod N_k``. With ``B_kb(q)`` the byte of beam ``b`` at residue ``q`` of bank ``k`` (zero when the mask bit is clear), and terms outside ``0`` to ``UNFOLD_CELLS - 1`` read as zero:

.. code-block:: text

   near_kb(u)   = B_kb(q_k(u-1)) | B_kb(q_k(u)) | B_kb(q_k(u+1))
   within_b(u)  = number of bursts k with near_kb(u) != 0
   centre_b(u)  = some burst k has B_kb(q_k(u)) != 0
   passes_b(u)  = within_b(u) >= PASS_BURSTS and centre_b(u)

``PASS_BURSTS`` (2 to 4, reset value 3) is a field of the coincidence register (see Register ring).

Consecutive passing cells of one beam form one *candidate*, which ends at the first cell that does not pass or at the end of the range. The candidate carries, for each burst, the filter mask ``M_k`` = OR of ``near_kb(u)`` over its cells, its first and last cell ``u_first`` and ``u_last``, its range ``(u_first + u_last) / 2`` rounded down, and its extent ``min(u_last - u_first, 15)``. Candidates that end at the same cell enter the candidate FIFO in beam order. A pass takes at most 512 candidates; the ones after that are counted as dropped, and the closing report carries the candidate cap flag when at least one candidate was dropped for the cap. The stepper stalls while the candidate FIFO is full and while a receive FIFO holds a record. Once the cap is reached, later candidates are counted as their last cell is evaluated and never stall the stepper.

Velocity
--------

For each candidate the resolver searches the velocity bins ``v = 0`` to ``VEL_BINS - 1``, four bins per cycle. Bin ``v`` predicts the filter ``pred_k(v) = ((v * S_k) >> 13) mod 8`` for burst ``k``, and has ``votes(v)`` = number of bursts ``k`` whose ``M_k`` has bit ``pred_k(v)`` set. The velocity is the lowest ``v`` with ``votes(v) >= VOTE_BURSTS``, and the candidate is then *resolved*. A candidate with no such bin is sent unresolved. ``VOTE_BURSTS`` (3 or 4, reset value 3) is a field of the coincidence register. Two votes are not offered: with 256 bins and eight filters, almost every target above the first few bins has a lower bin with two votes, which would be an alias; a candidate found in two bursts therefore leaves unresolved.

Both fields are taken as the register holds them in the cycle in which a pass starts, and hold for the whole pass, including the resolution of its candidates. A write of the coincidence register during a pass therefore applies from the next pass on. A write changes the register one ``clk`` cycle after the ring node hands it to the ``clk`` domain; a pass that starts in that cycle or earlier takes the old value, and every later pass the new one. The host that needs a defined outcome writes the register between dwells, well before the next pass starts. With both fields at 3 the block behaves as with the fixed rule of three bursts and three votes.

Plot and closing reports
------------------------

A report is transferred in each cycle in which ``plot_valid`` and ``plot_ready`` are both high. ``plot_data`` and ``plot_valid`` hold while ``plot_ready`` is low. Reports leave in this order: the plots of a pass in candidate order, then the closing report of its dwell; dwells are closed in the order in which they were opened. The output FIFO holds three reports, the one on ``plot_data`` included, and one more closing report can wait behind it in a register. A plot enters the FIFO only when the FIFO is empty, so two entries are always left for closing reports. A closing report that finds no room is lost and sets bit 3 of the sticky errors.

Plot report (type 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0
   * - 62:61
     - beam
   * - 60:45
     - dwell number
   * - 44:33
     - unfolded range (cell)
   * - 32:25
     - velocity bin, 0 when unresolved
   * - 24
     - resolved
   * - 23:20
     - burst mask, bit ``k`` set when ``M_k`` is not zero
   * - 19:16
     - vote mask, bit ``k`` set when ``M_k`` holds ``pred_k`` of the velocity; 0 when unresolved
   * - 15:4
     - filter index of burst 3, 2, 1, 0 (3 bits each, burst 0 in bits 6:4): ``pred_k`` of the velocity when resolved, else the lowest set bit of ``M_k`` (0 when ``M_k`` is zero)
   * - 3:0
     - extent

Closing report (type 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62:47
     - dwell number
   * - 46:37
     - number of plots sent for the dwell
   * - 36
     - incomplete: the pass ended before it had stepped to ``UNFOLD_CELLS - 1`` and sent every candidate (overtaken, or aborted by BIST)
   * - 35
     - candidate cap reached
   * - 34
     - aborted by BIST
   * - 33:18
     - missing mask: bit ``4 * k + b`` set when the written mask bit was clear when the pass started (or when the dwell was closed without a pass)
   * - 17:6
     - last unfolded cell evaluated (0 when no cell was)
   * - 5:1
     - dropped candidates
   * - 0
     - early start: the written mask was not full when the pass started (it was started by the time-out or by the next dwell)

When BIST starts, every open dwell is closed at once with the aborted and incomplete flags, in dwell order, and both halves are marked unwritten.

Weather pipeline
----------------

``wx_out`` equals ``wx_in`` of exactly three ``clk`` cycles earlier, in every cycle and every mode but ``shift``. The three stages have no reset and no enable.

Register ring
-------------

The ring runs from ``ring_in`` through the top node, then ``u_beam0`` to ``u_beam3``, to ``ring_out``. Each node passes every byte with a latency of four ``ring_clk`` cycles, so the ring has a latency of 20 cycles. A transfer is one byte in a cycle with ``valid`` high.

A frame is nine bytes in consecutive cycles:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - command: bits 7:6 operation (0 write, 1 read, 2 fetch, 3 reserved), bit 5 broadcast, bit 4 passed unchanged, bits 3:0 status
   * - 1
     - hop count in bits 2:0; bits 7:3 passed unchanged
   * - 2, 3
     - register address, bits 15:8 then 7:0
   * - 4 to 7
     - data, bits 31:24 first
   * - 8
     - CRC-8 over bytes 0 to 7: polynomial 0x07, initial value 0, most significant bit first, no final inversion

Every node decrements the hop count by one (modulo 8) in the frame that it passes on. A node executes a frame whose received hop count is zero, so hop count 0 addresses the top node and 1 to 4 address ``u_beam0`` to ``u_beam3``. A write with the broadcast bit set is executed by every partition node whatever its hop count, and passed on unexecuted by the top node, whose registers share addresses with the partitions'. The broadcast bit is ignored for reads and fetches. Each executing node ORs its status into bits 3:0, and every node recomputes the CRC of the frame that it passes on.

.. list-table::
   :header-rows: 1

   * - status bit
     - set when
   * - 0, done
     - the node executed the frame
   * - 1, busy
     - the node refused the frame: its ``clk`` domain is in reset, a request is still outstanding, or the frame writes the weight memory while BIST runs
   * - 2, no data
     - a fetch found no completed read
   * - 3, bad address
     - operation 3, or the address is not mapped at the node; nothing is changed

A node starts a frame only on a valid byte that follows a cycle without valid that it saw after leaving reset. It executes the frame only when exactly nine bytes arrived and the CRC is correct. A frame of fewer or more than nine bytes, or with a wrong CRC, is not executed and is counted. Such a frame is still passed on, with the inverse of the recomputed CRC when the node saw a wrong CRC, so that every later node and the host see the error. Bytes that arrive without a frame start that the node saw (for example a frame that was already under way when the node left reset) are dropped and counted.

The status bits are ORed in before the node has checked the length and the CRC of the frame, so they mean nothing in a frame that leaves with an inverted CRC or a wrong length.

A write is posted: the node hands the address and data to its ``clk`` domain and answers done. A read is a request frame, answered done once the node has handed the address over, followed by a fetch frame, which carries back in bytes 4 to 7 the data of the last completed read. A fetch before the read has completed returns no data. At most one request is outstanding per node; a read or write while one is outstanding is answered busy. A fetch ignores the address and the broadcast bit, answers done when it returns data and no data otherwise, and leaves the held data in place; the next read replaces it. A fetch that answers no data passes bytes 4 to 7 unchanged. Registers of the ring domain (address 0x0000) need no hand-over and are read and written at once, even while a request is outstanding or the ``clk`` domain is in reset; a read of them loads the held data at once. Bad address takes priority over busy. Weight reads and writes are both refused busy while BIST runs.

Node registers, at every node:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
   * - 0x0000
     - node status (ring domain)
     - 0 ``clk`` domain out of reset, 1 request outstanding, 2 read data held, 15:8 framing error count (frames of other than nine bytes, and each run of bytes dropped for a frame start the node did not see), 23:16 CRC error count (nine-byte frames), 31:24 refused frame count (busy answers); a write clears the counts

Top registers (hop count 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0010
     - control
     - W
     - 0
     - 0 start BIST on all 20 macros (reads 0)
   * - 0x0011
     - BIST status
     - R
     - 0
     - 4:0 done of the top, ``u_beam0`` .. ``u_beam3`` engines; 9:5 fail, same order; 10 BIST running
   * - 0x0012
     - sticky errors
     - R, write 1 to clear
     - 0
     - 0 link error, 1 candidate cap, 2 incomplete pass, 3 closing report lost
   * - 0x0013
     - dwell number
     - R
     - 0
     - 15:0 number of the next dwell to be opened
   * - 0x0014
     - dropped records
     - R, write clears
     - 0
     - 15:0 records dropped (link error, BIST)
   * - 0x0015
     - dropped candidates
     - R, write clears
     - 0
     - 15:0 candidates dropped (cap, incomplete pass)
   * - 0x0020 + k
     - ``N_k``
     - R/W
     - 512
     - 9:0, PRF interval of burst ``k`` in range cells, 64 to 512
   * - 0x0024
     - ``UNFOLD_CELLS``
     - R/W
     - 4096
     - 12:0, 1 to 4096
   * - 0x0025
     - ``VEL_BINS``
     - R/W
     - 256
     - 8:0, 1 to 256
   * - 0x0026
     - coincidence
     - R/W
     - 3, 3
     - 2:0 ``PASS_BURSTS``, 2 to 4; 6:4 ``VOTE_BURSTS``, 3 to 4; taken at the start of each pass
   * - 0x0028 + k
     - ``S_k``
     - R/W
     - 0
     - 15:0, velocity step of burst ``k``
   * - 0x0040 + 8m
     - fail map of hit bank ``m``
     - R
     - 0
     - see Fail map

Partition registers (hop count 1 to 4):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0010
     - control
     - R/W
     - 0
     - 0 run; cleared by hardware when BIST starts
   * - 0x0011
     - status
     - R
     - 0
     - 0 run, 1 in a dwell, 3:2 burst of the next sample position in the dwell (the last one when no dwell is open), 4 BIST done, 5 BIST fail, 6 BIST running
   * - 0x0012
     - sticky errors
     - R, write 1 to clear
     - 0
     - 0 overrun, 1 tag error
   * - 0x0013
     - tag errors
     - R, write clears
     - 0
     - 15:0
   * - 0x0014
     - dropped samples
     - R, write clears
     - 0
     - 15:0
   * - 0x0015
     - overruns
     - R, write clears
     - 0
     - 15:0
   * - 0x0020 + k
     - ``T_k``
     - R/W
     - 24
     - 7:0, CFAR threshold of burst ``k``
   * - 0x0024 + k
     - ``N_k``
     - R/W
     - 512
     - 9:0, PRF interval of burst ``k`` in range cells, 64 to 512
   * - 0x0040 + 8m
     - fail map of macro ``m``
     - R
     - 0
     - m = 0 pulse store A, 1 pulse store B, 2 weights, 3 CFAR window
   * - 0x0100 + a
     - weight ``a``
     - R/W
     - undefined
     - 31:0 word ``a`` of the weight memory, ``a = {k, f, p}``

A register takes the bits of its field from the written word (bits 9:0 of ``N_k``, for example) and ignores the others. A field value outside the register's range (``N_k`` outside 64 to 512, ``UNFOLD_CELLS`` outside 1 to 4096, ``VEL_BINS`` outside 1 to 256, ``PASS_BURSTS`` outside 2 to 4, ``VOTE_BURSTS`` outside 3 to 4) is clamped to the nearest end of the range: a written ``PASS_BURSTS`` of 0 or 1 reads 2 and one of 5 to 7 reads 4; a written ``VOTE_BURSTS`` of 0 to 2 reads 3 and one of 5 to 7 reads 4. Unused bits read 0. A write to a read-only register is answered done and changes nothing. The coincidence register is taken at the start of each pass (see Velocity). ``N_k``, ``UNFOLD_CELLS``, ``VEL_BINS`` and ``S_k`` are used as they stand, so a write during a pass takes effect at an undefined point of it; the host writes them between dwells.

Memory BIST
-----------

A write of 1 to bit 0 of the top's control register starts the BIST engine of the top and of the four partitions in the same ``clk`` cycle. A start while BIST runs is answered done and ignored. Each engine tests its macros together, through their BIST ports only, with this algorithm (``N`` words, one operation per cycle):

.. code-block:: text

   up   (w0)
   up   (r0, w1)
   up   (r1, w0)
   down (r0, w1)
   down (r1, w0)
   up   (r0)                 March C-, 10N, solid background
   up   (wC)
   up   (rC, w~C)
   up   (r~C)                checkerboard, 4N

``0`` and ``1`` are words of all zeros and all ones, and ``C`` has bit ``j`` of the word at address ``a`` equal to ``(j + a) mod 2``. The 1024-word pulse stores take the longest; every engine reports done when its longest macro has finished, within 14,400 cycles of the start. BIST destroys the contents of all macros.

Two cycles before a macro's BIST enable rises, the engine raises a hold that stops every functional access to its macros. Samples, records and weight writes that arrive under the hold are dropped and counted, or refused busy. The BIST memory enable is low in the cycle before and after each change of the BIST enable, and the hold is released one cycle after the BIST enable falls. A ``rst_n`` during BIST clears the BIST memory enable first and the BIST enable one cycle later.

When BIST starts, each partition discards the burst in progress in its Doppler engine, CFAR and transmit FIFO without sending it. It clears its run bit, so it drops samples until the host sets the run bit again, after writing the weights again, and then waits for a tag 3. The top closes every open dwell with the aborted flag and marks both halves unwritten. Records that arrive during BIST are dropped, and their credits are returned.

``bist_done`` rises when the partition's engine finishes and stays high until the next start or reset; ``bist_fail`` is high with it when any of its macros failed.

Fail map
--------

Every macro has a fail map of five read-only words at address ``0x0040 + 8m`` of the node that owns it, where ``m`` numbers the node's macros:

.. list-table::
   :header-rows: 1

   * - node (hop count)
     - ``m = 0``, 0x0040 to 0x0044
     - ``m = 1``, 0x0048 to 0x004C
     - ``m = 2``, 0x0050 to 0x0054
     - ``m = 3``, 0x0058 to 0x005C
   * - top (0)
     - hit bank 0 (``u_bank0``)
     - hit bank 1 (``u_bank1``)
     - hit bank 2 (``u_bank2``)
     - hit bank 3 (``u_bank3``)
   * - ``u_beam0`` to ``u_beam3`` (1 to 4)
     - pulse store A (``u_store_a``)
     - pulse store B (``u_store_b``)
     - weights (``u_weights``)
     - CFAR window (``u_window``)

A *lane* is a byte of the macro's word, lane ``j`` being bits ``8j + 7`` to ``8j``. The widths of the address and lane fields follow the macro:

.. list-table::
   :header-rows: 1

   * - macro
     - address field
     - lanes
     - lane fields
   * - 1024x64
     - 9:0
     - 8
     - summary 15:8, entry 23:16
   * - 512x64
     - 8:0
     - 8
     - summary 15:8, entry 23:16
   * - 256x32
     - 7:0
     - 4
     - summary 11:8, entry 19:16
   * - 64x64
     - 5:0
     - 8
     - summary 15:8, entry 23:16

.. list-table::
   :header-rows: 1

   * - address
     - word
     - bits
     - field
     - reset
   * - ``0x0040 + 8m``
     - summary
     - 7:0
     - failing reads, saturating at 255
     - 0
   * -
     -
     - 15:8
     - lane OR, bit ``8 + j`` set when lane ``j`` failed in any read
     - 0
   * -
     -
     - 18:16
     - entries, the number of valid entries (0 to 4)
     - 0
   * -
     -
     - 31
     - overflow, set when a failing word found no free entry
     - 0
   * - ``0x0041 + 8m + e``, ``e`` = 0 to 3
     - entry ``e``
     - 9:0
     - address of the failing word
     - 0
   * -
     -
     - 23:16
     - lane mask, bit ``16 + j`` set when lane ``j`` failed at that address
     - 0
   * -
     -
     - 31
     - valid, equal to ``e < entries``
     - 0
   * - ``0x0045 + 8m`` to ``0x0047 + 8m``
     -
     -
     - not mapped (bad address)
     -

Bits not listed, and the bits of a field beyond the macro's widths, read 0. A write to a fail-map word is answered done and changes nothing.

A read during BIST is a *failing read* when its data differs from the expected data in at least one bit, and its lane mask has bit ``j`` set when lane ``j`` differs. Each failing read is recorded by these rules:

#. The failing-read count is incremented unless it is 255, where it stays.
#. The lane mask is ORed into the lane OR.
#. If a valid entry holds the read's address, the lane mask is ORed into that entry.
#. Otherwise, if fewer than four entries are valid, the address and lane mask are written into entry ``entries`` and ``entries`` is incremented.
#. Otherwise the overflow bit is set. It stays set until the fail map is cleared.

Entries are therefore listed in the order in which their addresses first failed in the test sequence, and a clear overflow bit means that the entries name every failing word. With the overflow bit set, the count and the lane OR still cover every failing read. The fail map is cleared to 0, entries included, by ``rst_n`` and when BIST starts, in the engine's first cycle. It can be read while BIST runs, and then shows the failures recorded so far. A fail map of a macro without failures reads 0 in all five words after BIST.

In the top's BIST status register (0x0011) the done and fail bits of a partition are set together when its engine finishes, and the fail bit is set when any of its four fail maps is not zero. The fail bit of the top's own engine is set at its first failing read, before its done bit.

Example
~~~~~~~

The frames below start BIST, poll the top's BIST status once early in the run (before any engine is done) and once after it, and read the fail map of pulse store A of ``u_beam1`` (hop count 2, addresses 0x0040 to 0x0044). They assume that bit 3 of word 0x123 of that macro is stuck at 1 and its bit 42 stuck at 0, and that every other macro is free of faults. The algorithm then finds the word failing in six reads (its three ``r0`` reads, its two ``r1`` reads and its ``rC`` read, in which both bits fail), in lanes 0 and 5. The bytes are given in hexadecimal in the order in which they cross the ring, byte 0 first, with the spare bits 4 of byte 0 and 7:3 of byte 1 at 0. Each frame is sent after the previous one has come back. On its way round the ring every node counts the hop down and recomputes the CRC, so hop count 0 comes back as 3 and hop count 2 as 5. The executing node ORs the done status into byte 0 and inserts the read data into a fetch. The table was generated by ``scripts/ring_example.py``.

.. list-table::
   :header-rows: 1

   * - frame
     - sent on ``ring_in_data``
     - returned on ``ring_out_data``
   * - start BIST on all 20 macros
     - ``00 00 00 10 00 00 00 01 35``
     - ``01 03 00 10 00 00 00 01 40``
   * - read request, top BIST status (while BIST runs)
     - ``40 00 00 11 00 00 00 00 8C``
     - ``41 03 00 11 00 00 00 00 F9``
   * - fetch, ``0x00000400``
     - ``80 00 00 11 00 00 00 00 EF``
     - ``81 03 00 11 00 00 04 00 CE``
   * - read request, top BIST status (after BIST)
     - ``40 00 00 11 00 00 00 00 8C``
     - ``41 03 00 11 00 00 00 00 F9``
   * - fetch, ``0x0000009F``
     - ``80 00 00 11 00 00 00 00 EF``
     - ``81 03 00 11 00 00 00 9F 4E``
   * - read request, ``0x0040`` (summary)
     - ``40 02 00 40 00 00 00 00 AD``
     - ``41 05 00 40 00 00 00 00 AD``
   * - fetch, ``0x00012106``
     - ``80 02 00 40 00 00 00 00 CE``
     - ``81 05 00 40 00 01 21 06 0C``
   * - read request, ``0x0041`` (entry 0)
     - ``40 02 00 41 00 00 00 00 CF``
     - ``41 05 00 41 00 00 00 00 CF``
   * - fetch, ``0x80210123``
     - ``80 02 00 41 00 00 00 00 AC``
     - ``81 05 00 41 80 21 01 23 49``
   * - read request, ``0x0042`` (entry 1)
     - ``40 02 00 42 00 00 00 00 69``
     - ``41 05 00 42 00 00 00 00 69``
   * - fetch, ``0x00000000``
     - ``80 02 00 42 00 00 00 00 0A``
     - ``81 05 00 42 00 00 00 00 0A``
   * - read request, ``0x0043`` (entry 2)
     - ``40 02 00 43 00 00 00 00 0B``
     - ``41 05 00 43 00 00 00 00 0B``
   * - fetch, ``0x00000000``
     - ``80 02 00 43 00 00 00 00 68``
     - ``81 05 00 43 00 00 00 00 68``
   * - read request, ``0x0044`` (entry 3)
     - ``40 02 00 44 00 00 00 00 22``
     - ``41 05 00 44 00 00 00 00 22``
   * - fetch, ``0x00000000``
     - ``80 02 00 44 00 00 00 00 41``
     - ``81 05 00 44 00 00 00 00 41``

Resources shared by two requests
--------------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - pulse store port
     - sample write and Doppler read in the same cycle
     - the write wins and the engine reads in the next free cycle
   * - weight memory port
     - ring weight write or read and Doppler read
     - the ring access wins and the engine waits one cycle. Which burst first uses a new weight is free; the host writes weights while the run bit is clear when it needs a defined result
   * - hit bank port
     - record write and pass read
     - the record write wins, and the pass steps again in the first cycle in which no receive FIFO holds a record
   * - hit bank port
     - two beams' records for the same bank
     - the lower beam number first
   * - any macro
     - BIST and functional traffic
     - functional traffic is held and dropped or refused as stated under Memory BIST
   * - ring node
     - a second request while one is outstanding
     - refused busy
   * - CFAR window, Doppler engine
     - a full transmit FIFO
     - both stall; samples keep being written, so a stall of over 1,000 cycles in a burst can end in an overrun
