fade-2: a branch that coasts through a fade (prototype for the next ECO)
=========================================================================

Run fade-1 traced every failure of a faded branch to one start. While the antenna is out, the timing
loop keeps taking the segment-sync detector's errors, which are then noise. Its integrator stays
within 100 ppm, but each error also sets the step through the proportional path, so the sampling
phase walks and the labels slip by whole symbols. Back on signal, the detector sees data instead of
the segment sync, and on the acquisition gains the loop walks on. After a short fade the correlator
realigns the labels, but the time base keeps reading the branch at its old offset because the branch
is still requested. After a long fade the integrator walks past -2,000 ppm and the branch is lost.

We prototyped a fix on a copy of ECO 1's patched RTL and model (``build/proto8/src``, from
``build/eco1/src``), and ran it in the field bench with the fade probe. The branch now measures its
own input level and coasts while there is no signal. Neither loop takes an error, and the timing
step runs on the integrator alone, so the labels keep pace with the transmitter through the fade.
When a branch that faded has lost its lock, its detector also waits for the next alignment, as it
does before the first one.
Two guards handle a slip that still happens. The timing integrator is held within 366 ppm of the
nominal step, and the time base drops and realigns a requested branch whose field sync moved.

The prototype
-------------

Signal presence (``timing_loop``). We sum ``|I| + |Q|`` of the rotated input over blocks of 64 inputs and
compare the sum with 4,096, a mean of 64 a sample in the rotator's units (twice the input's). The
weakest specified signal (28 units per level unit at antenna gain 0.7) gives a mean of about 300, and
noise alone at 48 units and 28 dB about 20, so the flag has a margin of about 13 dB on the signal and
10 dB on noise. The flag changes 64 to 128 inputs (21 to 43 symbols) after the antenna goes or comes
back, and it is set by reset. No other indication exists in the branch, because the correlator's lock
only falls after three missed windows and its peak comes once a field.

