mutants-5: the parity mutants of ECO 1's draw
=============================================

Three survivors of the mutant draws sit in the field parity decision, and none had a case or a
proof (mutants-3, mutants-4). They are caught now by two changed cases of locked runs, ``parity`` and
``window_edge``, in ECO 1's copy of the cases (``eco/eco1_cases.patch``, applied after
``eco/eco1.patch``). Every other mutant that was caught stays caught, and the bench passes every run
at both levels.

How the decision goes wrong
---------------------------

``corr_parity`` correlates the first and the middle PN63 against the code at three offsets of the window's
candidate lag (one symbol early, on time, one late). The parity of an offset is the sign of the
first sum times the sign of the middle sum, taken on the first sum's larger axis. The correlator
reports the parity of the offset to which the exact magnitude refines the peak.

Without a carrier offset the two sums point the same way, or opposite ways in an inverted field, so
both axes give the same answer wherever the sums are well off zero. That is why mutants-3 and
mutants-4 found the three mutants visible only for sums near an axis. With the pilot loop open, a carrier offset turns
the middle PN63 against the first by the rotation of 63 symbols, 42 degrees at 20 kHz and 55 degrees
at 26.3 kHz. An axis then decides wrongly when the first sum lies within that angle before the axis's
zero crossing, for example the I axis for a first sum between 48 and 90 degrees at 20 kHz. The larger
axis stays right as long as the turn is below 45 degrees. Above 45 degrees it decides wrongly for a
first sum just short of the diagonal (between 35 and 45 degrees at 26.3 kHz), and the other axis is
right just past the diagonal.

On the neighbouring lags the sums lie about 94.5 degrees away, 4.5 degrees off the on-time sums'
place against the axes. So a neighbour can decide right where the on-time lag decides wrongly.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - seen when
   * - branch 25
     - ``corr_parity.sv:126``, bit 2 of the on-time ``first_i`` inverted after each add of a +1 chip,
       which moves the sum by 4 up or down at each of the 32 adds
     - the peak stays on time, and the on-time first sum lies just past the diagonal, where Q decides
       right and I would not (a turn above about 45 degrees). The mutant's error on ``first_i`` must
       then lift it above ``first_q``.
   * - branch 90
     - ``fs_correlator.sv:605``, ``parity_offset`` loaded only when a found window meets an acquire or
       a candidate update. That never happens in a run, so it keeps its reset value and the parity
       always comes from the on-time sums.
     - the peak is refined to a neighbour, and the on-time sums decide differently from the
       neighbour's (a turn above 45 degrees, on-time first sum just short of the diagonal)
   * - top 100 (101 in the present draw)
     - ``corr_parity.sv:125``, branch 2's early ``first_q`` never added, so the early decision always
       takes the I axis
     - branch 2's peak is refined to the lag before, and the early sums decide on Q, where I would
       decide differently (first sum within the turn before 90 or 270 degrees)

Both branch mutants sit in ``u_branch0``, the branch that the branch-level check mutates, and the
parity run checks one window for each branch, that of field 1 (it ends 120 symbols after field 1's
sweep). Mutant 25 needs that window's peak on time and mutant 90 needs it on a neighbour, so they
cannot both be caught in ``parity``. We put 90 and top 100 there and 25 into ``window_edge``, whose
branch 0 already runs with both loops open and whose field syncs fall on the on-time samples.

The case change
---------------

The generator now lets a case give each antenna's down-converter a carrier offset of its own
(``offset_hz``), added to the receiver's. Only the antennas of branches 0 and 2, whose pilot loops
are open, get one, so every other branch sees the same stream as before.

.. list-table::
   :header-rows: 1

   * - case, branch
     - before
     - after
   * - ``parity``, 0
     - pilot loop open, antenna phase -30 degrees, shift 0.5 symbol
     - down-converter 26.3 kHz off, antenna phase 8 degrees, shift 0.54 symbol
   * - ``parity``, 2
     - both loops closed, antenna phase 0 degrees, shift 0.49 symbol
     - pilot loop open, down-converter 18 kHz off, antenna phase 40 degrees, shift 0.53 symbol
   * - ``window_edge``, 0
     - both loops open, antenna phase 170 degrees
     - down-converter 22.6 kHz off (seven field rates), antenna phase 96 degrees

The bench checks every found window's ``PEAK_PHASE`` against the last one's, within 14 degrees once
the branch tracks. Branch 0 of ``window_edge`` has two found windows, so its offset is a whole number
of field rates (3,234 Hz each at four segments a field) and both windows see the same phase. The
offsets of 22.6 and 26.3 kHz lie beyond the pilot loop's specified pull-in of 20 kHz, but no branch
pulls them in, since both loops that see them are open.

A first version put the offsets on the receivers' carriers. At 24 kHz branch 0 of ``parity``
refined to the lag before, and branch mutants 12 and 28 (the bank-1 capture and the lag-after
decision of ``corr_parity``) survived, since they need its lag after. At 26.3 kHz branch 0 refined to
the lag after again and the branch check caught everything but the known survivors. But branch 1 then
pulled the offset in with its loop closed and kept its peak on time, and top mutant 3 (``u_branch1``'s
held lag-before operand) survived, since it needs branch 1's lag before. The antennas' own offsets
keep branch 1 as it was.

