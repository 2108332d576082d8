fade-4: the receiver's fade rules
=================================

Runs fade-1 and fade-2 left the receiver's side of a fade unjudged. In release 1.3 the top has no way to
know that an antenna is out: the branch's lock holds for two missed windows, so the combiner keeps
weighting the faded branch's noise at its old weight, and after the return it keeps the branch's
old read pointer even when the branch's labels slipped. The review of the fade plan (rows F1 to F5)
added three faults of the top: a branch taken back on a peak found before its loops settled, a
reference fade that drops the branch that did not fade, and a receiver that stays unweighted for about
1.5 fields after both of its antennas come back.

The fix follows the receiver chapter, section Antenna fades. The branch now stores its presence flag
in bit 0 of each delay-buffer word (``out_present``), so the combiner sees it with exactly the samples
it describes. A branch whose marker is low is dropped on that on-time sample. The weight unit takes
only settled peaks and keeps a ready bit per branch, which a fade clears and the run of a later
settled peak sets again, and the combiner takes a branch back at a field boundary only when it is
ready. When no branch has weight, a requested, present and not yet ready branch restarts the output at
once. The time base hands the reference to the weighted branch when the reference's antenna goes,
takes the presence flag into the rule that hands it back, and realigns a requested branch whose field
sync moved (the prototype's re-centring). ``RX_STATUS`` [5] and [6] show the presence of A and B.

The work was done on branch ``fadet`` and merged with the branch side (``fadeb``, up to da41982).
Everything below ran on the merge, d583d9d, unless a line says otherwise. After the branch side's
later commits were merged as well (307fdb1, up to 2b43325), the locked bench passed again, 16 of 16
items in 169 s (``build/st-2``), and the twelve cases regenerated unchanged.

Checks
------

.. list-table:: Checks of the merged tree
   :header-rows: 1

   * - check
     - result
     - log
   * - locked bench, ``signoff run signoff/vfe_top.toml --only lock,design,bench -j 4``
     - PASS, bench 16 of 16 items (the twelve runs), 173 s; 21.527 MS/s
     - ``build/st-1``
   * - ``make xcheck`` (branch 4,000 cycles, top 6,000)
     - PASS, no unknown value
     - ``build/checks/xcheck-1``
   * - top four-state check at 30,000 cycles, so that every buffer is filled and the presence bits are
       read
     - PASS, no unknown value in 3,951 samples and 2,540 status words a receiver
     - ``build/checks/xcheck-2``
   * - ``python3 model/receiver.py --selftest``
     - 17 of 17 passed, the four fade cases among them
     - ``build/logs/selftest-1.log``
   * - case regeneration, ``python3 model/gen_cases.py --jobs 4 --out tests/cases``
     - every file equal to the branch side's, because no locked case has a requested branch whose
       antenna goes
     - ``build/logs/gen-1.log``

The self-test's new cases run the receiver model on stand-in branches: B out for two fields with an
unsettled peak after the return, the reference A out with its labels 4 symbols off at the return,
both antennas out with A back first, and B's delay stepping by 3 symbols while combined. Each was seen
to fail on the break that ``--inject`` puts in:

.. list-table:: Self-test under each break of the fade rules
   :header-rows: 1

   * - ``--inject``
     - break
     - cases that fail
   * - ``present``
     - the stand-ins mark every word present
     - fade of B, of the reference and of both: a word written while the antenna was out is weighted
   * - ``settled``
     - the stand-ins report every peak as settled
     - fade of B (weights change and B is back in cycle 362,560, before the settled peak in 363,424),
       fade of the reference
   * - ``handover``
     - the time base never sees the reference's flag low
     - fade of the reference: B never becomes the reference and A is taken back without re-centring
   * - ``restart``
     - every branch counts as ready
     - fade of both (A weighted 6,818 cycles after its flag instead of 2), and B and A taken back
       before their settled peaks
   * - ``recentre``
     - a moved field sync is never seen
     - fade of the reference (3,530 of 26,762 combined samples from different symbols), delay step

RTL against the model on fades
------------------------------

The locked cases have no fade, so the bench's sample-by-sample comparison with the model does not reach
the new rules. We therefore made two 14-field variants of the short cases in the build folder with the
case generator's own functions and ran them on the field build of the bench (``make field-bench
FIELD_DIR=build/field-top``) with ``+trace_eq``, comparing every equalizer sample with the model's
offline, because the bench's model buffer holds only 131,072 samples:

- ``workload`` with B of receiver 0 and A, the reference, of receiver 1 out from field position 4.5 to
  6.5. The model drops both faded branches 0.12 field after the fade starts, receiver 1 hands its
  reference to B 12 cycles later, both branches are present again at 6.62, ready at 12.15 (window 12
  is the first settled one, 16 segments after window 7 ends the wait), and both are weighted again at
  the boundary of field 13, where receiver 1 hands the reference back. The RTL gives the same 88,870
  samples in each receiver, bit for bit.
