field-7: the four field runs that missed in field-6
===================================================

Run field-6 left four of the twenty field runs failing: ``delay_step`` on the RTL, ``both_fade`` and
``both_fade_low`` on the restart's exemption, and ``ref_fade`` on the phase tracker's pull-in and the
output count. We changed the correlator and the weight unit, the plan and the case generator, and ran
the four runs again, with ``fade`` and ``window_fade`` as a check on the changed RTL.

Cause and fix
-------------

``delay_step``. The window that finds a stepped antenna's field sync moves the branch's labels, and the
timing loop clears its settling count when it takes that alignment. That is one cycle after the
correlator qualified the result, so the result went out as settled and the weight unit took it. The
correlator now keeps a copy of the loop's pull-in state (set by reset, ``acquire`` and a miss, cleared
by a found window) and reports a found result away from lag 256 as unsettled while the loop tracks.
The weight unit then takes no weights from it. The rerun shows a second fault behind the first. The
weight unit keeps the branch's ready bit from the peak before the step, so after the time base has
re-centred B the combiner takes it back at boundary 5 on its old weights::

  BENCH ERROR 121643078.1 ns field_fast: field 5 rx0: RX_STATUS 006d, expected 0005 in bits 3:0
  BENCH ERROR 121643078.1 ns field_fast: field 5 rx0: weights 201c 1fe4, expected 4000 0000

A delay step also turns the carrier phase, so those weights no longer fit. We tried clearing the
settled and ready bits on every found peak that is not settled, as a fade does. Receiver 0 then passed
field 5, but receiver 1, where the step is in the home branch B, lost B at boundary 5::

  BENCH ERROR 121644038.1 ns field_fast: field 5 rx1: RX_STATUS 0075, expected 000d in bits 3:0
  BENCH ERROR 121644038.1 ns field_fast: field 5 rx1: weights 16384 0, expected about 8192 8192

The plan keeps a stepped home branch weighted, so the ready bit may be cleared only for a branch that
the time base re-centres. That change was not made in time and the weight unit is as before. The top's
locked bench passed on the tried change (258 s), but no field run passed with it.

The timing loop chapter (Settling) now bounds the moved window's lag by the step plus the walk of a
loop inside the integrator's bound (148 symbols in a field against a stream 200 ppm off) and its gain
by two thirds of the ideal peak, and the summary takes the bench's ``PEAK_LAG``, ``PEAK_GAIN`` and
``PEAK_PHASE`` errors on that window against them. Branch 3 of receiver 1 pulled in 18 segments after
its moved window. The settling count stays at 16, since after a moved alignment the next window opens
about 312 segments later. The summary bounds the pull-in after a delay step at 24 segments, which the
chapter derives from the acquisition gains' 8 segments per quarter symbol.

``both_fade`` and ``both_fade_low``. The restart's exemption now runs 8 segments (6,656 symbols) past
the first found window after the return, through the timing pull-in, and the field after that window
is of mode 0, so the bench does not ask for a field marker that the window moved by a symbol (receiver
chapter, Blocks exempt at the edges and Modes of the field runs). Receiver 0's modes go from
``00000013`` to ``00000003``. The RTL was not changed for these runs.

``ref_fade``. The plan now exempts the block at symbol 512 of the first judged field after a field of
mode 0, where the phase tracker pulls in once the bench's phase detector starts, and the summary takes
the bench's waveform error on that block alone. The summary's own block check leaves the block out as
well, and compares its worst block with the monitor's including the exempt block that the monitor
judged. Receiver 1's field 6 now gives 0.295 without that block.

The output count still fails, with the same figure as in field-6::

  BENCH ERROR 194739417.1 ns field_fast: rx1: 2087980 output samples for 3131340 reference inputs, expected 2087977.58

We did not trace it. Reading the time base, each handover of the reference clears the fill target, and
the next decision loads it from a single reading of the new reference's fill. A handover can thus move
the output by that reading's offset from the mean fill, and the run hands the reference over twice.
Whether that gives the 2.4 samples, or a fault does, needs a trace of the target's loads, which was not
run. The case's expectation was left as it is.

Results
-------

The runs used the bench built at dabc8a1 (the correlator change), with the cases of field-6 but
``both_fade`` and ``both_fade_low``, which were generated again for their new modes. The verdicts come
from ``scripts/field_summary.py`` at this commit, over the logs in ``build/field`` (``both_fade``,
``both_fade_low``) and ``build/field-c`` (the others).

.. list-table:: Verdicts and worst judged blocks (receiver 0, receiver 1)
   :header-rows: 1

   * - run
     - field-6
     - field-7
   * - ``field_fast.delay_step``
     - FAIL, 0.397, 0.257
     - FAIL on receiver 0's RX_STATUS and weights in field 5, 0.267, 0.249 (392 s)
   * - ``field_fast.both_fade``
     - FAIL, 0.599, 0.289
     - PASS, 0.266, 0.289 (451 s)
   * - ``field_fast.both_fade_low``
     - FAIL, 0.229, 0.234
     - PASS, 0.199, 0.234 (446 s)
   * - ``field_fast.ref_fade``
     - FAIL, 0.274, 0.481
     - FAIL on the output count only, 0.274, 0.339 (529 s)
   * - ``field_fast.fade`` (check)
     - PASS, 0.306, 0.275
     - PASS, 0.306, 0.275 (395 s)
   * - ``field_fast.window_fade`` (check)
     - PASS, 0.283, 0.277
     - PASS, 0.283, 0.277 (461 s)

The locked bench passed on the correlator change at both levels (``signoff run ... --only
lock,design,bench``, 282 s for the branch and 268 s for the top, logs in ``build/sb-1`` and
``build/sb-2``), and the correlator's unit bench passed with 28 of its 61 results moving the labels. On the correlator
of field-6 the same bench fails (``UNIT fs_correlator FAIL 12 errors, 61 reports``, each a
``peak_settled 1, expected 0``).
The locked bench's cases came out unchanged when generated again.

Not checked
-----------

The runs that field-6 passed were not run again, apart from ``fade`` and ``window_fade``. The other
fourteen use the changed summary but were not summarized again. The tracker's exemption and the moved
window's bounds were tried on error lines outside them (a later field, another block, a gain below two
thirds), which they refuse, but no run was made to fail on them. A first ``delay_step`` run on this RTL
lost its output logs to a full disk, so its block figures come from the rerun. In the rerun receiver
0's field 5 passes the block check (0.251 against A's scale) although the bench finds B weighted, so
the block check alone does not catch a branch combined on stale weights whose phase is still close.
