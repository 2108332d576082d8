mutants-3: the survivors of the area recovery's draw
====================================================

The area recovery changed the vectoring unit, the sine and cosine generator, the timing loop, the
weight unit and the tracker grant, and the mutant check drew a new set at both levels. Before, at
commit 07c94ef, ``signoff run signoff/vfe_top.toml --only lock,design,bench,coverage,mutants -j 4``
left 7 survivors at the top, and the same run of ``signoff/vfe_branch.toml`` left 8 at the branch
level. Both passed their bars.

We answered one top survivor with a richer case of a locked run, and proved six more equivalent
(three at each level) with a short formal check each. One more is equivalent by arithmetic. The rest
stay open and are listed at the end with what was tried. Every locked bench run passes at both
levels with the new cases.

After the changes below, ``signoff run CONFIG --only lock,design,bench,mutants`` ran at both levels
on commit 3268240 (``-j 4`` at the top, ``-j 3`` at the branch level, so that the proofs could run
beside it). The bench and mutant checks passed at both::

  vfe_top     PASS  bench    16 of 16 items passed
              PASS  mutants  all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                             control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  vfe_branch  PASS  bench    15 of 15 items passed
              PASS  mutants  all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                             control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The sign-off still counts the mutants that we proved equivalent as survivors, since its own proof
gave up on them. The last column counts them as answered.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - control logic
     - survivors left with no case or proof
   * - vfe_top before
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 7
   * - vfe_top after
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 2 (100, 105)
   * - vfe_branch before
     - 27 of 30 (90%), 1 proved equivalent
     - 15 of 20 (75%), 1 proved equivalent
     - 8
   * - vfe_branch after
     - 27 of 30 (90%), 1 proved equivalent
     - 15 of 20 (75%), 1 proved equivalent
     - 5 (25, 90, 97, 102, 107)

Top survivor 1, caught by the drop case
---------------------------------------

The weight unit divides gain A by the sum of both gains in 15 restoring steps. The mutant reads bit 3
of the sum as 0 in the compare only, so a step whose shifted remainder lies up to 8 below the sum
subtracts when it should not, and the remainder wraps. With gains near 7,000 this needs gain B to
exceed gain A by 1 to 8 with bit 3 of the sum set, or a rarer remainder later in the division. The
weights that a receiver combines with in field 3 come from the peaks of field 2, and no case had such
a pair there (``drop`` had 7105 and 7105).

The drop case now runs both antennas at 40 dB with seed 923. Its field 2 peaks are 6956 and 6957,
whose sum 13,913 has bit 3 set. The division gives 8191 against 16383 in the mutant, and both
receivers' samples leave the model at once::

  BENCH ERROR 968164.2 ns drop: rx0 cycle 124404: sample 371 204 markers 11, the model gives 372 203 markers 11

We found the setting with the reference model alone, reading the peak gains that it writes for each
field. Of ten seeds of ``drift`` and ``drop`` at 30 dB none gave such a pair in field 2, because
the peaks vary by about 100 from field to field. At 40 dB they vary less, and the fourth seed gave one.

Equivalent mutants
------------------

Each proof below runs ``python3 tests/mutants/prove.py``, which writes the mutant into a copy of its
module and proves it against the original with sby (``abc pdr``), from reset and with resets at any
time after. ``prove.py --bad`` breaks one assumption or adds a visible change in the same way, and
each proof must then fail. It did, with a counterexample for each.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - proof
   * - top 26
     - ``ted_segment_sync.sv:67``, ``first`` written at every detector sample
     - ``ted_first``: both copies side by side, every output equal in every cycle, for any inputs
       (1 s). ``first`` is read only through a mean that ``mean_valid`` passes on, and that needs a
       first sample just before, which wrote ``first`` in both. The bad variant also lets a mean
       through after a second sample, and fails.
   * - top 15
     - ``timing_loop.sv:164``, bit 6 of ``held_seq`` inverted at its output, which also feeds its
       hold path
     - ``held_seq``: a shadow of the register with the inverted bit beside the original, and
       ``sym_seq`` taken from each, equal in every cycle while inputs come at least 4 cycles apart, as
       the loop's assertion states (7 s). The bit toggles in every cycle that it holds, and
       ``label_load`` comes 4 cycles after ``label_valid``, so the two inversions cancel. With inputs
       2 cycles apart the proof fails at step 15.
   * - top 95
     - ``fs_correlator.sv:628``, ``readback_addr`` loaded in every cycle but the request's
     - ``readback_addr``: a shadow of ``readback_addr`` loaded as in the mutant, equal to it in every
       cycle of a readback (pending or in flight), with the SRAMs giving any data (12 s). The
       branch's registers hold the window address from the bus request, a cycle before ``rd_req``,
       until the answer, and a request never comes while a readback is open or in the first cycle
       after reset. Without the held address it fails at step 3.
   * - branch 4
     - ``delay_buffer.sv:61``, ``word_done`` also on an on-time sample after an on-time sample
     - ``word_done``: the timing loop never gives two on-time samples in a row while its inputs come
       at least 4 cycles apart (9 s). The buffer's ``have_ontime`` is the flag of its last sample, so
       the mutant changes nothing. With the on-time flag forced high it fails.
   * - branch 29, 104
     - ``vfe_branch.sv:359``, ``peak_lag`` and ``locked`` never reset
     - ``lost_reset``: both registers copy a register that is reset, and a shadow of each without
       its reset equals it in every cycle out of reset (30 s). They differ only while the reset is
       asserted, and the proof fails when it checks those cycles too. The top leaves ``peak_lag``
       open and reads ``locked`` into ``strip_locked``, which the same reset holds, so no run at
       either level can see them.
   * - top 5
     - ``time_base.sv:258``, bit 0 of receiver 0's ``snap_wr_b`` inverted in ``filled_gap_b``
     - arithmetic, below

