eco1-unit-1: the unit benches on the RTL of ECO 1
=================================================

ECO 1 adds the gear shift to the timing loop (Timing loop, Gear shifting). The unit benches come as
part of the ECO's patches, so ``make eco1-src`` copies them with the RTL and the model and patches all
three. The timing bench drives the loop's ``pull_in_start`` input and compares the loop filter's error
strobe, integrator load and gains with the patched model in every cycle. It also keeps its own count
of the errors since the last hold and its own copy of the pull-in wait, and from these alone the first
32 errors after a hold must take the programmed gains and the 33rd and later ones the tracking gains.
The vectors take the gear through every mode change of the plan's table on a closed-loop 8-VSB stream,
and then through holds at and around every count in a denser section. The other five benches are
unchanged, and run from the copy as well, since the copy is the design that ships. The notes of the
unit benches list what each bench covers.

What changed
------------

The first version of this run drove a ``lock_lost`` input, and the count restarted at the lock's fall.
The design review's rows D1 and D5 replaced it: a window result without a peak or an acquisition
start now holds the acquisition gains until the next alignment, and the count starts from there. The
bench therefore drives ``pull_in_start`` and follows the wait itself. The wait opens with a start,
closes with the next alignment, and a start in the cycle of an alignment keeps it open. A hold is any
cycle with the integrator loaded, a start or an open wait.

On the stream a missed window is a start where the correlator stand-in would have aligned, and an
acquisition start falls at a random cycle or in the cycle of an alignment. Misses and starts come
before and after the switch, two misses in a row leave a start inside an open wait, and one start
is followed by 10 silent fields, so that its wait holds over about 40 errors. In the denser section
a start keeps the wait open over 0 to 120 errors, every alignment inside it comes with a start of its
own, and only the next alignment without one ends it. The field length and the nominal step now also
change there now and then, which must leave the gear alone. Both stream runs now take 80 segments,
so that every tracking stretch the schedule expects is reached at every seed.

An error in a hold's own cycle takes the gear from before the hold, because the filter's gains follow
the gear register alone (Gear shifting). The bench counts such an error on the tracking gains when the
count had reached 32.

The runs were made on commit 8769ce3::

    make eco1-unit-tests                                             # seed 1
    make eco1-unit-seeds UNIT_SEEDS="2 3"                            # every bench
    make eco1-unit-seeds UNIT_SEEDS="4 5" UNIT_BENCHES=timing
    make eco1-unit-negative
    make unit-tests                                                  # release 1.1, unchanged

Every bench passed at every seed. ``make unit-tests`` on release 1.1 gave the same figures as before
(timing 31,619 samples and 127 step changes), and the five other benches gave the same figures as on
release 1.1. At each seed the timing run takes about 2 minutes on a loaded machine, most of it in the
generator, for 2.45 million cycles against 1.68 million before.

.. list-table:: Timing bench on the patched RTL
   :header-rows: 1

   * - seed
     - samples
     - switches (33rd errors)
     - errors on the tracking gains (saturated)
     - gear cleared by a pull-in start, load, reset
     - holds within one error of the switch
     - errors in a hold's cycle
   * - 1
     - 362,148
     - 87
     - 318 (216)
     - 86, 62, 21
     - 189
     - 27
   * - 2
     - 362,092
     - 99
     - 377 (336)
     - 64, 81, 22
     - 169
     - 31
   * - 3
     - 362,696
     - 105
     - 407 (263)
     - 77, 73, 21
     - 158
     - 30
   * - 4
     - 361,864
     - 98
     - 346 (213)
     - 58, 81, 25
     - 171
     - 30
   * - 5
     - 362,318
     - 110
     - 399 (276)
     - 67, 84, 21
     - 161
     - 24

.. list-table:: Pull-in waits in the timing bench
   :header-rows: 1

   * - seed
     - waits ended by an alignment
     - over more than 32 errors
     - longest wait, errors
     - most errors after a wait's last start
     - starts in an open wait
     - starts in an alignment's cycle
   * - 1
     - 186
     - 73
     - 102
     - 40
     - 2,917
     - 2,566
   * - 2
     - 166
     - 68
     - 115
     - 44
     - 2,918
     - 2,563
   * - 3
     - 165
     - 74
     - 104
     - 44
     - 3,038
     - 2,640
   * - 4
     - 179
     - 64
     - 109
     - 40
     - 2,843
     - 2,468
   * - 5
     - 161
     - 60
     - 108
     - 40
     - 2,760
     - 2,426

