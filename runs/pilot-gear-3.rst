pilot-gear-3: carrier steps on the pilot gear, and tracking offsets of 1 and 2
==============================================================================

Release 1.3 tracks on the programmed pilot shifts plus (1, 1). This run measures two things that the
design review left weakly covered. Carrier steps on the locked loop of the model (row E10) now have a
make target, ``make pilot-steps``, and it did not reproduce the chapter's figure for a 12 kHz step:
the worst of ten such steps on the tracking gains at 28 units pulls in after 2,302 symbols, not
3,456, and two of them slip a cycle. The chapter now gives the new figures. Tracking offsets of (1, 2) (row E6), tried on a copy of
the patched RTL, give the same field runs as (1, 1) within 0.003 of a level. In the model they lower
the jitter after lock by 0.3 degrees, but pull in a carrier step about half as fast and slip from
10 kHz on at 28 units. The shipped offsets do not change.

Carrier steps
-------------

``tests/field/pilot_steps.py`` imports ``PilotLoop`` from the patched model (``build/eco1/src/model``
by default, or any folder given with ``--model``) and feeds it the model's own 8-VSB test signal at
20 dB SNR, with the carrier stepped in frequency at a given symbol and its phase kept continuous. The
loop runs locked throughout, as the model's ``run_loop`` does. On the acquisition gear it runs
without a switch and the step comes 3,000 symbols in. On the tracking gear it takes the model's own
switch at 2,731 symbols and the step comes at 5,000. Before the step the script checks that every
sample of the last 1,000 symbols lies within 30 degrees and that the loop is on the intended gear.

The criterion is the one of the chapter's lock sweep. The loop has pulled in again at the last sample
whose NCO phase lies more than 30 degrees from the carrier, counted in symbols from the step, and
provided that the last 1,000 of the 12,000 symbols after the step stay within 30 degrees. A step that
never leaves the 30 degrees counts as 0. A cycle slip is a whole number of turns between the NCO's
unwrapped phase error before the step and at the end. Each row has five seeds for data, noise and
start phase, each with a step up and a step down.

.. list-table:: Steps at 28 units, tracking offsets (1, 1), 10 runs a row (``make pilot-steps``)
   :header-rows: 1

   * - step (kHz)
     - acquisition gains, worst / median (symbols)
     - slipped runs
     - tracking gains, worst / median (symbols)
     - slipped runs (most turns)
   * - 2
     - 0 / 0
     - 0
     - 0 / 0
     - 0
   * - 4
     - 0 / 0
     - 0
     - 589 / 0
     - 0
   * - 6
     - 361 / 261
     - 0
     - 741 / 440
     - 0
   * - 8
     - 414 / 357
     - 0
     - 883 / 564
     - 0
   * - 10
     - 460 / 426
     - 0
     - 1,713 / 710
     - 0
   * - 12
     - 506 / 460
     - 0
     - 2,302 / 1,387
     - 2 (1)
   * - 16
     - 990 / 545
     - 0
     - 4,005 / 1,639
     - 4 (3)
   * - 20
     - 1,914 / 1,042
     - 1
     - 5,471 / 3,399
     - 10 (6)

Every run pulls in within the 12,000 symbols. At 40 and 48 units the acquisition gains take at most
515 and 460 symbols for 20 kHz without a slip. The tracking gains ride out up to 12 kHz without a slip
there (worst 1,482 and 1,225 symbols), and slip in 2 of 10 runs at 16 kHz and 4 of 10 at 20 kHz at
both levels.

The chapter said that the tracking gains pull in up to 8 kHz within 2,000 symbols at 28 units and
12 kHz in 3,456. The first holds with room (883). The second does not, and the script given the
chapter's old 12 kHz figure (``--takes 12000:3456``) fails::

  stated: steps up to 8 kHz at 28 units on the tracking gains pull in within 900 symbols (+10%) without a slip; worst 883, 0 slips: reproduced
  stated: a 12 kHz step at 28 units on the tracking gains takes 3456 symbols (+-10%); worst 2302: FAIL
  failed: 12 kHz step: worst 2302 symbols against 3456
  pilot_steps: FAIL

(exit 1). The chapter (Pilot carrier loop, Level and gear shifting) now states 900 symbols for steps
of up to 8 kHz and up to 2,300 symbols, with a slip in 2 runs of 10, for 12 kHz. These are the script's
defaults, held within 10%, and ``make pilot-steps`` passes on them. A model folder without ``pilot.py``,
or levels and steps that leave out the stated figures, stop the script with exit 1 before any run.

