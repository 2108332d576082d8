fade-3: the branch's fade handling in revision 2.0's RTL
========================================================

The prototype of fade-2 let a faded branch coast on its integrators, bounded the timing integrator and
waited for the next alignment after a lost lock. Revision 2.0 takes that into ``rtl/branch`` and the
model, with the changes below, as the timing loop chapter (Fades) plans them. The top's part (zero
weight for a faded branch, re-centring, the return rule) is built separately and is not in this run;
every run here uses release 1.3's top.

What changed from the prototype
-------------------------------

The presence flag is the prototype's, a sum of ``|I| + |Q|`` over 64 rotated inputs against 4,096.
It now also goes into bit 60 of the delay buffer word, where the unused lock was stored, and leaves the
partition with its sample as ``out_present``. The top needs it at the read point, 256 to 508 symbols
after the write, so a port of its own would run that far ahead of the samples.

The integrator's bounds are registers, loaded at reset and by a ``TIMING_RATE_HI`` write. The
prototype formed them from the live ``TIMING_RATE`` register, which put two 25-bit adders in front of
the bound comparison on the integrator's update path and let a lone ``TIMING_RATE_LO`` write move the
window.

The prototype's detector waited only while the lock was low after a fade. That misses a fade that keeps
the lock: over two field syncs the lock falls only on the third missed window, so the branch would come
back a few symbols off on the acquisition gains and walk to its bound (review row F2). The detector now
waits while the branch has faded since its last alignment and either a window without a peak came (a
lost lock implies three) or 1,024 blocks in a row passed without signal, 2.0 ms, after which the
coasting drift can reach 0.22 symbol at 10 ppm even between two windows. During the wait the step coasts on
the integrator, as during the fade, and the gear holds the acquisition gains, so the pull-in from the
realigning window runs on them.

A settling count is new (review row F1). It counts 16 segments from the return, or from the alignment
that ends a wait, and the correlator marks a window result ``peak_settled`` only if the window opened
with the count full and it stayed full until the result. The count is full from reset and is cleared
only once the labels have been aligned, so a branch that never fades, and every first acquisition,
reports as in release 1.3.

``FADE_STATUS`` (0x013) shows the flag, the fade, the wait and the settling. ``BR_STATUS`` is unchanged,
since the locked bench reads it whole, and 0x012 stays unused because the bench reads it as such. The
pilot model now takes the flag as the RTL does. In fade-2 it did not, and that was what four of the
locked bench's runs failed on.

Size and timing
---------------

Trial syntheses at the slow corner, 7.742 ns, the partition with ``make synth-branch NUM_CORES=4`` and
the timing loop alone with a clock-only constraint. Release 1.3 is the folded RTL of commit e5226eb,
equal to release 1.3's patched RTL.

.. list-table:: Cells as synthesized
   :header-rows: 1

   * - unit
     - release 1.3
     - prototype (step 5)
     - revision 2.0
   * - ``timing_loop`` alone
     - 9,100 (1,253 flops)
     - 9,576 (1,274)
     - 9,854 (1,340)
   * - branch partition
     - 26,777 (4,524 flops)
     - not synthesized
     - 27,717 (4,615 flops)

The partition grows by 940 cells (3.5%) and 91 flops. The timing loop takes 754 and 87 of them: the
bounds' 50 flops, the measurement, the 10-bit count of quiet blocks, the settling count and their
conditions. The correlator's latch and the port register add two flops. The rest of the difference is
synthesis moving cells between units.

The synthesis estimate of the partition misses the clock by 0.11 ns at the ``out_i`` port registers
(0.09 ns at ``out_q`` for release 1.3), where the layout's port buffers decide. Its latest path between
registers is the pilot generator's stage, with 0.016 ns to spare (release 1.3: the interpolator's
multiplier, 0.016 ns short). In the timing loop's own synthesis the integrator update is not among the
four latest paths, which end in the multipliers and the proportional step with 0.104 to 0.152 ns to
spare. The prototype's, synthesized the same way, was second at 0.161 ns. Static timing of the
netlists with ideal clocks and wires puts the integrator's latest input at 5.30 ns in the unit (prototype
5.45, release 1.3 5.53) and 5.36 ns in the partition (release 1.3 5.43)::

  u_timing.u_filter.integ[4]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)    7.28    5.36    1.92 (MET)

