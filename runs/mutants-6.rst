mutants-6: the survivors of revision 2.0's draw
===============================================

Revision 2.0 adds the fade handling to the timing loop, the pilot loop, the time base and the
combiner. The sign-off's mutant check passes on it at both levels, with the draw of the default seed,
but the locked bench had no case that fades an antenna, so the new logic was reached only by the
field runs and the unit benches, which the check does not run. This record changes one locked case
so that the twelve runs reach the fade logic, brings the proofs of ``tests/mutants`` onto the new
ports, and answers the new survivors and the two old ones that no case reaches (branch 99, which
was 97 in release 1.3's draw, and top 7, which was 5) with a proof of what they change.

The figures below come from ``signoff run signoff/vfe_branch.toml --only
lock,design,bench,coverage,mutants -j 3`` and the same for ``vfe_top.toml``. The "before" column is
the run on the integration of the fade RTL, with its cases as generated for it, where no case fades.
The "after" column is the run with the drift case below (logs in ``build/branch-after`` and
``build/top-after``). The survivor labels in ``prove.py`` keep the numbers of the draw in which each
proof was written (top 94 here is ``readback_addr``'s top 95). The survivors marked "proved before"
are answered in the earlier records (mutants-3 to mutants-5), and we did not examine them again.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - answer
   * - branch, over all modules
     - 4, 30 (28 of 30, 93.3%)
     - 4, 30 (28 of 30, 93.3%)
     - 4 proved before (``word_done``), 30 proved equivalent (``steady_bound``)
   * - branch, control logic
     - 90, 99, 105, 106, 108 (15 of 20, 75%)
     - 90, 99, 105, 106, 108 (15 of 20, 75%)
     - 105 and 108 proved before, 90 and 99 bounded by a proof, 106 open
   * - top, over all modules
     - 5, 7, 26 (27 of 30, 90%)
     - 5, 7, 26 (27 of 30, 90%)
     - 26 proved before (``ted_first``), 7 bounded by a proof, 5 open
   * - top, control logic
     - 94, 105 (18 of 20, 90%)
     - 94, 105 (18 of 20, 90%)
     - both proved before

No survivor moved to caught. The fade in the drift case reaches the presence flag, the coast, the
missed window, the wait and the steady count, but the three fade survivors of the branch are not
visible there. Survivor 30 is equivalent, and 90 and 106 need a register write or a timing offset
that the locked runs cannot carry (below).

The fade shows in the branch's coverage, which we ran again on the old cases for the comparison
(``build/branch-before-cov``). Lines rose from 97.24% (1,269 of 1,305) to 98.01% (1,279), and branches
from 96.62% (571 of 591) to 97.63% (577). The timing loop's untrusted fade, the settle count's
restart and count, and the coasting step left ``uncovered.txt``, as did one arm of the vector
CORDIC. Of the fade logic, only the integrator's clamp (``pi_filter.sv:122``) is still unreached.
The top's coverage after the change is 97.43% of lines and 97.40% of branches, and was not run on
the old cases.

The case change
---------------

Antenna B of ``drift`` fades to noise from field position 3.5 to 4.25, in both receivers (the case
is mirrored). Its branch coasts, misses field sync 4's window with its lock held, waits, and aligns
again on field sync 5. Antenna A carries the output alone from the fade on. The modes follow the
receiver chapter's rule (Modes of the field runs) through ``output_modes``, which gives ``000001``
in place of ``000333``: fields 3 and 4 hold a fade edge and are not judged, and field 5 is judged
as A alone. The model's window results replace B's lags, as for every faded antenna, and its
field 4 window is expected empty.

The drift run keeps its length (217,296 cycles) and passes at both levels::

    drift: 217296 cycles, 6 status sweeps, 16 latency trials, 34545 mirrored samples
    drift: 35377 and 35377 samples equal to the reference model's
    rx0 field 5: 1029 symbols, 65 errors, slicer rms 0.554, waveform rms 0.159 at most, first block at 0.00 symbol and -6.3 degrees, scale 63.70, pilot 1.22

.. list-table::
   :header-rows: 1

   * - level
     - bench step before
     - bench step after
     - drift run after
     - twelve runs after
   * - branch
     - 411 s
     - 235 s
     - 4.0 s
     - 27.4 s
   * - top
     - 306 s
     - 317 s
     - 4.3 s
     - 28.9 s

The bench step is mostly the simulator's build, and the machine was shared in both runs, so the
step's time says little. The runs' own wall times are the simulator's, summed over the twelve runs.

Survivors without a case
------------------------

Branch 30 (``timing_loop.sv:181``) reads bit 3 of the steady block count as 0 where the count is
compared with 32. The count starts at 0 and stops at 32, so the two compares can only differ at 40.
``steady_bound`` proves that they agree in every reachable state. The mutant is equivalent, and the
check left it as a survivor only because its own proof did not finish in time.

Branch 99 (``timing_loop.sv:340``) loads ``tracking`` in every cycle without ``label_load``, in
place of those with it, so the bit rises up to three cycles before the original's at the first
aligned label after a reset. mutants-4 showed that the bench reads ``BR_STATUS`` at least 4,776
cycles after that rise, and that a case moves the rise and the read together. The revision does not
change that. ``tracking_early`` proves that the mutant's bit is never low where the original's is
high, and that it leads by at most three cycles in a row. The mutant changes only that register,
so every other output is the original's.

Branch 90 (``timing_loop.sv:441``) loads the lower integrator bound in every cycle without
``rate_load``, in place of those with it. ``rate_low`` proves that the two bounds agree in every
cycle unless ``TIMING_RATE`` has changed since its last load or was loaded in the cycle before. The
locked bench writes ``TIMING_RATE_LO`` alone in two places. The configuration run writes it before
any stream, with ``TIMING_RATE_HI`` after it, and ends on the reset value, and the register rewrite
of the drift run writes it with the value it holds. The bound therefore differs only before the
streams start, while the integrator is loaded in every cycle. No case can change this, because the
cases decide only ``FIELD_SEGMENTS`` and ``BR_CTRL``.

Branch 106 (``pi_filter.sv:122``) never clamps the integrator. It shows only when an update takes
the integrator past its bound, 366 ppm from the nominal step (4,096 step units). No locked case
comes near. In the model the integrator stays within 1,945 step units of the nominal step in all
nine cases, and never clamps. Four trials put a case near the bound. Each reached the clamp in the
model but failed the bench's own checks, so none was kept:

.. list-table::
   :header-rows: 1

   * - trial
     - clamps in the model
     - bench
   * - ``drift`` at -200 ppm with B's fade (B's branch about 300 ppm off through its slips)
     - 2 in each B branch
     - PEAK_LAG 255 against 256 at A's field 1, and B's peak phase at field 2 against the figure
       that the generator takes from B's window after the fade
   * - ``drift`` at -200 ppm without the fade, ``start_error`` 0 on both antennas
     - 4 in each B branch
     - B's peak gain 5946 against 7171 and its phase at field 2, and receiver 1's output turned by
       16 degrees in field 3
   * - ``dead_antenna`` at -320 ppm, ``start_error`` 0 on the live antenna
     - 3 in each live branch
     - output turned by 32 degrees, 404 symbol errors in 1,022 in field 3
   * - ``traffic`` at -320 ppm, ``start_error`` 0 on both antennas
     - 6 in every branch
     - every run 4 output samples short of the ratio over the counted span

A loop near its bound is still pulling in when the short cases' first output field starts, so a
case that reaches the clamp fails the checks that the bench makes of that field. 106 is not
equivalent and has no proof. The timing loop's unit bench checks the integrator in the cycle after
each update, where the clamp acts.

Top 7 (``pilot_loop.sv:174``) saturates the pilot loop's tracking integral shift at 13 in place of 15.
``pilot_shift`` proves that the filter's integral shift, the only signal that the mutant changes,
agrees in every cycle while the programmed shift stays below 15. The bench programs 15 only in the
configuration run's write of all ones to ``PILOT_GAIN``, before any stream and 2,048 errors short of
the tracking gains, so no case reaches it (pilot-gear-2).

Top 5 (``time_base.sv:52``) leaves ``b_filled`` set through a core reset. It gates B's presence
marker, read from a word of the delay buffer, until B has written 512 words after the reset, so the
mutant differs only in that span after a core reset while streams run. There the combiner's
``present_b`` follows the stale marker, but B cannot be made active before its next lock, and the
only other reader is the B-present bit of ``RX_STATUS``. The bench reads that bit in full only right
after a core reset (``expect_core_defaults``), before any strobe after the reset, and its sweeps
read bits 3 to 0 alone. No case changes those read times. We did not write a proof, and 5 stays open.

Proofs
------

``python3 tests/mutants/prove.py`` runs every proof with sby (``abc pdr``), and ``--bad`` applies a
break to each, after which it must fail. The wrappers of ``held_seq`` and ``word_done`` and the
stand-in ``corr_answer_bound.sv`` now have the timing loop's and the correlator's new ports, and
``regbus_master`` connects the top registers' presence inputs, without which its counterexample
under ``--bad`` could not be written (a witness naming ``rx_present_a``, which the wrapper left
undriven). The four new proofs are built in the style of ``held_seq``: a copy of the module with a
shadow of the mutated logic beside the original.

.. list-table::
   :header-rows: 1

   * - proof
     - survivor
     - shows
     - break
   * - ``steady_bound``
     - branch 30
     - the mutated compare of the steady count agrees with the original in every reachable state
     - the count reset to 40
   * - ``tracking_early``
     - branch 99
     - the mutant's ``tracking`` is never low where the original's is high, and leads it by three
       cycles at most, with inputs at least 4 cycles apart
     - a lead of two cycles at most
   * - ``rate_low``
     - branch 90
     - the lower bounds agree unless the nominal step has changed since its load or was loaded in
       the cycle before
     - the cycle after a load not excluded
   * - ``pilot_shift``
     - top 7
     - the filter's integral shift agrees while the programmed shift stays below 15
     - any programmed shift, with the switch after 2 errors

All fourteen proofs passed, and all fourteen failed under ``--bad`` (logs in ``build/logs/prove-*.log``).
``steady_bound`` takes 2.5 to 6 minutes, the time that pdr needs to find the count's bound on a
shared machine, and every other proof less than a minute.

Open
----

Branch 106 and top 5 have neither a case nor a proof. Branch 90, 99 and top 7 are not equivalent,
and their proofs only bound what they change. The branch's draw still catches 28 of 30 and 15 of 20,
and the top's 27 of 30 and 18 of 20. A locked case that reaches the integrator's clamp would need a longer run or a
first output field after the pull-in, which the bench's case layout does not give.
