unit-fade-1: the unit benches through the fade handling
=======================================================

Revision 2.0 gives the timing loop a presence flag, coasting on a bounded integrator, a wait after a
fade and a settling count, the pilot loop a gate on the same flag, the correlator the qualifier
``peak_settled`` and ``align_moved``, and the weight unit settled peaks and ready bits (Timing loop,
Fades). The unit benches of ECO 1 no longer built on this RTL, because these units have new ports. We
extended the timing, pilot, correlator and weight benches so that each mode change of the plan is
driven at the unit's pins, compared with the model in every cycle and counted, and broke every new
condition once in ``negative.py``. The notes of the unit benches list what each bench covers and how
each break was caught.

The timing vectors add a 132-segment run on an 8-VSB stream at 200 ppm, with fades over no, one, two
and three windows while the integrator is not yet trusted, and two short fades and one of 384 blocks
once it is. A section of random fades follows (about 100, four of them past 384 blocks) with blocks
summing to exactly 4,095, 4,096 and 4,097, moving alignments, step loads, lone nominal writes, low
integral gains and resets, and ten short climbs that place the flag's fall one error before the
integrator is trusted. Beside the model the bench keeps its own flag, fade, long fade, trust count
and wait, the bounds of the last step load, the clamp and the coasting rule, and the generator keeps
the same reading and stops where the model departs from it. The pilot bench drives ``signal_present``
as the timing loop would measure it on the rotated samples, and also for single cycles at a window's
end. The correlator bench drives ``settled`` with single-cycle falls next to each window's opening
and result.