The step still follows the completing input by 10 cycles, which the loop asserts in every run.

Locked bench
------------

The twelve cases were regenerated with the changed model (``python3 model/gen_cases.py --jobs 4``).
Eight files change, all where a branch's stream starts on noise or stays on it, so that its pilot loop
skips errors: the ``eq`` samples of ``dead_antenna``, ``delay_edge``, ``lock_loss``, ``window_edge`` and
``workload``, and the model results of the last three. The other 42 files are unchanged byte for byte.

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run ... --only lock,design,bench -j 3``
     - log
   * - branch
     - PASS, lock 3, design 14, bench 15 of 15 (189 s)
     - ``build/sb-2``
   * - top
     - PASS, lock 3, design 14, bench 16 of 16 (190 s)
     - ``build/st-2``

The interface commit alone (ports renamed, flag in the marker, ``peak_settled`` held high) passed the
same way (``build/sb-1``, ``build/st-1``) with the cases unchanged. After the last RTL commit (2b43325,
a renamed constant and comments) both levels passed again with ``-j 4`` (15 of 15 in 154 s,
``build/sb-3``; 16 of 16 in 172 s, ``build/st-3``), and the generator run there wrote all 50 case files
byte for byte as committed.

Fades against the model
-----------------------

The locked bench has no fade. Three cases of 4-segment fields with an outage were generated with the
model and run on a field build of the bench (``make field-bench``), which compares every window result
and equalizer sample with the model: ``drift`` with antenna B out over field sync 3 (one missed window,
the lock held, a wait), and ``lock_loss`` with antenna A out over field syncs 3 to 5 (the lock falls,
the correlator searches again). The RTL matched the model in every compared value. The bench's own
figures failed where the plan expects them to, on the first window after the wait, which is found while
the timing loop coasts::

  BENCH ERROR 1325138.1 ns drift: field 4 branch 1: PEAK_GAIN 5750, expected about 7059
  BENCH ERROR 1325138.1 ns drift: field 4 branch 1: PEAK_PHASE ee92, expected about 010b
  BENCH ERROR 2251158.1 ns lock_loss: field 7 branch 0: PEAK_PHASE 0adb, expected about fc23

The bench does not read ``peak_settled``, so a second build bound a probe to every branch that prints
each window result with it, and its sequence was compared with the model's by hand. The faded branches
gave, window by window, settled 1, 1, then 0 from the missed window on (``drift``: 1, 1, 0, 0, 0, 0, 0,
0 over eight windows; ``lock_loss``: 1, 1, 0, 0, 0, 0, 0 over seven), in the RTL as in the model, and
every branch that did not fade gave 1 throughout. A window opens 16 segments after the realigning one
only in the fifth field of 4 segments, past the end of both cases, so no run shows the qualifier rising
again. A third case, 13 fields long, did not fit the bench's equalizer buffer and was not run. The
cases' generator and the probe were kept in the build folder and are not part of the project.

The 1,024-block rule needs a fade of 21,845 symbols between two windows, more than the equalizer buffer
holds at any field length. We checked it, and the bounds, on the timing loop alone: a harness that
replays a stimulus of ``python3 model/timing.py --write-case`` into ``timing_loop`` and writes what
``--run`` writes, including the new ``fade`` lines. Two stimuli were compared line for line:

.. list-table::
   :header-rows: 1

   * - stimulus
     - cycles
     - lines compared
     - result
   * - +100 ppm, 60 segments, noise alone from input 40,000 to 110,000 (the flag low, then the wait
       of the 1,024-block rule from cycle 422,141, through the return at 440,061, to the alignment at
       503,964)
     - 599,037
     - 99,960
     - equal
   * - +900 ppm, 30 segments (the integrator held at the bound, +4,096)
     - 299,517
     - 50,045
     - equal

The same harness showed each new assertion failing on a broken copy: the detector's wait left out
(``timing_loop: detector sample taken during a fade or a wait`` at 3,593,980 ns), the flag left out
(the same assertion at 1,357,756 ns), and the filter unbounded (``timing_loop: integrator outside its
bounds after an update`` on the +900 ppm stimulus). A pilot loop driven with the flag low in every other
block of 64 took 2,503 of its 5,000 errors, and with the gate left out it failed
``pilot loop error taken while the presence flag was low`` at once.

