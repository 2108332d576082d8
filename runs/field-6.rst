field-6: the twenty field runs on revision 2.0 after the fade review
=====================================================================

The fade review changed the branch's wait and settling rules and the top's restart, and gave the field
runs a landing rule that counts each antenna's delay (timing loop chapter, Fades, and receiver chapter,
Antenna fades). We brought the case generator to those rules, added four runs for the review's cases and
ran all twenty with ``make field-runs FIELD_JOBS=6`` on the merge of the reviewed RTL, model and plan
(e3c6a62) with the generator at ab8798c.

What changed in the generator
-----------------------------

The modes, the exempt spans and the lag bounds are now computed from the outage positions and the
antennas' delays. The constants behind them are the chapters' figures.

.. list-table::
   :header-rows: 1

   * - rule
     - field-5
     - now
   * - quiet blocks that start the wait
     - 1,024 (21,845 symbols)
     - 384 (8,192 symbols)
   * - coasting drift for the lag bound
     - 10 ppm, 2.6 symbols a field
     - 25 ppm, 6.5 symbols a field, so 256 +- 10, +- 17 and +- 7 for the chapter's rows
   * - restart after no branch was weighted
     - t - 1 to t + 3,000
     - t - 1 to t + 43 + 3,500, and to ``TAPS`` + 260 after the first found window if the fade
       covered one
   * - a returning branch with the other weighted
     - the boundary after its settled peak
     - field k or k + 1 by the landing rule, with the home branch's delay (field k is 0 where the
       landing can fall on either side)
   * - the only weighted antenna goes
     - no branch weighted
     - a held and present branch takes the output on the same symbol, t - 1 to t + 44 exempt
   * - a weighted branch's delay steps
     - back from the next boundary
     - dropped at the decision after the next window, back by the landing rule from the window after
       it. A step of the home branch keeps it weighted

The home branch is the one that locks first, which is the earlier antenna. The bench's ``RX_FILL``
figures agree, since in ``field_fast``'s receiver 1, where B is 27 symbols earlier, A is read at a gap
of 229 and the fill check passes. The older runs keep their modes except ``delay_step``'s receiver 0,
which goes from ``0000033`` to ``0000013``.

The summary takes the first found window after a wait as the chapter now states it, so the lag may be
within the bound, the gain down to two thirds of the ideal peak and the phase anything. It takes no other
bench error.

.. list-table:: New runs, 40 units per level unit unless the row says otherwise
   :header-rows: 1

   * - run
     - out, or delays
     - fields
     - modes
   * - ``fade_burst``
     - receiver 0: B from 2.5 to 3.5, A from 5.3 to 6.1. Receiver 1: none
     - 10
     - ``0000100223``, ``0003333333``
   * - ``fade_lead``
     - B 100 symbols ahead of A in both receivers, B from 2.5 to 3.5
     - 7
     - ``0000113``
   * - ``both_fade_low``
     - ``both_fade`` at 28 units
     - 8
     - ``00000013``, ``00033333``
   * - ``both_long_fade``
     - receiver 0: A from 2.5 to 5.5, B from 2.5 to 5.6, so that both locks fall. Receiver 1: none
     - 10, then 11
     - ``00000000033``, ``00033333333``

Results
-------

.. list-table:: Verdicts and worst judged blocks (receiver 0, receiver 1), from ``build/field/summary.txt``
   :header-rows: 1

   * - run
     - verdict
     - rx0
     - rx1
   * - ``field_fast``
     - PASS
     - 0.217
     - 0.233
   * - ``field_slow``
     - PASS
     - 0.218
     - 0.263
   * - ``field_dead``
     - PASS
     - 0.220
     - 0.224
   * - ``field_fast.high``
     - PASS
     - 0.348
     - 0.346
   * - ``field_fast.low``
     - PASS
     - 0.192
     - 0.209
   * - ``field_fast.level40``
     - PASS
     - 0.267
     - 0.274
   * - ``field_fast.fade``
     - PASS
     - 0.306
     - 0.275
   * - ``field_fast.fade_low``
     - PASS
     - 0.248
     - 0.226
   * - ``field_fast.fade48``
     - PASS
     - 0.397
     - 0.319
   * - ``field_fast.long_fade``
     - PASS
     - 0.301
     - 0.384
   * - ``field_fast.long_fade_low``
     - PASS
     - 0.245
     - 0.311
   * - ``field_fast.two_fade``
     - PASS
     - 0.296
     - 0.302
   * - ``field_fast.window_fade``
     - PASS
     - 0.283
     - 0.277
   * - ``field_fast.fade_burst``
     - PASS
     - 0.301
     - 0.273
   * - ``field_fast.fade_lead``
     - PASS
     - 0.301
     - 0.283
   * - ``field_fast.both_long_fade``
     - PASS
     - 0.247
     - 0.315
   * - ``field_fast.ref_fade``
     - FAIL
     - 0.274
     - 0.481
   * - ``field_fast.both_fade``
     - FAIL
     - 0.599
     - 0.289
   * - ``field_fast.both_fade_low``
     - FAIL
     - 0.229
     - 0.234
   * - ``field_fast.delay_step``
     - FAIL
     - 0.397
     - 0.257

