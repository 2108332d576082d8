field-5: the sixteen field runs with revision 2.0's fade runs and the block check
==================================================================================

Revision 2.0's plan drops a faded branch from the combination and judges the fields around a fade by a
rule (receiver chapter, Antenna fades). We added six fade runs to ``make field-runs`` for the cases that
the plan's review named, computed every fade run's modes from the outages by that rule, and judged the
fields of mode 0 block by block with the exempt blocks that the chapter gives. We ran all sixteen runs
on release 1.3's RTL, where the fade runs are expected to fail, and on revision 2.0's RTL as it stood at
d583d9d (the top's fade rules with the branch's merged in), in a scratch tree with this branch merged.

What changed
------------

The generator gives an antenna a delay step (``delay_steps``, a field position and a number of
symbols) and writes the six new variants. ``fade`` and ``fade_low`` grow from six fields to seven, so
that B, which the rule weights again from field 6, is combined in the last field. Their streams change
with the extra field. ``long_fade`` keeps its streams byte for byte and changes only its mode lines
(``0000001113`` to ``0001101113``). Regenerated into scratch folders, the 50 files of ``tests/cases``
and the six standard field cases are byte for byte those of the commit before.

.. list-table:: Modes by the rule, receiver 0 and receiver 1
   :header-rows: 1

   * - run
     - modes
     - first window after the wait (lag bound)
   * - ``fade``, ``fade_low``, ``fade48``
     - ``0000113``
     - 4 (256 +- 4)
   * - ``long_fade``, ``long_fade_low``
     - ``0001101113``
     - 7 (256 +- 3)
   * - ``ref_fade``
     - ``000020223``
     - 6 (256 +- 7)
   * - ``both_fade``
     - ``00000013``, ``00033333``
     - 5 (256 +- 4)
   * - ``two_fade``
     - ``00010113``
     - 5 (256 +- 7)
   * - ``window_fade``
     - ``00001133``
     - 4 (256 +- 2)
   * - ``delay_step``
     - ``0000033``
     - none