- ``drift`` (receiver 0 mirrored) with A out from 4.5 to 6.5 and B from 4.7 to 7.3. The reference
  passes to B, then no branch is weighted from 4.82, A restarts the output on its first present
  sample at 6.62 and takes the reference back 12 cycles later, and B's lock falls at window 7. The RTL
  and the model differ in 202 samples of receiver 0 and 198 of receiver 1, all within cycles 8,439
  to 9,651, before any branch locks, and agree everywhere after them. The branch side's tree alone
  (``fadeb``, with its own model) gives the same 202 and 198 differences in the same cycles on the same
  streams, so they do not come from the receiver. They are handed on to the branch side, and the
  locked bench's own ``drift`` case, on other streams, shows none.

Size
----

Trial syntheses at the slow corner with a 7.742 ns clock, before (the branch side's top) and after:

.. list-table:: Cells as synthesized
   :header-rows: 1

   * - unit
     - before
     - after
     - latest path, slack by the estimate after
   * - ``time_base`` alone
     - 1,609 (273 flops)
     - 1,652 (279 flops)
     - ``reference_b`` to ``aligned``, 0.30 ns
   * - ``combiner`` alone
     - 4,373 (562 flops)
     - 4,435 (568 flops)
     - ``phase`` to ``sum_re``, 0.08 ns
   * - ``comb_weight`` alone
     - 3,104 (769 flops)
     - 3,125 (779 flops)
     - ``count`` to ``weight_b``, 0.04 ns
   * - top's own logic, branch as a black box
     - 32,589 (4,565 flops)
     - 32,816 (4,607 flops)
     - the tracker's generator, 0.144 ns

The fade rules add 227 cells, 0.7% of the top's own logic. None of the new logic is on a latest path.
The units alone had no port constraints, and their slack moves by a few hundredths either way with
the area that synthesis trades for it (the weight unit's division path is unchanged and showed 0.12 ns
before). The syntheses ran by hand into ``build/synth-new``, ``build/synth-base`` and
``build/unit-synth`` with the project's synthesis script. The flat figures' own worst slack, -1.28 ns
before and -1.31 ns after, lies on paths into the black box, which has no timing.

Not run
-------

The field runs, and with them the own check of the fade fields and their modes, are not part of this
record. The unit bench of the weight unit fails (``make -f tools/unit.mk unit-weight``): its vector
generator drives the weight unit's model without the new settled and absent pins, and its testbench
connects the unit's ports by name, so both must take the new ports. The tracker's unit bench passes
(6,565 samples, 5,344 weight requests). Coverage, mutants, equivalence and the flow were not
run. The loop latency from an equalizer error to the output is unchanged, because the phase tracker
is, and it was not measured again beyond the locked bench's assertions.

After the review of the fade plan
---------------------------------

The review of the plan found four faults on the receiver's side. The restart skipped a branch that
was ready and waited for its field boundary, so when the only weighted antenna went in that field
the output passed noise through, with the markers low, until the boundary. The same restart took a
branch whose lock had fallen as soon as it was requested, in mid-field and on weights from before the
fade, where the plan's table says it waits for a boundary. The field runs' landing rule counted the
returning branch's weights from its own field sync but the boundary from the reference's. And the
restart's exempt span used the pilot's pull-in on the acquisition gains, although a branch whose lock
held stays on the tracking gains.

Everything in this part ran on the tree after the branch side's fade-3 record (cf19033) was merged,
which changes no RTL or model file. We now keep a held flag per branch in the combiner. It is set on an on-time sample at which the branch
is weighted, or requested and ready while the other branch is weighted, and cleared in every cycle with
the branch's ``locked`` low. With no branch active, a requested, present and held branch restarts the
output, and a ready one takes the pending set on that sample. The two faults of the restart go with
it, and start-up is unchanged because no branch is held before its first weighting. The landing rule
now compares ``d_X + TAPS + 258`` to ``d_X + TAPS + 284`` with ``d_H + REF_GAP`` (receiver chapter,
Modes of the field runs). The exempt span after a restart is t - 1 to t + 3,543: phase steps of 160 to
180 degrees on the model's pilot loop, on the tracking gains at 28 units with the carrier-step test's
signal at 20 dB, pulled in within 3,119 symbols at worst (160 steps, 40 per angle with both signs). At
48 units the worst of 48 steps from 90 to 180 degrees took 1,818 symbols. The script ran in the build folder
on ``tests/field/pilot_steps.py``'s signal and loop (``build/pull``).

.. list-table:: The restart before and after, model of a fade variant of ``workload`` (18 fields of
   4 segments, receiver 0 with B out 3.3 to 3.9 and A out 8.4 to 9.6, receiver 1 with A out 4.5 to
   7.2 and B out 4.5 to 7.6)
   :header-rows: 1

   * - receiver (positions of the output)
     - before
     - after
   * - 0, A goes at 8.53 while B is ready (since 8.15) and waits
     - no branch weighted from 8.53 to the boundary at 9.12 (23,508 cycles of pass-through)
     - B weighted on A's first absent sample (cycle 341,115), reference B 12 cycles later
   * - 1, both locks fell at 7.14, B locks again at 10.14
     - B weighted at once in mid-field (cycle 405,672), on its weights from before the fade
     - no branch weighted until the boundary at 15.12, where both come back, ready since 14.15

The model's self-test gains both cases, and its ``restart`` break now keeps every held flag low
(``held`` keeps them high):

.. list-table:: Self-test of the fade cases under the restart breaks
   :header-rows: 1

   * - ``--inject``
     - cases that fail
   * - none
     - none, 19 of 19 pass (``build/logs/selftest-3.log``)
   * - ``restart``
     - fade of both (A weighted 86,690 cycles after its flag), fade of A while B waits (B weighted at
       the boundary, 35,016 cycles after A's drop)
   * - ``held``
     - fade of both with the locks lost (A weighted 7,346 cycles after its flag, not at a boundary)

.. list-table:: Checks after the review
   :header-rows: 1

   * - check
     - result
     - log
   * - locked bench, ``signoff run signoff/vfe_top.toml --only lock,design,bench -j 4``
     - PASS, 16 of 16 items, 208 s; 21.527 MS/s
     - ``build/st-3``
   * - case regeneration into the build folder
     - all 50 files equal to ``tests/cases``, so none is committed again
     - ``build/logs/gen-3.log``
   * - weight unit bench, ``make -f tools/unit.mk unit-weight``, seeds 1 to 3
     - PASS, 723 to 725 pending sets and 204 to 216 ready rises a seed, every event of the ready table
       reached
     - ``build/unit``
   * - ``tests/unit/negative.py weight``
     - all three breaks caught, the two new ones on the ready bits (3,149 and 5,285 errors)
     - ``build/unit/broken``
   * - RTL against the model on fade variants (field build of the bench, ``+trace_eq``)
     - ``workload`` 88,870 samples a receiver equal; ``drift`` 202 and 198 differences in cycles 8,439
       to 9,651 as before; the variant above 115,495 and 115,494 samples equal
     - ``build/logs/xfade3-*.cmp``, ``build/logs/xfade3-*.log``

The two variants of this record gave the same model outputs as before, because neither has a ready
branch waiting when the weighted antenna goes, nor a branch that locks again with no branch weighted.
The new variant has both, and the model's outputs before and after differ in 3,918 cycles of
receiver 0 and 33,137 of receiver 1, all inside the spans in the table.

The branch side's fixes after the same review were merged next (f3b1e9c, up to dcede16), and the
checks were run again on the merge:

.. list-table:: Checks on the merge with the branch side's fixes
   :header-rows: 1

   * - check
     - result
     - log
   * - locked bench
     - PASS, 16 of 16 items, 204 s
     - ``build/st-4``
   * - case regeneration
     - all 50 files equal to ``tests/cases``
     - ``build/logs/gen-4.log``
   * - ``python3 model/receiver.py --selftest``
     - 19 of 19 passed
     - ``build/logs/selftest-4.log``
   * - RTL against the model on the fade variants
     - ``workload`` 88,870 samples a receiver equal; ``drift`` the same 202 and 198 differences in cycles
       8,439 to 9,651, which run fade-5 traces to the bench's latency trials; the 18-field variant
       115,495 and 115,494 samples equal
     - ``build/logs/xfade4-*.cmp``

On the merge, B's settled peak in receiver 0 of the 18-field variant comes a field later (9.15) under
the branch's new trust rules, so A's fade at 8.53 now restarts the output with B held but not yet
ready, on the field set, in the same cycle as before. A second variant moves A's fade to 9.4 to 10.6,
so that it meets B ready and waiting again: B is weighted on A's first absent sample (cycle 381,051,
position 9.53) and becomes the reference 12 cycles later, and the RTL gives the same 115,495 and
115,494 samples as the model (``build/logs/xfade4-w4.cmp``).

The weight unit's bench, which failed in the first part of this record, passes on the new ports.
Not run after the review: trial synthesis of the held flags (two flops and a few gates a receiver), the
four-state check, coverage, mutants and the field runs. The field runs' generator still uses the old
restart span and the landing rule without delays, so it must take both before its fade runs are
judged.