Sixteen runs pass. The six standard runs and the ten fade runs of field-5 give the same worst blocks as
on d583d9d. Their streams did not change, and none of them reaches a rule that the review added. Six
fade runs that failed in field-5 on the phase of the first window after a wait now pass, because the
chapter gives that window an arbitrary phase. The phases seen there range over the whole circle (0x92db,
about -154 degrees, on ``window_fade``'s branch 1).

``fade_burst`` shows the held restart. Receiver 0's field 5 holds 305 blocks of A alone and 711 of B
alone, with one block exempt where A goes. B carries fields 6 to 8 at its single-branch weight, and A
comes back by the landing rule from field 9, after its window 7 (lag 258, inside 256 +- 12). In
``fade_lead`` B is the earlier antenna and so the home branch. It lands 66 to 92 symbols after the
boundary, as with equal delays, and is weighted from field 6. The run therefore does not reach the case
of review row 6 (a returning branch more than 92 symbols ahead of the home branch). That would need a
branch that locks after a later antenna, which a case with one outage per antenna cannot give.

``both_long_fade`` first ran with 10 fields (PASS, 0.195 and 0.273), where receiver 0 was judged only
on the 9 blocks of field 9 that the run holds. That was a fault of the case, and it now runs 11 fields, so
that field 9, the first combined field after both locks fell, is judged whole (0.240). Receiver 0's
windows 7 find A at lag 256 with 0.79 of the peak and B at lag 255, and both branches are weighted from field 9 as
the rule gives. The 11 fields take other draws, so its figures in the table come from the rerun
(``make field-run-field_fast.both_long_fade``, 750 s, summarized alone).

The misses
----------

``ref_fade`` (plan and locked bench). Receiver 1's field 6 fails one block, and the output count is
over the bench's bound::

  BENCH ERROR 170212433.9 ns rx1: field 6 symbols 512+: 0.481 of a level rms from the transmitted waveform
  BENCH ERROR 194739417.1 ns field_fast: rx1: 2087980 output samples for 3131340 reference inputs, expected 2087977.58

Field 5 is of mode 0 because A returns in it. In a field of mode 0 the monitor feeds the equalizer
port no phase error, so the phase tracker holds its frequency for a whole field and the output turns.
Field 6 opens at 12.6 degrees (11.9 in its second block). The monitor starts its phase detector at
symbol 515 of a judged field, so the tracker steps back to -4.4 degrees inside block 512, and that block
fits at 0.481. The blocks before and after fit at 0.20. The RTL does what the plan says. What fails is
that the mode rule leaves the tracker open for a whole field, and the locked monitor then judges the
block in which it pulls in. The count is 2.4 samples over the bound of 1 + ratio (1.67). Each handover
of the reference clears the fill target (Symbol decision), and the run hands it over twice. We read that
as the cause but did not trace it. The same two misses were seen in field-5.

``both_fade`` and ``both_fade_low`` (plan). A restarts receiver 0 on its return at 4.5 and is the
reference. Its window 5 ends its wait at lag 257, which moves A's labels, and with them the output's
markers, by one symbol. The restart exemption ends ``TAPS`` + 260 symbols after field sync 5, but A
was still 0.30 symbol or more off (the table's edge) through block 1024 of field 5 and pulled in by
block 1280::

  failed: rx0 field 5 symbols 512+ (A): 0.599 of a level rms from the transmitted waveform
  failed: rx0 field 5 symbols 512+ (A): on-time samples 0.30 symbol or more off
  BENCH ERROR 145899658.4 ns rx0: no field marker where field 6 begins

At 28 units the three blocks pass (worst 0.229), but the marker fails the same way. The chapter's
restart exemption would have to run through the timing loop's pull-in after the realigning window (the
chapter allows 8 segments from a quarter symbol on the acquisition gains), and the field after that
window would have to be of mode 0, because the monitor counts its marker from the one before the move.
The alternative is a time base that re-centres the reference's read pointer when its own field sync
moves.

``delay_step`` (RTL). The chapter (Settling) says that the window which moves the labels after a delay
step "stays unsettled". In the RTL it reports ``peak_settled`` high, and the weight unit takes its peak.
``fs_correlator.sv`` loads ``peak_settled <= window_settled`` with the result, and ``window_settled``
was high because nothing faded. The count is cleared only by the alignment that follows, through
``align_moved``. In receiver 0, B's window 4 is found at lag 268 (expected 260) with 0.70 of the peak
and its phase at about -45 degrees against 3. B is re-centred and combined from boundary 5 on
weights from that peak, where the rule gives A alone until field 6::

  BENCH ERROR 97330298.1 ns field_fast: field 4 branch 1: PEAK_LAG 268, expected 260
  BENCH ERROR 121643078.1 ns field_fast: field 5 rx0: RX_STATUS 006d, expected 0005 in bits 3:0
  BENCH ERROR 121643078.1 ns field_fast: field 5 rx0: weights 25a1 1a5f, expected 4000 0000
  failed: rx0 field 5 symbols 0+ (A): scale 69.87, expected 80.00

In receiver 1 the step is in B, the home branch, which stays weighted. Its window 4 (lag 251 against
252, gain 0.83) also reports settled, and field 5 is combined with weights 8965 and 7419 against
8192 +- 700. The first wrong value is the ``peak_settled`` of branch 1's window-4 result (the bench
reads it at 97,330,298 ns). Clearing the qualifier when the report's lag is not 256, except on the first
alignment after reset, would follow the chapter. Two more figures of this run belong to the plan. The
chapter bounds neither the lag nor the gain of that window, and B's timing loop in receiver 1 pulls
to within 0.1 symbol 18 segments after the window, more than the 16 segments that the settling count
allows.

