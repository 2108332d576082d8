eco1-unit-2: a unit bench of the pilot loop's gear
==================================================

ECO 1 also gives the pilot loop a gear (Pilot carrier loop, Level and gear shifting). The new pilot
bench drives the patched ``pilot_loop`` at its pins and comes as a patch of the unit benches of its
own, applied after the RTL, pilot and timing-bench patches. Release 1.1's pilot loop has no gear, so
the bench runs only from ECO 1's patched copy (``make eco1-unit-tests``, ``eco1-unit-negative`` and
``eco1-unit-seeds``), and ``make unit-tests`` still runs the six benches of release 1.1.

The model's ``run_loop`` gives values per sample and knows no load, open loop or gain write in
mid-run. The generator therefore steps the model's NCO table, ``rotate`` and ``PiFilter`` a cycle at
a time with the unit's latencies, and counts the gear as the plan states it. Over the first run from
reset, through the switch and 1,200 to 1,400 errors on the tracking gains, the stepper must give
exactly ``run_loop``'s frequency for every sample, or the generator stops. The bench compares the
rotated samples, ``freq_now``, the filter's error strobe and the gains the filter takes in every
cycle. It also keeps its own count of the errors since the last hold (a cycle of ``freq_load``, a
cycle with ``loop_closed`` low, or a reset), from which the first 2,048 errors must take the
programmed gains and the 2,049th and later ones the programmed gains plus one, at most 15.

What the vectors cover
----------------------

Each seed runs twelve trials on an 8-VSB pilot signal (28 to 48 units, 12 to 25 dB, 3 to 18 kHz
offset) and one trial on random full-scale samples, one sample every 4 cycles or 4 to 8 apart with
jitter. Every trial counts a set number of errors after the last hold and ends in a hold at the next
error's cycle or a cycle or two from it.

.. list-table::
   :header-rows: 1

   * - mode change of the plan
     - in the vectors
   * - core reset
     - at the start alone, then 1 to 4 cycles after 1,000 to 1,400 errors and after the switch
   * - the switch
     - 7 a seed, and holds on the 2,048th error, on the 2,049th, in the cycle before the 2,049th and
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
     - the longest run 1,231 to 1,389 errors on the tracking gains, after the first switch from reset

The runs were made on commit 94faedc::

    make eco1-src
    make eco1-unit-tests                 # seed 1, every bench
    make eco1-unit-seeds                 # seeds 1 to 3, every bench
    make eco1-unit-negative
    make unit-tests                      # release 1.1, six benches

Every bench passed at every seed. The six other benches gave the figures of run eco1-unit-1. A pilot
run takes about 6 seconds to generate and under a second in the simulator, for about 500,000 cycles.

.. list-table:: Pilot bench on the patched RTL
   :header-rows: 1

   * - seed
     - samples
     - errors
     - switches
     - errors on the tracking gains
     - longest run on them
     - errors checked against run_loop
   * - 1
     - 111,536
     - 27,690
     - 7
     - 3,890
     - 1,231
     - 3,278
   * - 2
     - 110,690
     - 27,480
     - 7
     - 4,074
     - 1,389
     - 3,436
   * - 3
     - 110,649
     - 27,468
     - 7
     - 3,850
     - 1,355
     - 3,402

The trials are the same at every seed and only their lengths, offsets and signals change, so the
bench's own counts of the mode changes are equal at all three seeds: the tracking gains cleared by 4
loads, 3 opens and a reset, the count cleared before the switch by 2 loads, an open and a reset, 4
holds on the 2,048th or 2,049th error, 2 tracking errors in a load's cycle and 2 in the loop's fall,
5 loads of the held frequency, 4 re-closes, and 100 and 499 tracking errors with each programmed
shift at 14 and at 15 (497 for gain_i at 15).

Negative runs
-------------

``make eco1-unit-negative`` ran the 14 earlier breaks and eight in the gear of the patched
``pilot_loop``. Every bench failed on every break. Each gear break was caught by the model comparison
and by the bench's own count::

    negative pilot-12: caught (the count compared with 2,046, so the tracking gains start at the 2,048th error)
      first of the gear count: pilot: cycle 32788: gear: error 2048 after the last hold on gains 7 14, not 6 13
    negative pilot-13: caught (freq_load left out of the hold, so a load keeps the count and the tracking gains)
      first of the gear count: pilot: cycle 52500: gear: error 1 after the last hold on gains 7 14, not 6 13
    negative pilot-14: caught (the open loop left out of the hold, so the count runs on over a re-close)
      first of the gear count: pilot: cycle 85268: gear: error 1395 after the last hold on gains 7 14, not 6 13
    negative pilot-15: caught (a hold clears the count but not the gear)
      first of the gear count: pilot: cycle 52500: gear: error 1 after the last hold on gains 7 14, not 6 13
    negative pilot-16: caught (a hold clears the gear but not the count, so the next switch comes early)
      first of the gear count: pilot: cycle 85284: gear: error 1396 after the last hold on gains 7 14, not 6 13
    negative pilot-17: caught (an error in a hold's own cycle counted as the first after it, so the switch comes one error early)
      first of the gear count: pilot: cycle 185689: gear: error 2048 after the last hold on gains 7 14, not 6 13
    negative pilot-18: caught (the hold taken into gain_p's selection, so an error in a hold's own cycle takes the programmed gain_p)
      first of the gear count: pilot: cycle 52484: gear: error 3279 after the last hold, in a hold's cycle on gains 6 14, not 7 14
    negative pilot-19: caught (the tracking proportional gain not saturated, so gain_p 15 wraps to 0)
      first of the gear count: pilot: cycle 305069: gear: error 2049 after the last hold on gains 0 15, not 15 15

Three breaks fired the RTL's own gear assertions: a hold that leaves the gear (3,051 messages), one
that leaves the count (9) and an error counted in a hold's cycle (6). The two breaks that leave
``freq_load`` or the open loop out of ``gear_hold`` fired none, because those assertions are written
on ``gear_hold`` itself. The other earlier breaks, seven of them in the timing loop's gear, were caught
as in run eco1-unit-1, with the same first cycles.

The generator's check against ``run_loop`` stopped with "the pilot stepper differs from run_loop at
sample 8200" when the stepper's tracking offset for gain_p was made 2, and the bench stopped at its
header when the file named a switch after 2,047 errors.

Findings
--------

An error in a load's own cycle takes the gains from before the load, as the plan states, and its
update then lands on the loaded start frequency one cycle later, because the filter's load wins only
in its own cycle. The error was detected on the old frequency, so after a load while tracking the
first step from the start frequency is a tracking step of an error that belongs to the old one.
Likewise the error in the first cycle of an open loop still reaches the filter and moves ``freq_now``
on the tracking gains. The plan's mode table says that no error reaches the filter while the loop is
open, which holds from the second open cycle on. Both are release 1.1's filter behaviour and match
the model.

Not checked
-----------

The bench drives ``PILOT_GAIN``, ``PILOT_FREQ_HI`` and ``BR_CTRL[0]`` as the unit's inputs, so the
register path, a write of the held gains and the control-domain reset are left to the top-level runs.
Scan shift of the count and the gear flop is left to the scan checks. The tracking stretches are short
against a field run, and the loop's lock and jitter are not judged here.
