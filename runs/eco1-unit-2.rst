eco1-unit-2: a unit bench of the pilot loop's gear
==================================================

ECO 1 also gives the pilot loop a gear (Pilot carrier loop, Level and gear shifting). The gear holds
in every cycle of a start frequency load, an open loop or a low correlator lock, so the count of 2,048
errors starts at the lock. The pilot bench drives the patched ``pilot_loop`` at its pins, ``locked``
among them, and comes as a patch of the unit benches of its own, applied after the RTL, pilot and
timing-bench patches. Release 1.1's pilot loop has no gear, so the bench runs only from ECO 1's
patched copy (``make eco1-unit-tests``, ``eco1-unit-negative`` and ``eco1-unit-seeds``), and ``make
unit-tests`` still runs the six benches of release 1.1.

The model's ``PilotLoop`` takes one sample at a time and knows no load, open loop or gain write in
mid-run. The generator therefore steps the model's NCO table, ``rotate`` and ``PiFilter`` a cycle at
a time with the unit's latencies, and takes the gear from ``PilotLoop.gear`` itself, whose ``held``
callback reports every cycle with a load, the loop open or the lock low. The generator also keeps its
own count of the errors since the last such cycle and stops unless the two give the same gear at
every error. Two runs from reset check the stepper's frequency for every sample: the first, with the
lock low for 100 to 300 errors after reset and low for single cycles before and after the switch,
against ``PilotLoop`` told of the same lock, and a later one, locked throughout and through the switch,
against ``run_loop``.

The bench compares the rotated samples, ``freq_now``, the filter's error strobe and the gains the
filter takes in every cycle. It also keeps its own count of the errors since the last hold (a cycle
of ``freq_load``, a cycle with ``loop_closed`` or ``locked`` low, or a reset), from which the first
2,048 errors must take the programmed gains and the 2,049th and later ones the programmed gains plus
one, at most 15.

What the vectors cover
----------------------

Each seed runs 22 trials on an 8-VSB pilot signal (28 to 48 units, 12 to 25 dB, 3 to 18 kHz offset)
and one trial on random full-scale samples, one sample every 4 cycles or 4 to 8 apart with jitter.
Every trial counts a set number of errors after the last hold and ends in a hold at the next error's
cycle or a cycle or two from it.

.. list-table::
   :header-rows: 1

   * - mode change of the plan
     - in the vectors
   * - core reset
     - at the start, after 1,000 to 1,400 errors and twice after the switch, for 1 to 4 cycles
   * - lock low from reset
     - over the first 100 to 300 errors from the first reset and 20 to 60 from another, rising a
       cycle before an error, in its cycle or a cycle after it
   * - lock lost and regained
     - while tracking, falling in an error's cycle, the cycle before it and the cycle after it and
       rising 1 to 40 errors later in one of the three places, each followed by a switch; low for 2 to
       200 cycles before the switch
   * - lock toggled for single cycles
     - low for one cycle in an error's cycle and the cycle before it before the switch, and the cycle
       after it while tracking; high for one cycle within a low stretch
   * - lock low across other holds
     - a load of a new start frequency and an open loop of 100 cycles within 300 cycles of low lock,
       and the lock rising 30 cycles before the loop closes again
   * - the switch
     - 14 a seed, and holds on the 2,048th error, on the 2,049th, in the cycle before the 2,049th and
       in the cycle after the 2,048th
   * - start frequency load
     - of the held value and of new values, before and after the switch, one of them 2 cycles long,
       two of them in an error's own cycle while tracking
   * - loop opened and closed again
     - for 1 to 40 cycles before the switch and after it, and for 3,000 cycles after it, twice
       falling in an error's own cycle while tracking
   * - write of ``PILOT_GAIN``
     - next to errors before and after the switch, with 14 and 15 for either shift, which saturate
       on the tracking gains
   * - tracking
     - the longest run 1,260 to 1,352 errors on the tracking gains, after the lock from reset