The negative run
----------------

With one exempt block too few, ``window_fade`` fails on the block where B goes in both receivers, which
holds up to 43 symbols of B's noise at the two-branch weight::

  python3 scripts/field_summary.py --dir build/field --cases build/field/cases --fewer-exempt 1 field_fast.window_fade
  failed: rx0 field 3 symbols 130048+ (A): 0.838 of a level rms from the transmitted waveform
  failed: rx1 field 3 symbols 130048+ (A): 0.861 of a level rms from the transmitted waveform

With the chapter's exempt blocks the same run passes (0.283 and 0.277).

Run time
--------

The target took 36 minutes on six cores, with the bench built before it (about 5 minutes on six jobs).
The twenty runs took 8,631 s of CPU (271 to 630 s a run), and the 11-field ``both_long_fade`` takes
750 s. Fifteen cases were reused from
field-5, because their stamps were touched after the generator changed. Only ``delay_step``, whose modes
changed, and the four new cases were generated. The new rules change no stream, and the mode strings of
the fifteen were compared. Regenerated into a scratch folder at ab8798c, ``field_fast``, ``fade``,
``ref_fade`` and ``window_fade`` are byte for byte the cases that ran. The other eleven were not
regenerated.

Not checked
-----------

Review row 6's case (a branch landing in its own field) and row 2's case of a ready branch that has
never been weighted are reached only in part. ``fade_burst`` reaches row 2, since B is held through
its ready bit alone, but row 6 is not reached. The generator's landing rule with an undecided field
and the takeover with a branch that is held but not ready were exercised by no run. The plan's Example
in Antenna fades gives receiver 1's landing as 39 to 65 symbols after the boundary, but B is the home
branch there and lands 66 to 92 after it. Field 6 holds either way.
