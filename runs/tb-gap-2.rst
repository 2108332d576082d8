tb-gap-2: the alignment's age difference rounded to the timing of the writes
=============================================================================

The time base judged the alignment on ``g_home = home - (age_ref - age_other)`` with the ages read at
the snapshot. An age moves with its branch's write, so when the snapshot fell between the reference's
write of a symbol and the other branch's, the difference read one symbol off. A branch exactly 252
symbols after the reference was then sometimes sent back to acquisition instead of aligned. The bound
itself cannot take a margin, because the locked bench's ``delay_edge`` needs 252 symbols always
combined and 253 never (run tb-gap-1, What remains).

Cause and fix
-------------

On the receiver model's stand-ins at exactly 4 cycles a sample, with B 252 symbols after A and B's
writes 1 to 3 cycles after A's, the decision at cycle 86,560 read ``age_A - age_B = 253`` and strobed
``tb_acquire`` of B at 6 of the 36 start phase and lag pairs (start 49 at a lag of 1, 48 and 49 at 2,
47 to 49 at 3). With B 252 symbols before A the same lags move the reading inward (507), so those 36
runs passed.

Each time base now counts, per branch, the cycles since the branch's last write (4 bits, saturating at
15, cleared by the same change of the write pointer that counts ``written_X``) and takes the counts
with the snapshot, as 0 when the write falls in the snapshot's own cycle. Stage 1 takes
``skew = since_other - since_ref`` and lowers the difference by one for a skew of 6 or more and raises
it by one for -6 or less, which rounds the difference to the writes' own timing at a symbol period of
12 to 12.9 cycles. Only ``g_home`` uses the rounded difference. The correction is applied to home, in
parallel with the age subtraction, so that the stage-1 path gains no adder in series. The alignment's
address ``aligned_wr - g`` and the moved rule's ``g`` against ``gap_other`` are unchanged, because the
other branch's write pointer cancels against its age in both.

Tests
-----

The receiver self-test and the timebase unit bench gain the 72 runs (B 252 symbols after and before
A at exactly 4 cycles a sample, its writes 1 to 3 cycles after A's, start phases 40 to 51). On the
time base of a4b4985 with the new vectors::

  timebase: cycle 2281560: b_rd_load 0, model 1
  timebase: cycle 2281560: b_acquire 1, model 0
  timebase: cycle 2281560: b_combine 0, model 1
  UNIT time_base FAIL 653556 errors, 77 runs

Cycle 2,281,560 is cycle 86,560 of the run at start 49 with a lag of 1. Two breaks join
``make unit-negative``: the rounding's downward step removed (caught from the same cycle) and A's
write in the snapshot's own cycle left out of its count (caught from cycle 2,011,560, 980,334
errors). The self-test with ``--inject skew`` reports::

  write lag d=252              FAIL (36 runs, B combined in cycles 122944 to 122956, missed at start and lag [(49, 1), (48, 2), (49, 2), (47, 3), (48, 3), (49, 3)])
  write lag d=-252             pass (36 runs, B combined in cycles 162880 to 162892, missed at start and lag [])

.. list-table:: Before and after
   :header-rows: 1

   * - check
     - before
     - after
   * - timebase unit bench
     - FAIL from cycle 2,281,560
     - PASS, 77 runs, 12,140,000 cycles, 20,220 loads, 1 acquisition, 1 re-centring
   * - receiver self-test, write-lag runs
     - B 252 after A sent back to acquisition in 6 of 36 runs (``--inject skew``)
     - 72 of 72, B combined from cycle 122,944 to 122,956 (after A) and 162,880 to 162,892 (before)
   * - receiver self-test
     - 29 of 30 (``--inject skew``), 28 of 28 before the new cases
     - 30 of 30
   * - ``make unit-negative``
     - 72 breaks
     - 74 of 74 caught, 5 minutes at two jobs
   * - locked cases from the case generator
     - as committed
     - regenerated identical, none changed
   * - locked bench, top
     - pass (run tb-gap-1)
     - pass, 16 of 16 in 54 s
   * - top mutants and coverage
     - 27 of 30 and 18 of 20, lines 97.46%, branches 97.42% (run tb-gap-1)
     - 27 of 30 and 18 of 20 (survivors 5, 7, 26 and 94, 105 as before, 5 now at line 66 of the time
       base), lines 97.49%, branches 97.45%, 641 s at four jobs

Runs on the RTL of 017485a with four threads at most. The sign-off runs are ``signoff run
signoff/vfe_top.toml --only lock,design,bench -j 4 --out build/so-top-bench`` and ``--only
mutants,coverage -j 4 --out build/so-top-mut``. ``make unit-tests UNIT_JOBS=2`` passes all nine benches in
2 minutes 41 seconds (the weight bench unchanged at 726 pending sets), with the timebase vectors taken
from a cache written by an earlier run of the same generator and model.

The field runs, the branch's sign-off runs, the four-state check and the layouts were not run. The
time base's slack was not measured, since the top's synthesis needs the branch's views, which this
build folder did not hold. The new logic is two 4-bit counters, their snapshot and a 5-bit skew
compare that sets home one up or down beside the 13-bit age subtraction. The timebase bench's vectors are about 400 MB and take about four minutes to
generate at four jobs. No field case with B 252.00 to 252.07 symbols from A on the branch RTL was
built here.