The runs were made on commit d2c16f5::

    make eco1-src
    make eco1-unit-tests                 # seed 1, every bench
    make eco1-unit-seeds                 # seeds 1 to 3, every bench
    make eco1-unit-negative
    make unit-tests                      # release 1.1, six benches

Every bench passed at every seed. The six other benches gave the figures of run eco1-unit-1, and
release 1.1's six benches passed as before. A pilot run takes about 7 seconds to generate and under a
second in the simulator, for about 805,000 cycles. None of the RTL's assertions fired.

.. list-table:: Pilot bench on the patched RTL
   :header-rows: 1

   * - seed
     - samples
     - errors
     - with the lock low
     - switches
     - on the tracking gains
     - longest run on them
     - checked against PilotLoop
     - checked against run_loop
   * - 1
     - 181,224
     - 45,099
     - 344
     - 14
     - 5,029
     - 1,352
     - 6,607
     - 2,421
   * - 2
     - 182,777
     - 45,487
     - 415
     - 14
     - 4,859
     - 1,329
     - 6,804
     - 2,446
   * - 3
     - 181,448
     - 45,156
     - 304
     - 14
     - 4,738
     - 1,260
     - 6,665
     - 2,390

The trials are the same at every seed, so most of the bench's own counts of the mode changes are
equal at all three seeds. The tracking gains were cleared by 4 loads, 3 opens, 2 resets and 6 falls
of the lock, and the count before the switch by 2 loads, an open, a reset and 3 lock losses. There
were 4 holds on the 2,048th or 2,049th error, 2 tracking errors in a load's cycle and 2 in the loop's
fall, 5 loads of the held frequency, 6 re-closes, and 100 and 499 tracking errors with each
programmed shift at 14 and at 15 (497 for gain_i at 15). Of the lock, the bench counted 2 lows from
reset over errors, 3 single low cycles and a single high one, a load and 2 opens with the lock low and
a rise with the loop open. The rises next to an error depend on the seed:

.. list-table:: Lock edges next to an error
   :header-rows: 1

   * - seed
     - rise a cycle before
     - rise in its cycle
     - rise a cycle after
     - fall a cycle before, tracking
     - fall in its cycle, tracking
     - fall a cycle after, tracking
   * - 1
     - 1
     - 4
     - 2
     - 1
     - 3
     - 2
   * - 2
     - 1
     - 3
     - 3
     - 1
     - 3
     - 2
   * - 3
     - 1
     - 3
     - 3
     - 1
     - 3
     - 2

The bench fails unless it reaches at least one of each, 3 falls that clear the tracking gains, 2
lock losses before the switch, 2 lows from reset over errors, 100 errors with the lock low, 3 single
low cycles, a single high one, a load and an open loop with the lock low and a rise with the loop open.

Negative runs
-------------