Field runs
----------

``field_fast.fade`` fails on release 1.3's top, by 7,593 errors. Both faded branches waited from field
sync 3's missed window to field sync 4's, coasted 1.5 fields and were found at lag 255, as the plan's
256 +- 4 allows. The realignment moved their field syncs by a symbol, and release 1.3's time base, which
keeps a requested branch's read pointer, combined them one symbol off through output field 4::

  BENCH ERROR 97330258.1 ns field_fast: field 4 branch 1: PEAK_LAG 255, expected 256
  BENCH ERROR 97332318.1 ns field_fast: field 4 branch 3: PEAK_GAIN 5632, expected about 7178
  rx0 field 4: 260416 symbols, 167436 errors, slicer rms 3.421, waveform rms 3.075 at most
  BENCH ERROR 121644098.1 ns field_fast: field 5 rx1: weights 9175 7209, expected about 8190 8194

The prototype passed this run because it did not wait and its branches happened to come back within
half a symbol. The re-centring of the top (fade-2's time base change) and the return on a settled peak
are what this run needs. It took 323 s of CPU.

``field_fast.long_fade`` fails by one error, the lag of branch 3 on field sync 7, as on the prototype.
Antenna B was out over field syncs 3 to 5, both faded branches lost their lock on the third missed
window, searched again on field sync 6 and waited until field sync 7's window, which found branch 3 two
symbols early, inside the plan's 256 +- 3::

  BENCH ERROR 170261718.1 ns field_fast: field 7 branch 3: PEAK_LAG 254, expected 256
  rx0 field 9: 2357 symbols, 0 errors, slicer rms 0.186, waveform rms 0.190 at most
  rx1 field 9: 2325 symbols, 1 errors, slicer rms 0.212, waveform rms 0.181 at most

Every checked output field passes: A alone in fields 6 to 8 (worst blocks 0.266 to 0.280) and both
branches from field 9. The bench expects lag 256 there, the figure of release 1.3's case generator,
which runs no model on the field cases. By the plan the lag is 256 plus the coasting drift of one field,
so this error is the expectation's and stays as a listed miss until the field runs judge that window by
the plan's range. The run took 610 s of CPU. Logs of both runs are in ``build/field-fadeb``, on cases
from ``python3 model/gen_cases.py --field-variant``.

Unit benches and checks
-----------------------

``make unit-tests``: ``sincos``, ``vector``, ``tracker``, ``weight`` and ``crossing`` pass. ``timing``,
``correlator`` and ``pilot`` fail before they run, because their harnesses connect the units by name
and lack the new ports (``signal_present``, ``faded``, ``waiting`` and ``settled`` of the timing loop,
``settled`` and ``peak_settled`` of the correlator, ``signal_present`` of the pilot loop). Their
generators still ran: the timing and pilot models agree with themselves as before. With the ports
connected, the timing bench needs nothing more, since the model measures the flag from the same inputs,
the correlator bench can tie ``settled`` high, and the pilot bench must drive ``signal_present`` as the
model's own measurement of its rotated outputs gives it. Logs in ``build/unit``.

``make xcheck`` passes at both levels (``XCHECK vfe_branch cycles 4000 unknown 0``, ``XCHECK vfe_top
cycles 6000 unknown 0``), and ``make xcheck-negative`` still fails both stand-ins, which now carry the
new port names. ``python3 model/timing.py --selftest`` and ``python3 model/pilot.py --selftest`` pass.

Not run
-------

Coverage, mutants and gate-level simulation of the bench, the layouts, equivalence, the field runs at
28 and 48 units and the six standard field runs. No bench reads ``FADE_STATUS``. The correlator's latch
is shown clearing at a missed window and staying low through a window that opens before the count is
full, but not rising again, nor clearing for a fade that begins inside an open window. The timing
harness, the short-field cases and the probe are own checks in the build folder, not project benches;
the unit benches of the timing loop, the correlator and the pilot loop have to take these cases over.