The sums below come from the reference model's parity sums, recomputed from the codes that it feeds
them and with each mutant applied. We chose the settings with the model alone, by sweeping the
antenna phases, the shifts and the offsets. The settings are narrow, because the design's own
decision is wrong close by. Branch 0 of ``parity`` catches 90 at antenna phases of 7 to 9 degrees and
shifts of 0.53 to 0.55, with its on-time sums between 40.7 and 44.0 degrees, a window as wide as the
gap between neighbouring lags. At 24 kHz a setting with the on-time sums at 38.7 degrees kept the
on-time lag and gave the wrong parity. A change to these three antennas, the seed or the model needs
the sweep again.

.. list-table::
   :header-rows: 1

   * - run, branch, field
     - offset
     - first sum (I, Q)
     - middle sum (I, Q)
     - parity (right)
     - with the mutant
   * - ``parity``, 0, 1
     - +1 (refined)
     - -225, 212 (136.7 degrees)
     - -357, -59
     - 0 on I (0)
     - 
   * - 
     - 0 (on time)
     - 211, 192 (42.3 degrees)
     - -29, 329
     - 1 on I
     - 90: 1
   * - ``parity``, 2, 1
     - -1 (refined)
     - 83, 312 (75.1 degrees)
     - 91, -308
     - 1 on Q (1)
     - 100: 0 on I
   * - ``window_edge``, 0, 1
     - 0 (refined)
     - 259, 268 (46.0 degrees)
     - 43, -419
     - 1 on Q (1)
     - 25: ``first_i`` 283, 0 on I

In field 2 of ``window_edge`` the on-time first sum lies at 48.2 degrees and mutant 25's error gives
``first_i`` 259 against ``first_q`` 272, so only field 1 catches it there.

Runs and verdicts
-----------------

``make eco1-src eco1-cases ECO1_JOBS=4`` with the patch in ``eco/``, then in this work tree::

  signoff run signoff/vfe_branch_eco1.toml --only lock,design,bench,mutants -j 4 --out build/mut/branch -v
  signoff run signoff/vfe_top_eco1.toml --only lock,design,bench,mutants -j 4 --out build/mut/top -v

The lock, design and bench checks pass at both levels, with every one of the twelve runs passing.
The mutants are caught as expected::

  BENCH ERROR 394729.0 ns parity: field 1 branch 0: BR_STATUS 0016, expected 0012
  BENCH ERROR 417429.0 ns window_edge: field 1 branch 0: BR_STATUS 0012, expected 0016

The branch level draws the same 52 mutants as the main build's sign-off of ECO 1 (the before column),
since its RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - control logic
     - survivors left with no case or proof
   * - vfe_branch before
     - 27 of 30 (90%), 1 proved equivalent
     - 15 of 20 (75%), 1 proved equivalent
     - 25, 90, 97
   * - vfe_branch after
     - 28 of 30 (93.3%), 1 proved equivalent
     - 16 of 20 (80%), 1 proved equivalent
     - 97
   * - vfe_top, release 1.2's draw, before
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 100
   * - vfe_top, this draw, after
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 5 (below)

At the branch level only 25 and 90 change their verdict. Six caught mutants (10, 14, 21, 93, 95 and
109) are caught first by another run than before, which only says which run the check tried first.
The survivors 4, 29, 102, 104 and 107 keep the proofs of mutants-3 and mutants-4, and 97 stays out of
the bench's reach as mutants-4 explains.

The top's draw is not release 1.2's, because ECO 1 now holds the pilot gear, so the top mutants
carry other numbers than in mutants-3 and mutants-4. Top 100 of release 1.2's draw is 101 here, and
``parity`` catches it::

  BENCH ERROR 402069.0 ns parity: field 1 branch 2: BR_STATUS 0012, expected 0016

No sign-off of this draw on the old cases exists, so we ran each of its survivors (5, 6, 16, 26, 95
and 106) and 101 through all twelve runs on the main build's copy of ECO 1's cases, with the mutant
check's own compiled bench (``+signoff_mutant=N +cases=...``). All seven pass every run there, so no
mutant of this draw was lost and 101 is gained. The same bench fails ``parity`` with 101 on the new
cases, as above. Five of the survivors are release 1.2's, with their proofs or arithmetic: 6 is
release 1.2's 5, 16 is 15, 26 is 26, 95 is 95 and 106 is 105. Survivor 5 is new with the pilot gear
(``pilot_loop.sv:172``, bit 1 of the constant 15 inverted where ``u_branch1``'s tracking gain
saturates), and stays open.

Run time
--------

The two changed runs simulate as long as before (405 us for ``parity``, 1 ms for ``window_edge``),
since the cases keep their length. On a machine shared with other runs they took 0.90 and 2.31 s of
wall time in a first run against 0.93 and 2.47 s in the main build's sign-off, and 1.38 and 3.79 s in
the final run under a heavier load. ``make eco1-cases`` took 1 min 40 s to 2 min 10 s on four jobs against 1 min 46 s
before. The branch check's twelve runs took 36.2 s in all (31.5 s in the main build's sign-off) and
the top's 33.7 s (42.8 s in release 1.2's), against the sign-off's note that over 40 s slows its
gate-level and mutant checks. The mutant checks took 687 s (branch) and 915 s (top) on four cores.

What was not checked
--------------------

Coverage, gate-level simulation and the layout checks were not run, because the RTL, the netlists
and the layouts are unchanged. The release's own tests/cases are unchanged, since the patch applies
only to ECO 1's copy. The settings rest on the reference model, which the bench follows bit for bit
in every run, so the mutant decisions computed from its sums are those of the RTL. The probe that
computed them is not kept.