Row E10 compared 4.3 kHz against 8.6 kHz as the steps that each gear rides out without a slip at 28
units. In the model both figures are higher: no slip up to 10 kHz on the tracking gains and up to
16 kHz on the acquisition gains.

Tracking offsets (1, 2)
-----------------------

``tests/field/track_offsets.py`` copies the patched tree ``build/eco1/src`` to
``build/offsets-p1i2/src`` and sets ``TRACK_OFFSET_I`` to 2 in both ``rtl/branch/pilot_loop.sv`` and
``model/pilot.py``. The RTL's saturating sum already holds the integral shift at 15, which is what
the reset shift of 13 reaches with an offset of 2. Nothing else in the copy changes, and eco/ and rtl/
stay as they are. On the linear loop of the chapter, the tracking shifts (7, 15) are the acquisition
shifts (6, 13) with half the bandwidth, so they keep the acquisition damping:

.. list-table:: Linear loop on the tracking gains, scaled from the chapter's table
   :header-rows: 1

   * - level (LSB per unit)
     - offsets
     - natural frequency
     - damping
     - noise bandwidth
     - jitter after lock in the model (degrees rms)
   * - 28
     - (1, 1)
     - 6.6 kHz
     - 0.33
     - 23 kHz
     - 1.7
   * - 28
     - (1, 2)
     - 4.7 kHz
     - 0.46
     - 15 kHz
     - 1.4
   * - 48
     - (1, 1)
     - 8.6 kHz
     - 0.43
     - 27 kHz
     - 2.6
   * - 48
     - (1, 2)
     - 6.1 kHz
     - 0.61
     - 20 kHz
     - 2.3

The jitter is that of the model's sweep (``pilot.py --sweep LEVEL --symbols 6000``, 84 runs a level,
the source of the chapter's figures) on each copy. Lock times are the same for both pairs (2,419
symbols at 28 units and 1,102 at 48), because every pull-in ends before the switch. A delay-free
second-order loop peaks by 5.4 dB at a damping of 0.33 and by 3.7 dB at 0.46.