The plan changed while the benches were written. The first version followed the plan of e1060ce
(1,024 quiet blocks, any alignment ending a fade, the clamp in the update's cycle). The review of the
fade handling then brought the steady alignment, the trust count, the 384-block wait, the moving
alignment and the late clamp (99f5190, 9861181), and the benches were brought to that plan.

Results
-------

Runs on 5de1605 (the benches) over ef98e46 (the merge of the branch's RTL and model at f502606),
three threads. Logs in ``build/final5-unit-*.log``, ``build/final4-unit-seeds.log``,
``build/check-timing-*.log`` and ``build/unit``.

.. list-table:: make unit-tests, seed 1
   :header-rows: 1

   * - bench
     - result
     - fade handling reached
   * - timing
     - PASS, 843,463 samples, 20,983 step changes
     - 142 flag falls, 105 rises (45 after one block), 4 lows of 384 blocks; waits: 23 on a window
       missed in the fade, 67 on one missed after the return, one on a fade's length, 189 on a fade
       before the integrator was trusted, 96 fades with 3 misses; 66 moving alignments, 639 that left
       the fade set and 21 that ended it, 10 falls one error before the integrator was trusted, 227
       waits ended by an alignment, 123 coasting steps, 1,435 and 1,428 clamps at the high and low
       bound, 1,757 at a bound kept over a lone write, 92 falls and 17 rises of settled, 27 segments in
       a wait with the flag high, 2 fades without a wait that kept the tracking gains, resets in a fade
       37, in a wait 53, settling 75, at a bound 30
   * - pilot
     - PASS, 254,828 samples, 61,407 errors
     - 540 flag falls, 2,075 windows ended with the flag low, single low cycles at a window's end 237,
       before it 127, after it 131, 149 fades while tracking, a fade with the lock low, the loop open,
       a load and a reset
   * - correlator
     - PASS, 61 reports, 539 read-backs
     - 28 reports settled and 33 not, 28 alignments moving the labels and 33 not
   * - weight
     - PASS, 747 pending sets
     - 303 unsettled peaks, 153 changes of a branch's absence, 135 of the ready bits
   * - sincos, vector, tracker, crossing
     - PASS
     - unchanged

Seeds 2 and 3 pass as well. The timing bench's counts move little between seeds (at seed 3: 844,040
samples, 10 falls one error before the integrator was trusted); the other seven benches ran at
seeds 2 and 3 with the files they have here, the timing bench again after its last change.

.. list-table:: Before and after
   :header-rows: 1

   * - check
     - the benches of ECO 1 on this RTL
     - these benches
   * - ``make unit-tests``
     - timing, pilot, correlator and weight fail to build (ports by name), four pass
     - eight pass
   * - fade conditions compared in every cycle
     - none
     - flag, fade, wait, settled, integrator; ``peak_settled`` and ``align_moved`` at every report;
       ready bits
   * - ``make unit-negative``
     - 30 breaks
     - 64 breaks, all caught (34 of the fade handling)

``make unit-negative`` (UNIT_JOBS=3) caught all 64 breaks, the 30 of the earlier benches and these 34
of the fade handling, with seed 1's vectors. The notes of the unit benches give each break's first
complaint.

.. list-table:: Breaks of the fade handling
   :header-rows: 1

   * - bench
     - break
     - bench errors
   * - correlator
     - settled taken at the window's opening alone, so a fall inside the window leaves the result settled
     - 24
   * - correlator
     - the qualifier not set again at a window's opening, so one fall marks every later result as not settled
     - 28
   * - correlator
     - an alignment counted as moving the labels only for a late peak
     - 18
   * - timing
     - the flag left out of the detector's gate, so errors are taken on noise
     - 1,057,515
   * - timing
     - the wait left out of the detector's gate, so the detector runs on labels the fade may have moved
     - 3,310,926
   * - timing
     - the coasting step taken from the filter output, with its proportional term, not from the integrator
     - 4,067,293
   * - timing
     - no coasting: the step keeps the last filter output through the fade
     - 4,067,293
   * - timing
     - the bounds follow the live nominal step, so a lone low write moves them
     - 2,400,965
   * - timing
     - the low bound one unit high after a step load
     - 760,498
   * - timing
     - the integrator left unbounded
     - 2,565,141
   * - timing
     - no wait after a fade that missed a window
     - 550,085
   * - timing
     - no wait after a fade of 384 blocks that missed no window
     - 760,285
   * - timing
     - no wait after a fade that came before the integrator was trusted
     - 1,160,217
   * - timing
     - the long fade one block short, after 383 blocks
     - 586
   * - timing
     - the integrator trusted one error early, after 63 errors on the tracking gains
     - 780
   * - timing
     - every alignment ends the fade, also one in the fade or soon after the return
     - 994,398
   * - timing
     - an alignment ends the fade after 31 blocks with the flag high
     - 35,914
   * - timing
     - the wait left out of the gear's hold, so a wait without a pull-in keeps the tracking gains
     - 709,589
   * - timing
     - an alignment that moves the labels leaves the gear on the tracking gains
     - 20,002
   * - timing
     - the flag taken into the gear's hold, so a fade without a wait drops the tracking gains
     - 1,309,537
   * - timing
     - a moving alignment counted also when a pull-in was pending
     - 12,473
   * - timing
     - the settling count one segment short, cleared to 1
     - 28,787
   * - timing
     - the settling count not held by the wait, so it runs from the return rather than the alignment
     - 40,871
   * - timing
     - the settling count kept over an alignment that moves the labels
     - 116,977
   * - timing
     - the clamp applied in every cycle, so a load outside the window is limited at once
     - 1,503,175
   * - timing
     - the clamp in the update's own cycle, where the update wins, so it never acts
     - 2,565,141
   * - timing
     - the flag's threshold compared with > rather than >=, so a block summing to exactly 4,096 shows no signal
     - 810,792
   * - timing
     - a negative I taken as its full magnitude rather than its ones' complement
     - 803,609
   * - timing
     - the flag low after reset
     - 4,430,705
   * - pilot
     - the flag ignored, so the filter takes the windows of noise
     - 506,696
   * - pilot
     - the flag's polarity inverted
     - 1,438,344
   * - pilot
     - the flag taken into the gear's hold, so a fade while tracking drops the tracking gains
     - 323,917
   * - weight
     - branch A's peaks taken whether settled or not
     - 40,494
   * - weight
     - branch B's ready bit kept over an absence seen during the run
     - 251

The RTL's own assertions also fired on the breaks of the detector's gate, the bounds and the pilot's
flag.

The RTL and the model agree in every cycle of every vector file, at seeds 1 to 3, and both agree with
the benches' own reading of the plan, so no RTL fault was found. Three faults of the benches were found
and fixed on the way. The first vectors let the settling count left running in a wait pass, because
no segment passed while the detector waited with the flag high; the stand-in now stays silent after
some returns into a wait. The first vectors never had a fade while the loop tracked, so taking the
flag into the gear's hold went unseen; the stream run now fades twice once the integrator is trusted.
And no fall of the flag came in the few cycles between the 63rd and the 64th error on the tracking
gains, so a trust count one error short passed; the generator now places ten such falls by trying
each block at 4,095 on a copy of the run.

Points of the plan
------------------

These are readings where the plan's words allow more than the RTL does. The RTL and the model follow
the reading given here, and the benches check it.

- The 384 low blocks of a long fade are counted across an alignment, so an alignment inside a long
  fade ends its wait for one block only. The plan's "since the last alignment" could also mean 384
  blocks after it.
- A lone ``TIMING_RATE_LO`` write moves neither the step nor the window only while the loop is active.
  While it is open or not yet aligned the step follows ``rate_nominal`` in every cycle, and the window
  stays where the last ``TIMING_RATE_HI`` write put it.

Not run
-------

``FADE_STATUS`` through the register bus, bit 60 of the delay buffer word and the flag's wire from the
timing loop to the pilot loop are not at any unit's pins. The lock's own fall after three misses is a
unit-level pull-in start here. The settling count is checked against the model only. The combiner's
use of the ready bits and the weight unit's hand-over to it are left to the locked bench. The index of
``runs/`` has no row for this record yet.
