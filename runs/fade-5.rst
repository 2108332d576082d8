fade-5: the branch after the second review of the fade plan
===========================================================

A second review of the fade plan found six faults on the branch's side (design review rows G1, G3, G4,
G5, G7 and G10). Each comes down to the timing loop trusting its labels or its integrator where it
should not. The plan was changed first (timing loop chapter, Fades, and the interface page), then the
RTL and the model together. The tree includes the top's fade RTL (branch ``fadet`` merged at
5207918), and every run below is on commit 9861181 unless a line says otherwise.

What changed
------------

G1. ``faded`` was cleared by the next alignment, which can come in the fade itself: a fade that starts
at lag 300 of a window follows the peak at lag 256, and the window's alignment arrives about 200
symbols into the fade. A window missed after that started no wait, so the branch came back on data.
An alignment now clears ``faded`` only after 32 blocks in a row with the flag high (683 symbols, more
than a window from its opening to its result), and every alignment still ends a wait.

G3. The down-converter's noise limit of 20 units rms put the noise's mean on the presence threshold, so
the flag would rise in about half the blocks of a fade. The interface page now asks for 13 units rms,
whose highest block lies 2 dB under the threshold with the 1.18 ratio of highest block to mean that
``python3 model/timing.py --presence`` shows for noise. A gain control that lifts the noise to the
nominal level is no longer supported. This is a requirement on the chip's surroundings, and no RTL
changes for it.

G4. The plan's 10 ppm of coasting drift was not a bound. Closed-loop runs of the timing model at 48
units (the level with the most data noise in the detector) give the integrator's distance from the
stream below:

.. list-table:: Integrator against the stream, model, 110 segments, 313-segment fields
   :header-rows: 1

   * - run
     - at the switch to tracking
     - 8 segments later
     - 16 segments later
     - steady (66 errors), rms and largest
   * - +100 ppm, seed 1
     - 30 ppm
     - 12 ppm
     - 1.7 ppm
     - 2.5, 5.5 ppm
   * - -100 ppm, seed 2
     - 16 ppm
     - 9 ppm
     - 0.4 ppm
     - 2.7, 6.5 ppm
   * - +100 ppm, seed 3
     - 31 ppm
     - 18 to 20 ppm
     - 2.4 ppm
     - 2.0, 4.1 ppm

The plan now takes 25 ppm, about four times the largest steady value, and shortens the no-window wait
from 1,024 to 384 blocks (0.2 symbol at 25 ppm). A block with the flag low while the integrator is
not yet trusted makes the detector wait for the next alignment. Trust comes after 64 errors on the
tracking gains, 32 segments after the switch, where the runs above are down to a few ppm. The lag
ranges of the plan's table widen to match (256 +- 10, +- 17 and +- 7).

G5. A ``TIMING_RATE_HI`` write or a re-close of the loop during a fade put the integrator at the
nominal step and let it coast there. Both put the gear on the acquisition gains, so the rule of G4
now makes the branch wait after them with no rule of its own.

G7. After a step in the antenna's delay the detector runs on data until the next window, and that
window's peak counted as settled. The correlator now gives ``align_moved`` with each alignment whose
peak is away from lag 256, and the timing loop takes such an alignment as a new pull-in: the gear
restarts its 32 errors on the acquisition gains and the settling count starts again, unless a pull-in
was pending anyway. The first alignment after reset does not count.

G10. The integrator's bound comparison followed its 25-bit saturating add in the same cycle, so
registered bounds alone left the chain as long as before. The clamp now acts in the cycle after the
update. Nothing reads the unclamped value, because the filter's output used the integrator from before
the update and the coasting step takes that output in the clamp's cycle.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - log
   * - branch locked bench, ``signoff run signoff/vfe_branch.toml --only lock,design,bench -j 4``
     - PASS, lock 3, design 14, bench 15 of 15 (206 s)
     - ``build/sb-4``
   * - top locked bench, the same with ``signoff/vfe_top.toml``
     - PASS, lock 3, design 14, bench 16 of 16 (183 s)
     - ``build/st-4``
   * - ``python3 model/gen_cases.py --jobs 4 --out tests/cases``
     - all files unchanged
     - ``build/x20/gen-1.log``
   * - ``python3 model/timing.py --selftest``
     - passed
     -
   * - timing loop replays against ``model/timing.py --run``
     - equal line for line, see below
     - ``build/x20``