The field bench was built from the copy, and the release's own bench (``build/field-eco1/obj/bench``,
copied from the release build) ran the same four cases beside it, both with output field 3 dumped.
``tests/field/dump_turn.py`` gives the worst blocks and the turn of the output against the bench's fit
(windows of 8 symbols, as in run pilot-gear-1) from the dumps. All eight runs end ``BENCH PASS``, and
the (1, 1) runs repeat release 1.3's summary line for line. A log without a dump, or a missing
log, makes ``dump_turn.py`` exit 1 (seen on the release build's own logs).

.. list-table:: Field runs, output field 3, bound 0.45 (``build/field-p1i1``, ``build/field-p1i2``)
   :header-rows: 1

   * - run
     - units
     - offsets
     - symbol errors rx0, rx1
     - worst block rx0, rx1
     - blocks over 0.45
     - turn rx0, rx1 (degrees rms)
   * - ``field_fast.low``
     - 28
     - (1, 1)
     - 81, 6
     - 0.192, 0.209
     - 0
     - 2.0, 2.1
   * - ``field_fast.low``
     - 28
     - (1, 2)
     - 77, 6
     - 0.194, 0.209
     - 0
     - 2.0, 2.1
   * - ``field_fast``
     - 32
     - (1, 1)
     - 105, 24
     - 0.217, 0.233
     - 0
     - 2.2, 2.2
   * - ``field_fast``
     - 32
     - (1, 2)
     - 99, 24
     - 0.216, 0.235
     - 0
     - 2.1, 2.2
   * - ``field_fast.level40``
     - 40
     - (1, 1)
     - 217, 153
     - 0.268, 0.274
     - 0
     - 2.4, 2.4
   * - ``field_fast.level40``
     - 40
     - (1, 2)
     - 213, 148
     - 0.266, 0.275
     - 0
     - 2.4, 2.4
   * - ``field_fast.high``
     - 48
     - (1, 1)
     - 708, 804
     - 0.348, 0.346
     - 0
     - 2.7, 2.8
   * - ``field_fast.high``
     - 48
     - (1, 2)
     - 699, 778
     - 0.345, 0.343
     - 0
     - 2.7, 2.7

The field runs do not separate the pairs. Worst blocks move by 0.003 at most and the turn by 0.1
degree. We take this to mean that the turn the field runs see is the data's quadrature part above
about 20 kHz, as the chapter explains, and that the proportional shift alone sets it there. Both pairs
track on a proportional shift of 7. The integral shift acts below the loop's natural frequency of 5
to 9 kHz, and that is where the model's white noise gives the 0.3 degrees that (1, 2) saves.

Carrier steps separate them clearly. With (1, 2) the loop's natural frequency falls by the square root
of two, so a step builds up a larger phase error before the integrator follows:

.. list-table:: Steps at 28 units on the tracking gains, 10 runs a row
   :header-rows: 1

   * - step (kHz)
     - (1, 1) worst / median (symbols)
     - slipped runs
     - (1, 2) worst / median (symbols)
     - slipped runs (most turns)
   * - 4
     - 589 / 0
     - 0
     - 822 / 0
     - 0
   * - 8
     - 883 / 564
     - 0
     - 1,973 / 1,028
     - 0
   * - 10
     - 1,713 / 710
     - 0
     - 2,609 / 1,175
     - 2 (1)
   * - 12
     - 2,302 / 1,387
     - 2
     - 2,890 / 1,413
     - 4 (1)
   * - 16
     - 4,005 / 1,639
     - 4
     - 6,406 / 4,695
     - 10 (5)
   * - 20
     - 5,471 / 3,399
     - 10
     - 8,874 / 6,963
     - 10 (10)

At 40 units (1, 2) first slips at 12 kHz (2 of 10) and at 48 units at 12 kHz (1 of 10), where (1, 1)
rides out 12 kHz at both levels. The acquisition gains are the same for both pairs, and so are their
rows.

Which offsets
-------------

The measured figures favour keeping (1, 1). The field runs cannot tell the pairs apart at any level,
and the model's 0.3 degrees of jitter that (1, 2) saves does not reach the output. A carrier step
while the branch tracks is pulled in about twice as fast with (1, 1), with no slip up to 10 kHz at 28
units against 8 kHz. The case for (1, 2) is the peaking of the damping of 0.33, 5.6 dB in the
chapter against about 3.7 dB at 0.46, and it acts only on the tuner's phase noise near the loop's
natural frequency, which neither the model nor the field bench has. A later ECO should decide with a
phase noise profile of the tuner in the model. If that profile shows the peaking, (1, 2) is the pair
to measure again, and these scripts run it unchanged. No other pair keeps the damping, because the
integral shift already saturates at 15.

What was run
------------

Everything ran with the scripts of commits 72c6fe2 to 6ff252b of this branch, on release 1.3's patched
tree, cases and field bench, copied from the release build into ``build/eco1/src`` and
``build/field-eco1``. Four cores at most::

  python3 tests/field/track_offsets.py --out build/offsets-p1i2/src --offsets 1,2
  make field-bench FIELD_DIR=build/field-p1i2 FIELD_RTL=build/offsets-p1i2/src/rtl FIELD_JOBS=4
  build/field-p1i2/obj/bench +test=field_fast +cases=build/field-eco1/cases-low +period_ns=7.742 \
    +dump_field=3 > build/field-p1i2/field_fast.low.log
  python3 scripts/field_summary.py --dir build/field-p1i2 --cases build/field-eco1/cases field_fast.low \
    field_fast field_fast.level40 field_fast.high
  python3 tests/field/dump_turn.py --run build/field-p1i2/field_fast.low.log field_fast.low \
    build/field-eco1/cases-low --run ...
  make pilot-steps
  python3 tests/field/pilot_steps.py --model build/offsets-p1i2/src/model --no-claims --jobs 4
  python3 build/offsets-p1i2/src/model/pilot.py --sweep 28 --symbols 6000

The same bench command with ``build/field-eco1/obj/bench`` wrote ``build/field-p1i1``. The bench built
in 5 minutes 28 seconds on four cores. Each field run took 271 to 314 s of CPU, four at a time, and
the eight took 10 minutes. ``dump_turn.py`` took about a minute for four runs, ``make pilot-steps``
35 s on four cores (480 runs, 131 s of CPU), and each sweep about 10 s. The logs and summaries lie in
``build/field-p1i1``, ``build/field-p1i2`` (``summary.txt``, ``turn.txt``), ``build/eco1/pilot_steps.txt``
and ``build/offsets-p1i2/pilot_steps.txt``.

Not checked
-----------

The model has no tuner phase noise, so the peaking that separates the pairs in theory was not
measured. Steps were run only in the model, locked throughout, because the field cases have no carrier
step and the generator has no parameter for one. A step large enough to drop the correlator's lock,
after which the gear holds the acquisition gains, was not run. The steps are phase continuous, at
20 dB SNR, with five seeds a sign, so the worst figures are those of ten draws. The (1, 2) copy was
neither synthesized nor run through the unit benches, the locked bench or the sign-off, and its gear
was not seen to switch in the field runs, which have no pilot probe. One realization of each field
case ran, and ``field_slow`` and ``field_dead`` were not run with (1, 2).
