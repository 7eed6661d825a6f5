Pair writes into the pulse store
================================

The partition wrote each sample alone into its pulse store, through the lane mask, and a write
wins the store's port. Pulse 0 of the next burst at one sample a cycle therefore held store A's
port in every cycle for 512 cycles, and a Doppler engine that had not finished its last pairs when
pulse 0 began could not read their pulses 0 to 3 until pulse 0 had overwritten them. From commit
02ecefa the sample input keeps the even cell of a pair and writes both cells as one word when the
odd cell arrives, so a pulse at one sample a cycle takes its store's port in every other cycle and
the engine reads between the writes (implementation plan, Samples and Doppler time). The overrun
count still counts each sample, two for each overrun write (interface specification, Samples).

Tests before and after
----------------------

The partition bench ``tests/credit_hold`` gained runs with pulses 0 to 6 and the next burst's
pulse 0 at one sample a cycle (``+sample_step``, 1 unless given), pulse 7 at the bound
(``+bound``: sample ``r`` 76 (``r`` + 1) cycles after its first at one tap, 42 (``r`` + 1) at two)
or one sample every 76 or 42 cycles, with no hold and with holds of 1,000 cycles across the end of
pulse 7, at the next pulse 0 and at the worst starts found below. The top's bench gained the run
``bound_pulse7``: the workload case at 39,000 cycles with pulse 7 at its bound and every other
pulse at one sample a cycle, after which every partition's overrun register must read 0.

Both were run on the RTL of commit c0f7a2a (before) and of commit 02ecefa (after), the credit-hold
bench as ``tests/credit_hold/run`` of commit a60859f on a copy of each RTL, the top's run with
``tb/run bound_pulse7`` on the bench tree of commit 02ecefa:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``bound_pulse7`` (top bench)
     - FAIL: 14 overruns in every partition, two at each of the seven burst boundaries of the two dwells
     - pass: 0 in every partition, reports equal to the model's
   * - ``taps1_bound_nohold`` (credit-hold bench)
     - FAIL: overrun register 4 after pulse 0 of burst 2, 6 at the end
     - pass
   * - the other six full-rate runs at one tap (holds from 37,912, 38,175, 38,412, 38,912 and 39,000 cycles after the first sample of pulse 7 at the bound, and from 38,100 at one sample every 76 cycles)
     - FAIL: 2 to 8 overruns each
     - pass
   * - full-rate runs at two taps with holds from 20,504, 20,700 and 21,004 at the bound and from 20,650 at one sample every 42 cycles
     - FAIL: 2 to 4 overruns each
     - pass
   * - full-rate runs at two taps with no hold and with holds from 21,504 and 21,750 at the bound
     - pass
     - pass
   * - the eight runs with pulses 0 to 6 at one sample every 3 cycles
     - pass
     - pass

``tests/credit_hold/run selftest`` (a hold of 4,096 cycles at two taps) still fails as it must,
with 50 overruns.

Longest hold
------------

The figures of the implementation plan's credit-hold table come from sweeps of the credit-hold
bench built from the RTL of commit 02ecefa (``+bursts=2 +hold_burst=0``, each credit returned two
cycles after its record): for each hold start, the longest hold with no overrun, found by
bisection.

- Starts every 250 cycles from 34,000 to 39,500 cycles after the first sample of pulse 7 at one
  tap and from 17,000 to 22,500 at two, bisection between 0 and 4,096 to within 32 cycles, for
  pulse 7 at the bound, at one sample every 76 or 42 cycles and at one sample a cycle.
- Starts every 25 cycles from 37,500 to 38,575 (one tap) and from 20,250 to 21,275 (two taps) at
  the bound, and every 50 cycles from 37,300 to 38,250 and from 20,300 to 21,150 at one sample
  every 76 or 42 cycles, bisection between 900 and 1,700 to within 8 cycles.

.. list-table::
   :header-rows: 1

   * - pulse 7
     - one tap
     - two taps
   * - at one sample a cycle
     - 4,064 or more at every start (the bisection's top)
     - 4,064 or more at every start
   * - one sample every 76 or 42 cycles
     - 1,262 from 38,100
     - 1,287 from 20,650
   * - at the bound
     - 1,187 from 38,175
     - 1,237 from 20,700

At the bound the least holds repeat with a period of about 150 cycles at one tap, one pair of
pulse 7, and fall towards the end of pulse 7; from 38,200 cycles (one tap) and 21,125 (two taps)
on, every hold up to the bisection's top of 1,700 cycles leaves no overrun. At the bound at one tap a hold from 34,000 cycles after the
first sample of pulse 7 may last 1,888 cycles, and in a first sweep over three bursts one from
the first sample of pulse 7 over 8,000 (the bisection's top was 8,192).
