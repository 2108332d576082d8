tb-gap-1: the time base's gap margins and the re-centred branch's weights
=========================================================================

Two faults of the receiver's RTL. The time base tested every gap read at the snapshot against the
same 4 to 508 that places a branch at home or by an alignment, and the weight unit kept the ready
bit of a branch that the time base had re-centred.

Cause and fix
-------------

Gap bounds. A gap read in cycle ``tm + 1`` counts the branch's write only if it came before the
snapshot, so the reading moves by one symbol when a late sample moves the write across it. A branch
can also settle one symbol off the gap it was placed at, when the snapshot of its load caught the
write on the unusual side. On the model's stand-ins with samples on a 4.02-cycle grid and held back
by up to 3 cycles, the reference at ``REF_GAP`` 4 read 3 for good at start phases 43 to 45 (of 40
to 51) and was sent back to acquisition twice, the reference at 508 read 509 at phases 46 to 49, and
B 252 symbols before A was aligned on a ``g`` of 509 at phase 46 and got ``tb_acquire``. The time base
now keeps a placed branch while its gap is within 2 to 510, and judges the alignment on
``g_home = home - (age_ref - age_other)`` within 4 to 508 (with ``g`` itself within 2 to 510), so the
reference's own reading no longer moves the other branch's bounds. The receiver chapter derives why 2
to 510 is safe for the 512-word buffer: at most two writes go uncounted between the snapshot and the
SRAM read, so a gap of 510 still reads its word before a third write would reach it.

A margin on the alignment as well (2 to 510 kept, 3 to 509 aligned) was not taken, since an alignment
at 3 would combine the locked bench's ``delay_edge`` receiver 1 (253 symbols, ``g = 3``), which the
locked bench expects to be sent back to acquisition at each lock.

Re-centred branch. The moved rule stopped requesting the branch, but nothing reached the weight unit,
so the combiner took the branch back at the next boundary on weights from before the move (run
field-7)::

  BENCH ERROR 121643078.1 ns field_fast: field 5 rx0: RX_STATUS 006d, expected 0005 in bits 3:0
  BENCH ERROR 121643078.1 ns field_fast: field 5 rx0: weights 201c 1fe4, expected 4000 0000

The time base now strobes ``recentre_X`` at that withdrawal, and the weight unit clears the branch's
settled and ready bits unless its latest found peak was settled. A branch whose own labels moved
reports that window unsettled, so it comes back only after a settled window taken after the move. A
branch aligned again because the reference moved keeps the settled weights of its own latest window.

The first ``delay_step`` run on the fixed RTL failed in receiver 1::

  BENCH ERROR 121644038.1 ns field_fast: field 5 rx1: RX_STATUS 0075, expected 000d in bits 3:0
  BENCH ERROR 121644038.1 ns field_fast: field 5 rx1: weights 16384 0, expected about 8192 8192

The case generator expected the stepped home branch B of receiver 1 to keep its weight. But A is the
reference once both are combined, so the time base re-centres B there too, and the old RTL met the
expectation only by the fault above. The generator now follows the time base, and receiver 1's modes
go from ``0000033`` to ``0000013``.

What remains
------------

The alignment's difference of the ages is still read at the snapshot, so a branch whose writes trail
the reference's across it reads one symbol more. On the stand-ins at exactly 4 cycles a sample with
B 252 symbols after A and its writes 1 cycle after A's, B was sent back to acquisition at start phase
49 of 40 to 51, and with its writes 3 cycles after, at phases 47 to 49. At 4.02 cycles with late
samples and B's writes in step with A's, none of the twelve phases failed for ``REF_GAP`` 4 and 508
at one delay and for 252 symbols either way, and 253 symbols either way was never combined. A
reading of the ages away from the writes would remove this, but the locked bench's 253-symbol edge
leaves no room for a margin on the alignment. No field case at ``REF_GAP`` 4 or 508, or with B 252.00
to 252.07 symbols from A, was built or run here.

Tests
-----

The new timebase unit bench runs five runs on late-sample stand-ins (``REF_GAP`` 4 and 508 at one
delay, B 252 and 253 after A, 252 before it with a step of 3). On the time base before the margins
(with only the new port added) it fails where the reference at ``REF_GAP`` 4 reads 3::

  timebase: cycle 67186: a_rd_load 1, model 0
  timebase: cycle 67186: a_acquire 1, model 0
  timebase: cycle 67186: a_combine 0, model 1
  UNIT time_base FAIL 2128746 errors, 5 runs

The weight bench now drives the re-centring strobes. On the unit that ignores them::

  weight: cycle 2374: ready bits 1000, model 0000
  UNIT comb_weight FAIL 18766 errors, 726 pending sets

The receiver self-test gains eight late-sample runs and the delay steps of B and of A. With
``--inject bounds`` five of the late-sample runs fail, and with ``--inject keep`` B comes back in
cycle 242,752, before its first settled peak after the move (243,652).

.. list-table:: Before and after
   :header-rows: 1

   * - check
     - before
     - after
   * - timebase unit bench
     - FAIL from cycle 67,186
     - PASS, 980,000 cycles, 1,536 loads, 1 acquisition, 1 re-centring
   * - weight unit bench
     - FAIL from cycle 2,374
     - PASS, 726 pending sets, ready 214 rises and 211 falls
   * - receiver self-test
     - 23 of 28 (``--inject bounds``), delay step of B failing (``--inject keep``)
     - 28 of 28
   * - ``make unit-tests``
     - eight benches
     - all nine pass
   * - ``make unit-negative``
     - 66 breaks
     - 72 of 72 caught
   * - locked bench, top and branch
     - pass
     - pass (top 16 of 16 in 52 s), ``delay_edge.eq.hex`` regenerated with 4 samples changed
   * - ``field_fast.delay_step``
     - FAIL (run field-7)
     - PASS, worst judged blocks 0.280 and 0.251
   * - ``make field-runs FIELD_JOBS=6``
     - 18 of 20 (run field-7)
     - 19 of 20 in 27 minutes (4,870 s of CPU); ``ref_fade`` fails on receiver 1's output count,
       2,087,980 against 2,087,977.58, the figure of field-6 and field-7
   * - top mutants and coverage
     - 27 of 30 and 18 of 20, lines 97.43%, branches 97.40% (run mutants-6)
     - 27 of 30 and 18 of 20 (survivors 5, 7, 26 and 94, 105 as before), lines 97.46%, branches
       97.42%, 655 s at four jobs

Runs on the RTL of f5032cb, unchanged since, with the field cases of 1f90a05, six threads at most.
The sign-off runs are ``signoff run signoff/vfe_top.toml --only lock,design,bench -j 6 --out
build/so-top-bench``, the same for ``vfe_branch.toml`` (lock, design and bench pass, its RTL
unchanged), and ``--only mutants,coverage -j 4 --out build/so-top-mutants``. The four-state check of
the top (``make xcheck-top``) passes with no unknown in 6,000 cycles. Two of the 72 breaks in the
first ``make unit-negative`` met a race in the vector cache, because the case generator changed while
the run went on (the cache key covers the model's files), and were caught when run again alone
(weight-58 and timebase-65). The branch's mutants, the gate-level bench and the layouts were not run.