The longest run on the tracking gains is 24 or 26 errors, from the end of the second stream run. The
generator's own count of the same events gave the same figures at every seed. The bench asks for at
least 50 switches, 10 clears by a pull-in start and by a load, 3 by a reset, 20 holds next to the
switch, 5 errors in a hold's cycle while tracking, 20 saturated errors, a run of 16 errors, 20 waits
ended by an alignment, 10 starts in an open wait and 10 in an alignment's cycle, 5 waits over more
than 32 errors and one wait with more than 32 errors after its last start. That last one comes only
from the stream's silent fields, because in the denser section every error follows an alignment.

Negative runs
-------------

``make eco1-unit-negative`` ran the seven breaks of release 1.1 and seven in the gear of the patched
``timing_loop``, and every bench failed on every break. The lost-lock break went with the input. In
its place come a wait that is never set, a wait that no alignment ends, an alignment that wins over a
start in the same cycle, and the hold taken into gain_p's selection. Each gear break was caught by
both the model comparison and the bench's own count, at the first cycle in which the gains differ::

    negative timing-5: caught (the count compared with 30, so the tracking gains start at the 32nd error)
      first of the gear count: timing: cycle 558932: gear: error 32 after the last hold on gains 10 14, not 9 11
    negative timing-6: caught (pull_in_wait never set, so the count runs from the pull-in start and not from the next alignment)
      first of the gear count: timing: cycle 861876: gear: error 1 after the last hold, in a hold's cycle on gains 10 14, not 9 11
    negative timing-7: caught (align_valid does not end the wait, so the gear holds until the next reset)
      first of the gear count: timing: cycle 570243: gear: error 33 after the last hold on gains 9 11, not 10 14
    negative timing-8: caught (an alignment wins over a pull-in start in the same cycle, so that start opens no wait)
      first of the gear count: timing: cycle 1813559: gear: error 29 after the last hold on gains 10 14, not 9 11
    negative timing-9: caught (the hold taken into gain_p's selection, so an error in a hold's own cycle takes the programmed gain_p)
      first of the gear count: timing: cycle 1976053: gear: error 34 after the last hold, in a hold's cycle on gains 14 15, not 15 15
    negative timing-10: caught (a hold clears the count but not the gear)
      first of the gear count: timing: cycle 682824: gear: error 1 after the last hold, in a hold's cycle on gains 10 14, not 9 11
    negative timing-11: caught (the tracking integral gain not saturated, so gain_i 13 to 15 wraps to 0 to 2)
      first of the gear count: timing: cycle 1863467: gear: error 39 after the last hold on gains 15 0, not 15 15

The wait that is never set shows first inside the silent wait of the first stream run, where the loop
switched 33 errors after the start. The break of the priority shows first in the second stream run,
where a start falls on the alignment that would have closed the missed windows' wait, and the switch
came 4 errors early. Only the break that keeps the gear through a hold fired the RTL's own gear
assertion (425,446 messages).

Findings
--------

The first version of this record found that an error in the very cycle of a hold took the gear from
before it, against the plan's text. The plan now states that behaviour, because taking the hold into
the gains' selection missed setup in the ECO, and the bench checks it.

The assertion on m2 in ``farrow_weights`` (release 1.1) fires when an input follows a reset of 1 to 3
cycles within 3 cycles, because ``$past(mu, 3)`` looks into the reset. The outputs matched the model,
so the dense section leaves 4 cycles without an input after each reset.

On the earlier vectors, the loop at seed 1 still swung by 0.1 to 0.15 symbol with a period of about
14 segments when the switch came 16 segments after a re-close, and on the tracking gains the error
peaked at 0.21 symbol. The present vectors were not read in that detail. Over the tracking stretches
with the reset gains, the on-time error of the stream runs was 0.025 to 0.092 symbol rms across seeds
1 to 5. This is the model on the bench's synthetic stream at level 48, not a field run.

Not checked
-----------

The branch's sources of ``pull_in_start`` (the correlator's window result without a peak, the top's
acquisition start and the correlator's own restart), the register path of ``TIMING_GAIN`` (at the
unit a write of the held value shows as no change) and scan shift of the count, the wait and the gear
are left to the top-level runs and the scan checks. The stream runs use fields of 2 segments, so a
wait there spans 4 errors a field, against about 626 at the reset field length.