::

  +  assign level_i = rot_i[11] ? ~rot_i[10:0] : rot_i[10:0];
  +  assign level_q = rot_q[11] ? ~rot_q[10:0] : rot_q[10:0];
  +  assign level_next = {1'b0, level_sum} + {2'd0, level_i} + {2'd0, level_q};
  +  assign level_reached = level_full | level_next[12];
  +  ...
  +    end else if (rot_valid) begin
  +      level_count <= level_count + 6'd1;
  +      if (level_count == 6'd63) begin
  +        signal_present <= level_reached;
  +        level_sum <= '0;
  +        level_full <= 1'b0;
  +      end else begin
  +        level_sum <= level_next[11:0];
  +        level_full <= level_reached;
  +      end
  +    end
  +
  +    end else if (align_valid) begin
  +      faded <= 1'b0;
  +    end else if (!signal_present) begin
  +      faded <= 1'b1;
  +    end
  +
  -  assign label_detect = ~label_ontime & (label_pos == 10'd0 || label_pos == 10'd2) & active;
  +  assign label_detect = ~label_ontime & (label_pos == 10'd0 || label_pos == 10'd2) & active
  +                        & signal_present & ~(pull_in_wait & ~locked & faded);

Coasting on the integrator (``timing_loop``). The step holds the last filter output, which carries
the proportional term of the last error. The flag falls only after that error may already have been
taken on noise, so while it is low the step takes the integrator instead::

  +      end else if (!signal_present) begin
  +        rate_now <= filter_integ[24] ? '0 : filter_integ[23:0];
         end

The pilot loop takes the same flag and drops its errors while it is low, so that its integrator
keeps the carrier offset instead of wandering to 14 to 46 kHz::

  -      err_valid <= window_last & loop_closed;
  +      err_valid <= window_last & loop_closed & signal_present;

Integrator bounds (``pi_filter`` with ``BOUNDED``, used by the timing loop only). The integrator is
held within 4,096 of ``TIMING_RATE``, 366 ppm of the nominal step. That is the specified 200 ppm with
a margin above the largest value of a normal pull-in (258 ppm in ``field_fast.level40``). A branch that
runs on data after a slip then drifts against the transmitter by at most 566 ppm, when the stream is
200 ppm off the other way. That is 147 symbols a field, inside the correlator's window of 512 lags, and
the field-sync segment smears by less than half a symbol::

  +  localparam logic signed [24:0] RATE_MARGIN = 25'sd4096;
  +  assign integ_low = $signed({1'b0, rate_nominal}) - RATE_MARGIN;
  +  assign integ_high = $signed({1'b0, rate_nominal}) + RATE_MARGIN;
  ...
  +    if (BOUNDED) begin
  +      if (integ_saturated < integ_low) begin
  +        integ_next = integ_low;
  +      end else if (integ_saturated > integ_high) begin
  +        integ_next = integ_high;
  +      end
  +    end

Re-centring (``time_base``). A requested branch keeps its read pointer. When both peak ages are fresh
and the alignment gap of the other branch differs from its present gap, its field sync has moved
against the reference's, because its labels slipped or its antenna's delay changed (a moving car's
multipath does the latter). The time base then stops requesting it at once, so its weight drops to
zero, and the next symbol decision aligns and requests it again by the existing rule. The combiner
takes it back at the next field boundary, where weights may change anyway::

  +        end else if (fresh && aligned[8:0] != other_gap) begin
  +          other_combine = 1'b0;
           end

The same changes went into the copy's models (``timing.py`` for the presence flag, the coasting step,
the bounds and the wait, ``receiver.py`` for the re-centring). The pilot model was not changed.

What each change answers
------------------------

We built the prototype in five steps and ran the fade variants after each.

.. list-table:: Fade variants by step: bench errors, and the faded branches' symbols gained at the
   return and before the next found window
   :header-rows: 1

   * - step
     - ``fade``
     - ``fade_low``
     - ``long_fade``
     - ``long_fade_low``
   * - release 1.3 (fade-1)
     - 3,278; b1 +1/0, b3 -4/+20
     - 3,219; b1 0/0, b3 +3/+28
     - 18; b1 -4/0, b3 -29/never
     - 21; b1 +22/+15, b3 -5/never
   * - 1: errors withheld while the flag is low (blocks of 256), step kept
     - 2,978; b1 +17/+24, b3 +5/0
     - 6,368; b1 +11/+28, b3 +3/+37
     - 23; b1 +48/never, b3 -38/0
     - 6; b1 +31/+37, b3 -26/0
   * - 2: step from the integrator while the flag is low
     - PASS; b1 -1/0, b3 0/0
     - PASS
     - 15; b1 -1/0, b3 -6/-200
     - 18; b1 -1/0, b3 -4/never
   * - 3: blocks of 64, pilot loop coasts, integrator bounds, re-centring
     - PASS; b1 -1/0, b3 0/0
     - PASS
     - 7; b1 -1/0, b3 -6/-45
     - 1; b1 -1/0, b3 -4/-129
   * - 4: detector waits for the alignment after a lost lock
     - PASS; b1 -1/0, b3 0/0
     - PASS
     - 1; b1 -1/-2, b3 -6/-8
     - 4; b1 -1/-2, b3 -4/-6
   * - 5: the wait only for a branch that faded since its last alignment, flag set by reset
     - not run
     - not run
     - 1; b1 -1/-2, b3 -6/-8
     - 4; b1 -1/-2, b3 -4/-6

Step 1 held every integrator through the fade, but the step kept the proportional term of the last
error taken before the flag fell, +64 ppm in branch 1 of ``fade``. Branch 1 gained 17 symbols in
the field, its labels came back 17 symbols off, and field 4's window found it at lag 280, so that
receiver 0 failed where fade-1 had receiver 1 fail. With the step taken from the integrator (step 2)
no faded branch gained a symbol in one field, the timing loops were back within 14 and 7 segments, and
both short fades pass.

The long fades still failed in branch 3. Its integrator jitters by about 5 ppm on the tracking gains,
and it stood at -7.1 ppm from the stream's rate (-4.8 at 28 units) when the antenna went. Over three
fields that is 6 symbols, so the labels came back off. The lock had fallen on field sync 5, the gear
was on the acquisition gains, and the loop walked on data until the correlator's next window, by 200
symbols at 40 units. At 28 units it walked to -1,140 symbols and was never found again. The bounds of
step 3 kept it within reach (found at lags 169 and 217 on field sync 7), but between windows the loop
still walked, up to the bound, so branch 3 at 40 units needed a second realignment and missed field
9's combination. Step 4 addresses the walk itself. While the lock is down after a fade the loop does
not run at all until the correlator has realigned the labels, just as before the first alignment
after reset, and the coasting step keeps the drift to about two symbols a field at the worst
integrator seen.

With step 4 the labels of a branch that came back slipped move only by the coasting drift until the
window of field sync 7, which finds every faded branch at lag 254 to 256 and realigns it. The loop then
pulls in within 2 to 8 segments with its integrator below 134 ppm from the stream's rate, locks on
field sync 8, and both receivers combine both branches in field 9 as predicted. The only bench errors
left are that window's own figures, which the bench takes against the unslipped stream (lag 256), and
at 28 units the gain (79% of the expected peak, against a bound of 85%) and phase of branch 3's peak,
taken while its loop still coasted. Every checked output field passes.

Step 4's wait also held a branch whose lock the locked bench drops while the signal is present
(below). Step 5 limits it to a branch whose flag fell since its last alignment, and sets the flag by
reset so that the pilot loop takes its first errors as in release 1.3. The long fades give step 4's
figures exactly. The short fades and the six standard runs were not run again on step 5, because
neither change acts in them after the first 64 inputs.

.. list-table:: ``field_fast.long_fade``, branch 3, segments from the return (``scripts/fade_probe.py``)
   :header-rows: 1

   * - segment
     - timing error (symbol)
     - gained
     - integrator (ppm)
     - gear, wait
     - lock
   * - 0
     - -0.461
     - 0.0
     - -7.1
     - 0, 1
     - 0
   * - 469
     - +0.297
     - 0.0
     - -7.1
     - 0, 1
     - 0
   * - 471 (after field sync 7's window)
     - +0.163
     - +0.1
     - +101.6
     - 0, 0
     - 0
   * - 475
     - -0.047
     - -0.1
     - +10.2
     - 0, 0
     - 0
   * - 485
     - +0.054
     - 0.0
     - +38.7
     - 1, 0
     - 0

The pilot loops, which reached 12 to 46 kHz in fade-1 and in steps 1 and 2, kept their integrators
within about 200 Hz of their mean before the fade from step 3 on, and were back in their bands within
1 to 7 segments. Their phase at the return is arbitrary, and the first errors after it still kick the
timing loop, so branch 1 of ``fade`` takes 11 segments to pull in (9 in fade-1).

The re-centring did not act in any run of steps 3 and 4, because no branch whose lock held came back
slipped. It is there for a slip of a symbol or more after a short fade (the 0.45 symbol at which
branch 3 of ``fade`` came back in step 2 is close to that) and for a delay change of one antenna.

Results
-------

The ten runs on the prototype of step 4 (the long fades also on step 5), against release 1.3's
figures (fade-1, and release-4 for the six standard runs). Pull-in is counted in segments. For a
faded branch it runs from the antenna's return (or, after a long fade, from the window of field sync
7), for the standard runs from the first error, over the four branches.

.. list-table:: Field runs, release 1.3 and the prototype
   :header-rows: 1

   * - run
     - release 1.3: verdict, worst block rx0, rx1 (field)
     - prototype: verdict, worst block rx0, rx1 (field)
     - prototype: pull-in
   * - ``field_fast.fade``
     - FAIL (3,278 errors), 0.272 (4), 17.6 (4)
     - PASS, 0.272 (4), 0.282 (4)
     - branch 1 in 11, branch 3 in 6 (release: 9 and 161)
   * - ``field_fast.fade_low``
     - FAIL (3,219), 0.212 (4), 14.6 (4)
     - PASS, 0.211 (4), 0.229 (4)
     - 13 and 8 (release: 13 and 34, lost again)
   * - ``field_fast.long_fade``
     - FAIL (18), 0.279 (6), 0.280 (8), branch 3 never back
     - FAIL (1, PEAK_LAG 254 on field sync 7), 0.279 (6), 0.280 (8)
     - 3 and 5 after the window (release: 36 and never)
   * - ``field_fast.long_fade_low``
     - FAIL (21), 0.224 (8), 0.222 (7), branch 3 never back
     - FAIL (4, field sync 7's window), 0.224 (8), 0.222 (7)
     - 2 and 8 after the window (release: 401 and never)
   * - ``field_fast``
     - PASS, 0.217 (3), 0.233 (3)
     - PASS, 0.217 (3), 0.233 (3)
     - 3 to 4
   * - ``field_slow``
     - PASS, 0.218 (3), 0.263 (3)
     - PASS, 0.218 (3), 0.263 (3)
     - 4
   * - ``field_dead``
     - PASS, 0.220 (3), 0.224 (3)
     - PASS, 0.220 (3), 0.224 (3)
     - 2
   * - ``field_fast.high``
     - PASS, 0.348 (3), 0.346 (3)
     - PASS, 0.348 (3), 0.346 (3)
     - 2
   * - ``field_fast.low``
     - PASS, 0.192 (3), 0.209 (3)
     - PASS, 0.192 (3), 0.209 (3)
     - 4 to 5
   * - ``field_fast.level40``
     - PASS, 0.268 (3), 0.274 (3)
     - PASS, 0.268 (3), 0.274 (3)
     - 2 to 3

The six standard runs give release 1.3's summaries apart from a few figures in the last digit
(``field_fast`` branch 1's worst segment 0.121 against 0.120, ``field_slow`` receiver 1's slicer rms
in field 4). The flag is low for the first 64 inputs after reset, so the pilot loop skips its first
16 errors, and every later sample moves by a unit or so.

``scripts/field_summary.py`` still fails the four fade runs on its own pull-in bound. Branch 1 of the
short fades takes 11 and 14 segments against 8 (fade-1: 9 and 13), and after the long fades the
summary counts from the return while the loop waits for the window 470 segments later, so it reports
the coasting drift as a slow pull-in and segments up to 0.5 symbol off. The summary was not changed.

Locked bench
------------

We ran the sign-off command's bench check (``--only lock,design,bench``) on copies of the top's ECO 1
configuration and design file that name the prototype's RTL (``build/signoff-proto*``). It fails on
every step. On step 5, 8 of the 12 runs pass. The bench compares every output sample with release
1.3's model, and wherever a branch's input starts as noise (``workload``, ``dead_antenna``,
``delay_edge``, ``window_edge``) the prototype's pilot loop skips errors that the model takes, so
samples differ by a unit from then on. These four need the pilot model to take the flag and the cases
to be regenerated. On step 4 (flag reset low) only 2 runs passed, and with the flag set by reset 7.

``lock_loss`` failed on step 4 and passes on step 5. The bench drops the lock while the signal is
present, and step 4's loop then waited for the next alignment on an integrator that had not yet
settled, so the windows of field sync 4 found branches 0 and 3 at lag 257 with 72% and 76% of the
peak::

  BENCH ERROR 1323629.0 ns lock_loss: field 4 branch 0: PEAK_LAG 257, expected 256
  BENCH ERROR 1323629.0 ns lock_loss: field 4 branch 0: PEAK_GAIN 5162, expected about 7173
  BENCH ERROR 1326709.0 ns lock_loss: field 4 branch 3: PEAK_LAG 257, expected 256
  BENCH ERROR 1326709.0 ns lock_loss: field 4 branch 3: PEAK_GAIN 5447, expected about 7174

Size
----

Trial syntheses of the changed units alone (slow corner, 7.742 ns clock, no port constraints) give the
cells that each change adds. Each branch partition has one timing and one pilot loop, and the top two
time bases.

.. list-table:: Cells as synthesized, release 1.3 and the prototype
   :header-rows: 1

   * - unit
     - release 1.3
     - prototype
     - added by
   * - ``timing_loop``
     - 8,638 (1,197 flops)
     - 8,822 (1,217 flops)
     - the presence flag and the coasting step, 184 cells with 20 flops
   * - ``timing_loop``
     - 8,822
     - 9,078
     - the integrator bounds, 256 cells (two 25-bit comparisons and their adders)
   * - ``pilot_loop``
     - 4,992
     - 5,002
     - the error gate, a gate or two (the rest is synthesis noise)
   * - ``time_base``
     - 1,616
     - 1,650
     - the re-centring, 34 cells (a 9-bit comparison)

The wait adds a flop and a few gates (9,145 cells and 1,218 flops for the timing loop of step 5,
9,101 for step 4). In the trial syntheses of steps 3 and 5 the bounded integrator update is the timing
loop's latest path, with 0.04 and 0.02 ns to spare (0.06 for release 1.3, whose latest path is the
interpolator's multiplier), so the bounds need a look in the branch's own synthesis. The branch grows
by about 510 cells, 1.7% of its 30,800, and the top by about 70.

Run times
---------

Each bench build took 5 to 6 minutes on four or five jobs. On step 4's bench the short fades took 340
and 339 s of CPU, the long fades 613 and 620 s, and the six standard runs 266 to 280 s, up to five at
once. The runs were made with::

  make field-bench FIELD_RTL=build/proto6/src/rtl FIELD_DIR=build/field-proto6 \
    FIELD_CASES=build/field-eco1/cases FIELD_PROBES=tests/field/fade_probe.sv FIELD_JOBS=5
  make field-run-field_fast.fade FIELD_RTL=build/proto6/src/rtl FIELD_DIR=build/field-proto6 \
    FIELD_CASES=build/field-eco1/cases FIELD_PROBES=tests/field/fade_probe.sv   # and the other nine
  python3 scripts/field_summary.py --dir build/field-proto6 --cases build/field-eco1/cases \
    field_fast field_slow field_dead field_fast.high field_fast.low field_fast.level40
  python3 scripts/fade_probe.py build/field-proto6/field_fast.long_fade.log --run field_fast.long_fade \
    --cases build/field-eco1/cases-long_fade

The cases are fade-1's. The logs, summaries (``summary.txt``, ``fade-summary.txt``) and probe tables
(``field_fast.*.fade.txt``) of step 4 are in ``build/field-proto6`` (RTL in ``build/proto6/src``), those
of step 5 in ``build/field-proto8`` (``build/proto8/src``), and those of steps 1, 2 and 3 in
``build/field-proto``, ``build/field-proto2`` and ``build/field-proto5``. Step 5's long fades took 636
and 619 s. The locked bench took 2.5 to 3 minutes a step on three to five jobs, with its logs in
``build/signoff/vfe_top_proto*/bench``. The fade probe script now
takes the last pilot line before the fade when the pilot loop logs none while the antenna is out.

The copy's timing model passes its self-test (``python3 timing.py --selftest``) with release 1.3's
figures, since neither the flag, the bounds nor the wait acts on its synthetic stream.

Not checked
-----------

The re-centring never acted, so it is shown by no run. A case in which one antenna's delay changes
by a few symbols while both branches are combined would show it. The unit benches of the timing and
pilot loops were not run: both compare the RTL with a model, the pilot model has no presence flag,
and their harnesses do not drive the new ports. Nothing was run on netlists, and the sizes come from
trial syntheses of single units, not from the branch's flow.

The flag measures the absolute input level, which works because nothing ahead of the branch controls
its gain. A down-converter whose gain rises in a fade, so that noise reaches the nominal level, would
keep the flag high, and a fade shallower than about 13 dB at the weakest level is not seen as a fade.
In both cases the branch behaves as in release 1.3, with the bounds and the re-centring as the
remaining guards. A branch whose integrator is off by more than a few ppm when its antenna goes still
comes back slipped after a long fade, and then depends on the wait for the next alignment.

As in fade-1, no run fades the reference branch or both antennas of one receiver, fades for two
fields, or runs at 48 units, and the output fields that carry a faded antenna's noise are not judged.