``make eco1-unit-negative`` ran the 14 earlier breaks and ten in the gear of the patched
``pilot_loop``, two of them new for the lock. The strings of the breaks that leave ``freq_load`` or the
open loop out of ``gear_hold`` now keep ``~locked`` in it. Every bench failed on every break. Each gear
break was caught by the model comparison and by the bench's own count::

    negative pilot-12: caught (the count compared with 2,046, so the tracking gains start at the 2,048th error)
      first of the gear count: pilot: cycle 49732: gear: error 2048 after the last hold on gains 7 14, not 6 13
    negative pilot-13: caught (freq_load left out of the hold, so a load keeps the count and the tracking gains)
      first of the gear count: pilot: cycle 105764: gear: error 1 after the last hold on gains 7 14, not 6 13
    negative pilot-14: caught (the open loop left out of the hold, so the count runs on over a re-close)
      first of the gear count: pilot: cycle 138564: gear: error 1282 after the last hold on gains 7 14, not 6 13
    negative pilot-15: caught (a hold clears the count but not the gear)
      first of the gear count: pilot: cycle 51364: gear: error 1 after the last hold on gains 7 14, not 6 13
    negative pilot-16: caught (a hold clears the gear but not the count, so the next switch comes early)
      first of the gear count: pilot: cycle 36420: gear: error 1216 after the last hold on gains 7 14, not 6 13
    negative pilot-17: caught (an error in a hold's own cycle counted as the first after it, so the switch comes one error early)
      first of the gear count: pilot: cycle 241415: gear: error 2048 after the last hold on gains 7 14, not 6 13
    negative pilot-18: caught (the hold taken into gain_p's selection, so an error in a hold's own cycle takes the programmed gain_p)
      first of the gear count: pilot: cycle 105748: gear: error 3400 after the last hold, in a hold's cycle on gains 6 14, not 7 14
    negative pilot-19: caught (the tracking proportional gain not saturated, so gain_p 15 wraps to 0)
      first of the gear count: pilot: cycle 395486: gear: error 2049 after the last hold on gains 0 15, not 15 15
    negative pilot-20: caught (the lock left out of the hold, so the count runs on while the branch is not locked)
      first of the gear count: pilot: cycle 32804: gear: error 990 after the last hold on gains 7 14, not 6 13
    negative pilot-21: caught (the lock's polarity inverted, so the count runs only while the branch is not locked)
      first of the gear count: pilot: cycle 49748: gear: error 2049 after the last hold on gains 6 13, not 7 14

The RTL's gear assertions now read the hold's raw inputs, so the breaks that leave ``freq_load``, the
open loop or the lock out of ``gear_hold`` fire them as well (9, 3,048 and 5,471 messages), and so
does the inverted lock (5,450). A hold that leaves the gear fired 4,234, one that leaves the count 80
and an error counted in a hold's cycle 350. The count compared with 2,046, the hold in gain_p's
selection and the unsaturated gain_p fire none. The other earlier breaks, seven of them in the timing loop's gear, were
caught as in run eco1-unit-1, with the same first cycles. The tracker's and the weight unit's breaks
are now numbered 22 and 23.

The generator's own checks were each seen to stop it once on a broken copy. With the lock left out of
the stepper's hold, the model's gear and the count parted ("the pilot model's gear differs from the
count at cycle 32804, 989 errors after the last hold"). With the first run from reset compared with
``run_loop`` instead of ``PilotLoop``, the check stopped at "the pilot stepper differs from run_loop
at sample 8200", because run_loop, which knows no lock, switches 100 to 300 errors early. With the
lock left out of the generator's own count, the next trial stopped at "the pilot trial starts 531
errors after its hold, past its 303". Without the three trials of lock edges next to errors, the bench failed with
"too little of the lock reached".

Findings
--------

An error in a load's own cycle takes the gains from before the load, as the plan states, and its
update then lands on the loaded start frequency one cycle later, because the filter's load wins only
in its own cycle. Likewise the error in the first cycle of an open loop still reaches the filter and
moves ``freq_now``, and an error in the cycle in which the lock falls still takes the tracking gains.
All three match the model and the plan.

A single cycle of low lock clears the tracking gains, and the loop then runs 2,048 more errors (about
0.25 ms) on the acquisition gains. The bench takes that as the plan's behaviour. Whether the
correlator's lock can drop for a cycle without a real loss is left to the top-level runs.

``PilotLoop.gear`` only looks back for holds from the error after its first one, so a hold between a
reset and the first error is not seen. The count is 0 there in any case, so the gear is the same.

Not checked
-----------

The bench drives ``PILOT_GAIN``, ``PILOT_FREQ_HI``, ``BR_CTRL[0]`` and the correlator's lock as the
unit's inputs, so the register path, the lock's own timing, a write of the held gains and the
control-domain reset are left to the top-level runs. Scan shift of the count and the gear flop is
left to the scan checks. The tracking stretches are short against a field run, and the loop's pull-in
and jitter are not judged here.