Every run now writes its receivers' on-time output (``RUN.rx0.txt``, ``RUN.rx1.txt``, about 2 MB a
receiver and field), and the summary judges every field after the first combined one. On fields of modes
1 to 3 the check's worst block must equal the monitor's, which it does to the last digit in all
sixteen runs on both RTLs. That comparison found a fault of the check itself: the last judged block of
a field summed the samples after it too (``field_fast.high``, receiver 0, field 4: 0.207 against the
monitor's 0.225), which was fixed before the figures below.

Results
-------

.. list-table:: Verdicts and worst judged blocks (receiver 0, receiver 1), from ``summary.txt``
   :header-rows: 1

   * - run
     - release 1.3
     - revision 2.0 (d583d9d)
     - what fails on revision 2.0
   * - ``field_fast``
     - PASS, 0.217, 0.233
     - PASS, 0.217, 0.233
     -
   * - ``field_slow``
     - PASS, 0.218, 0.263
     - PASS, 0.218, 0.263
     -
   * - ``field_dead``
     - PASS, 0.220, 0.224
     - PASS, 0.220, 0.224
     -
   * - ``field_fast.high``
     - PASS, 0.348, 0.346
     - PASS, 0.348, 0.346
     -
   * - ``field_fast.low``
     - PASS, 0.192, 0.209
     - PASS, 0.192, 0.209
     -
   * - ``field_fast.level40``
     - PASS, 0.268, 0.274
     - PASS, 0.267, 0.274
     -
   * - ``field_fast.fade``
     - FAIL, 3.35, 1.99
     - FAIL, 0.306, 0.275
     - ``PEAK_PHASE`` of window 4, branch 3 (20 degrees)
   * - ``field_fast.fade_low``
     - FAIL, 5.39, 2.07
     - FAIL, 0.248, 0.226
     - ``PEAK_PHASE`` of window 4, branches 1 and 3
   * - ``field_fast.fade48``
     - FAIL, 7.90, 18.7
     - FAIL, 0.397, 0.319
     - ``PEAK_PHASE`` of window 4, branch 3
   * - ``field_fast.long_fade``
     - FAIL, 1.73, 1.50
     - PASS, 0.301, 0.384
     - (lag 254 of window 7, inside 256 +- 3)
   * - ``field_fast.long_fade_low``
     - FAIL, 1.60, 1.42
     - FAIL, 0.245, 0.311
     - ``PEAK_PHASE`` of window 7, branch 3
   * - ``field_fast.two_fade``
     - FAIL, 33.6, 6.52
     - FAIL, 0.296, 0.302
     - ``PEAK_PHASE`` of window 5, branches 1 and 3 (16 degrees)
   * - ``field_fast.window_fade``
     - FAIL, 1.47, 3.85
     - FAIL, 0.283, 0.277
     - ``PEAK_PHASE`` of window 4, branches 1 (156 degrees) and 3 (37 degrees)
   * - ``field_fast.ref_fade``
     - FAIL, 21.5, 513
     - FAIL, 0.274, 0.481
     - ``PEAK_PHASE`` of window 6, one block of receiver 1's field 6, receiver 1's output count
   * - ``field_fast.both_fade``
     - FAIL, 0.298, 0.289
     - FAIL, 0.599, 0.289
     - ``PEAK_PHASE`` of window 5, the field marker of field 6, three blocks of field 5
   * - ``field_fast.delay_step``
     - FAIL, 5.56, 8.28
     - FAIL, 0.397, 0.257
     - B's window 4 and the weights and scale of field 5

On release 1.3 every fade run fails, as expected: the faded branch keeps its weight, so the fields that
the rule gives to A alone carry B's noise. In ``fade`` receiver 0's field 3 is judged at A's scale of 80
and comes out at 39.8, the mark of a faded branch left in, and the bench reports the weights::

  BENCH ERROR 97333338.1 ns field_fast: field 4 rx0: RX_STATUS 001d, expected 0005 in bits 3:0
  failed: rx0 field 3 symbols 0+ (A): scale 39.82, expected 80.00

On revision 2.0 the six standard runs give release 1.3's worst blocks, but one figure in the last digit.
Every faded branch is dropped on its flag, the receivers run on the other antenna, and every field of
modes 1 to 3 and every judged block of the edge fields passes in ``fade``, ``fade_low``, ``fade48``,
``long_fade``, ``long_fade_low``, ``two_fade`` and ``window_fade``. ``long_fade`` passes. The other
runs fail on the causes below, which are listed misses until the plan or the RTL settles them.

The phase of the first window after a wait
------------------------------------------

Eight runs fail only, or also, on the bench's phase check of the window that ends a faded branch's
wait. The timing loop chapter gives that window a lag of 256 plus the coasting drift, "gain up to about
a third low and phase a few degrees off". The lags (254 to 258) and gains (0.74 to 0.85 of the ideal peak)
lie inside the chapter's bounds, and the summary takes them. The phases lie 16 to 27 degrees off after a
coast through a window, and 37 and 156 degrees in ``window_fade``, whose window opens as the antenna
comes back, as review row F1 expects. The bench's bound is 14 degrees::

  BENCH ERROR 97332358.1 ns field_fast: field 4 branch 3: PEAK_PHASE 0feb, expected about 0200
  BENCH ERROR 97330258.1 ns field_fast: field 4 branch 1: PEAK_PHASE 92db, expected about 01e9

The peak is not settled, the weight unit ignores it, and B is weighted again from the settled window's
peak, which the bench finds within its bounds. So the RTL behaves as planned, and the chapter's "a few
degrees" is what fails. The summary does not take a phase error. If the chapter states the phase of that
window as arbitrary, ``coasting_error`` in the summary takes ``PEAK_PHASE`` there as well, and these
runs pass as they stand.

Other misses
------------

``both_fade``. A restarts receiver 0 on its return as planned. Its labels are realigned by window 5,
one symbol (lag 257), and the timing loop then pulls in from the alignment on the acquisition gains.
The chapter's exempt range ends at that window, so three blocks of field 5 after it are judged and fail
(0.599 and timing offsets at the table's edge). The realignment also moves the output's markers by the
symbol, and the monitor, counting from field 5's marker, misses field 6's (``rx0: no field marker where
field 6 begins``), although field 6 is of mode 1 by the rule. The exempt range after a restart would need
to run through the loop's pull-in after the realigning window, and the rule should give the field after
that window mode 0 too.

``ref_fade``. B takes over the reference and A comes back from field 8 as planned, but receiver 1's
field 6 fails one block (0.481 at symbols 512+), and its output count is 2.4 samples over the bench's
bound. The first two blocks of field 6 turn by 12.6 degrees and the third steps to -4.4 degrees. Field 5 is
of mode 0, and in such a field the monitor feeds the equalizer port no phase error, so the phase tracker
holds through a whole field and pulls in at the start of the next judged one. ``two_fade`` shows the
same turn (-15.3 degrees on receiver 1's first block of field 5), inside the bound there. This follows
from the locked bench and the mode rule together. The count was not traced further.

``delay_step``. After the step, B's labels are 4 symbols off, the detector runs on data because
nothing faded, and B's loop walks by another 8 symbols in receiver 0 (window 4 finds it at lag 268
against 260, with 70% of the peak and its phase 47 degrees off) and 1 in receiver 1. The time base
re-centres B as planned, but the peak is settled, so B's weights of field 5 come from it and receiver 0's
scale is 8% low (69.9 against 76) for the whole field::

  BENCH ERROR 121643078.1 ns field_fast: field 5 rx0: weights 9633 6751, expected about 8192 8192
  failed: rx0 field 5 symbols 0+ (both): scale 69.87, expected 76.00

F1's protection covers a fade but not a moved field sync. A branch that the time base stops requesting
because its field sync moved would need the same treatment as a fade (a wait for the realigning window,
and weights only from a settled peak after it).

The edge check fails on a bad input
-----------------------------------

With one exempt block too few (``--fewer-exempt 1``), ``ref_fade`` on revision 2.0 fails on the block
where A goes, which holds up to 43 symbols of A's noise at the two-branch weight::

  failed: rx0 field 3 symbols 130048+ (B): 0.736 of a level rms from the transmitted waveform
  failed: rx1 field 3 symbols 130048+ (B): 0.694 of a level rms from the transmitted waveform

With the chapter's exempt blocks the same fields pass (0.256 and 0.258). A log one sample short in
``field_fast``'s field 3 fails on its placement and every block after it, and release 1.3's fade runs
fail on the faded branch left in (above).

Run times
---------

On a machine with 12 to 13 other processes running, the sixteen runs took 6,781 s of CPU on release
1.3 and 6,503 s on revision 2.0 (254 to 625 s a run). ``make field-runs FIELD_JOBS=3`` took 43 minutes
for the runs and the summary with the cases and the bench already made. The cases took 4,010 s of
process time (54 to 430 s a case), about 22 minutes at three at a time, and the bench build 10 minutes
on one job (7 on four). From an empty build folder the target takes about 75 minutes on three cores,
against 28 minutes for the ten runs of field-4 on five.

The runs were made with::

  make field-runs FIELD_JOBS=3 FIELD_PROBES=tests/field/fade_probe.sv
  make field-run-field_fast.fade FIELD_PROBES=tests/field/fade_probe.sv     # and the other fifteen
  python3 scripts/field_summary.py --dir build/field --cases build/field/cases field_fast ...
  python3 scripts/field_summary.py --dir build/field --cases build/field/cases --fewer-exempt 1 \
    field_fast.ref_fade

Not checked
-----------

The lag bounds of the first window after a wait come from the chapter's 10 ppm coasting figure. The
check of an edge field judges the waveform, timing and scale by the planned weighting, not the weight
registers, which the bench reads only in fields of modes 1 to 3. The scale step where a branch is
dropped (+5.0% and -5.5%) lies inside the 8% bound, so a branch kept at its two-branch weight with its
signal present would be seen only through the 4% steadiness within a span. The fade probe's
pilot-loop figures were not evaluated. The ``ref_fade`` output count and the first-field turn after a
field of mode 0 were not traced into the RTL.