``filled_gap_b`` is read only while B is the reference or becomes it, which needs ``b_locked``.
``written_b`` counts the moves of B's write pointer from reset and stops at 511, and every gap is a
9-bit value, so once the count has stopped both compares give 1. B's branch writes one word per
symbol at the symbol's own address and locks at its third field sync. A field holds at least 4
segments (3,328 symbols, the least that ``FIELD_SEGMENTS`` allows), so the first and third field
syncs lie at least 6,656 symbols apart, and the pointer has moved far more than 511 times before the
lock. An alignment can jump the address, but only once a field. A two-copy proof of ``time_base`` with
that count as an assumption did not finish in 500 s, so only the arithmetic stands here.

What is left
------------

None of these has a case or a proof yet.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - state
   * - top 100
     - ``corr_parity.sv:125``, branch 2's early ``first_q`` never added
     - The early decision then always takes the I axis. A catch needs a peak refined to the lag
       before with the early first sum on the Q axis, where the pilot's share of the I sums, which
       the middle PN63 does not invert, decides the I axis wrongly. We searched the parity case with
       the model alone, branch 2's pilot loop open, its antenna phase from -101.5 to -45 degrees and
       its shift from 0.45 to 0.75 symbol (28 settings). At -55 degrees the early sums lie on the Q
       axis with the I decision wrong (first 17 363, middle 9 -355), but there the refinement always
       moves to the lag after or stays, never to the lag before.
   * - top 105
     - ``regbus_master.sv:133``, the register bus time-out never taken
     - Every target answers, and a window read waits for at most 64 cycles by the correlator's own
       assertion, so no run of the locked bench reaches the time-out. We have no proof of the whole
       path from the bus master to the correlator and back within 65 cycles.
   * - branch 25
     - ``corr_parity.sv:126``, bit 2 of the ``first_i`` sum inverted at every add of a +1 chip
     - Not equivalent, and not reached: each add moves the sum by 4, about 30 over a field sync,
       against first sums of 300 to 440 at the decided offset.
   * - branch 90
     - ``fs_correlator.sv:605``, ``parity_offset`` loaded only when a found peak meets an acquire or a
       candidate update
     - The parity then comes from a stale offset. It shows only where two offsets of one field sync
       decide differently, which needs the sums near an axis as for top 100.
   * - branch 97
     - ``timing_loop.sv:206``, ``tracking`` updated in every cycle but ``label_load``'s
     - ``tracking`` rises 3 cycles early once after each reset. The top reads it only through a
       status register, and the locked bench's reads fall in those 3 cycles in no run.
   * - branch 102
     - ``sram_256x32.sv:48``, a capture two edges after each write as well
     - A write leaves the macro's output alone, so the extra capture takes the last read's word
       again. Not proved, because the proof needs the SRAM model's read timing.
   * - branch 107
     - ``fs_correlator.sv:370``, bank 0 also read at every readback of bank 1
     - The extra read lands only in bank 0's capture register, and the correlator's assertions keep
       read-back data from landing while the neighbours are fetched. Not proved, for the same reason
       as branch 102.

Run time and what was not run
-----------------------------

The drop case keeps its length (138,603 cycles), and no other case changed. The runs took 40.5 s in
all at the top against 33.3 s before, on a machine shared with two other sign-off runs, and the drop
run alone took 3.9 s against 3.5 s. The sign-off notes that over 40 s slows gatesim and the mutant
check, so the figure should be read again on a quiet machine.

The lock check was N/A here, because the work tree has no lock beside it. The testbench, the twelve
runs and the sign-off files are unchanged against commit 07c94ef (``git diff 07c94ef -- tb design.json designs
signoff`` is empty). Coverage and gate-level simulation were not run. The proofs check each mutant in
its own module under the stated input rules, and the rules themselves rest on the RTL's assertions
and the interface page, which the bench checks but no proof covers.