The twelve cases do not change, because none of them reaches a new rule: their faded branches miss a
window and wait anyway, no integrator comes near a bound, and the only found lags other than 256 are
those of first alignments (``parity`` 255 and 257, ``window_edge`` 1 and 510). So the locked bench
shows that the rules leave the old behaviour alone, not that they work.

The rules themselves were checked on ``timing_loop`` alone, with the harness of run fade-3 (a copy
that also drives ``align_moved`` from a twelfth column). The stand-in correlator of the model's
closed-loop runs aligns every 8-segment field, in a fade as well, which puts an alignment inside every
fade below.

.. list-table:: RTL against the model, +100 ppm
   :header-rows: 1

   * - stimulus
     - what it shows
     - lines compared
   * - 60 segments, noise alone from input 40,000 to 110,000 (fade-3's)
     - the flag falls 14 segments after the first alignment, still on the acquisition gains, so the
       detector waits at once; the alignments in the fade leave ``faded`` set; the alignment 6
       segments after the return clears it
     - 99,958
   * - +900 ppm, 30 segments (fade-3's)
     - the integrator held at its bound with the late clamp
     - 50,045
   * - 70 segments, noise alone from input 140,000 to 155,000 (234 blocks, the loop trusted)
     - no wait; the alignment in the fade leaves ``faded`` set
     - 116,743
   * - the same with ``TIMING_RATE_HI`` written at input 142,000
     - the detector waits from 3 cycles after the write through the return until the next alignment
     - 116,731
   * - the same as the third, with the alignment at cycle 344,247 marked as moved
     - ``settled`` falls at that alignment and comes back 16 segments later, the step follows the
       acquisition gains again, and the fade, now within the untrusted span, waits
     - 116,731

The assertions were seen to fail on broken copies: with the untrusted fade left out of ``waiting``
the third stimulus with the write stops on ``timing_loop: detector sample taken during a fade or a
wait`` (5,031,580 ns), and with the clamp taken out of ``pi_filter`` the bound stimulus stops on
``timing_loop: integrator outside its bounds after an update`` (1,357,292 ns).

The 14-field drift case
-----------------------

The top's run fade-4 found the RTL and the model apart in 202 equalizer samples of receiver 0 and 198
of receiver 1, in cycles 8,439 to 9,651 of a 14-field variant of ``drift``, and the same here on the
branch side's tree. It is not a difference of RTL and model. In those cycles the testbench runs its
latency trials, which put phase-error pulses of +-200 on ``eq0_phase_err`` and ``eq1_phase_err`` (the
trace's ``PE`` lines, cycles 8,435 to 9,526) and turn both phase trackers until it switches them off
and on again. The reference model runs without those pulses, and the bench stops its own comparison
for the span (``eq_exact`` cleared). The offline comparison of fade-4 compared that span as well::

  rx0: model 88914 samples, bench 88837, compared 88837, differ 202, first at (8439, 127, 417, 0, 0) against (8439, 135, 414, 0, 0)
  rx0 spans [[8439, 9651]]

The angle between the two grows from 1.1 to 24.9 degrees across the span while the magnitudes agree
within 0.5%, as the trackers' integrators take the pulses, and the samples are equal again from the
tracker restart on. Nothing was changed for it. An offline comparison has to leave out the span from
the first ``PE`` line to the restart, as the bench does. The same variant, generated again with the
model of commit 9861181 and run on a field build of the bench from that commit, differs from the model
in the same 202 and 198 samples only (``build/x20/xfade-drift-1.log``), so the new rules agree with
the model through both fades of that case as well.

Field runs
----------

The two fade runs of 40 units ran on a field build of the bench from commit 9861181 (the top's fade
rules included), on the field cases of run fade-3, which the generator writes without the model.

.. list-table::
   :header-rows: 1

   * - run
     - run fade-3 (release 1.3's top)
     - now
   * - ``field_fast.fade``
     - FAIL, 7,593 errors; field 4 combined one symbol off (167,436 symbol errors in rx0)
     - FAIL, 16 errors; fields 4 and 5 carried by A alone (202 and 209 symbol errors, worst blocks
       0.284 and 0.271)
   * - ``field_fast.long_fade``
     - FAIL, 1 error (lag 254 on field sync 7)
     - FAIL, 1 error (the same)

Every error of ``field_fast.fade`` is an expectation that predates the plan. The faded branches are
found at lag 255 on field sync 4, inside the plan's 256 +- 10, and that window's gain and phase are
those of a coasting loop, which ``peak_settled`` marks. The six others are the modes: the case expects
both branches in fields 4 and 5 (``000033``), while the receiver's rules take B back only after a
settled peak, from field 6, past the end of this 6-field case::

  BENCH ERROR 97330258.1 ns field_fast: field 4 branch 1: PEAK_LAG 255, expected 256
  BENCH ERROR 97333298.1 ns field_fast: field 4 rx0: weights 16384 0, expected about 8192 8192
  rx0 field 4: 260416 symbols, 202 errors, slicer rms 0.228, waveform rms 0.284 at most, ...

``field_fast.long_fade`` passes every output field (worst blocks 0.259 to 0.280) and fails only on lag
254, inside the plan's 256 +- 7. The runs took 407 s and 740 s of CPU, and their logs are in
``build/field-x20b/runs``.

Size and timing
---------------

``make synth-branch NUM_CORES=3`` at the slow corner, 7.742 ns, and static timing of its netlist with
ideal clocks and wires:

.. list-table::
   :header-rows: 1

   * - figure
     - run fade-3
     - now
   * - partition cells (flops)
     - 27,717 (4,615)
     - 27,663 (4,630)
   * - synthesis estimate, worst slack
     - -0.11 ns at the ``out_i`` port registers
     - -0.104 ns at the ``out_i`` port registers
   * - integrator's latest input, ideal clocks and wires
     - 5.36 ns
     - 5.06 ns, slack 2.47 ns

::

  u_timing.u_filter.integ[23]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)    7.53    5.06    2.47 (MET)

The 15 flops are the steady count (6), the trust count (7), the untrusted fade and ``align_moved``.
The integrator is not among the synthesis estimate's 12 worst paths, which include wires and the clock
tree. Its latest path now runs through the update's carry chain and saturation alone. The estimate's
worst paths between registers are the pilot generator's stage (-0.092 ns, +0.016 ns in run fade-3) and
the interpolator's first multiplier (-0.042 ns), neither of which this change touches. They move with
each synthesis and have to be met in the layout.

Not run, and open
-----------------

- No layout, so the integrator's slack is not a placed figure.
- The unit benches of the timing loop and the correlator still lack the fade ports (run fade-3), now
  with ``align_moved`` as well. The replays above stand in for them from the build folder and are not
  project benches. The stand-in correlator of ``tests/mutants/corr_answer_bound.sv`` lacks
  ``peak_settled`` and ``align_moved``.
- The field runs' lag expectations after a fade still read 256 exactly from the case generator, and
  ``field_fast.fade``'s modes predate the receiver's rules, so both fade runs stay listed misses. The
  runs at 28 units, at 48 units and the new fade runs of the plan were not run.
- No locked case reaches G1, G4, G5 or G7's rules, so only the replays show them working.
