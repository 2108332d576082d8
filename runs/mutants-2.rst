mutants-2: the survivors of both draws answered
===============================================

Before, ``signoff run signoff/vfe_top.toml --only mutants -j 4`` and the same for
``signoff/vfe_branch.toml`` ran on commit 7686711. Each level caught 26 of its 30 drawn mutants
and 14 of its 20 in control logic, and 20 survived. After the changes below,
``signoff run CONFIG --only design,bench,coverage,mutants -j 4`` ran at both levels from a clean
checkout of commit 5f75964. Every check passed.

::

  vfe_top     PASS  mutants  all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                             control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
  vfe_branch  PASS  mutants  all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                             control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - control logic
     - lines
     - branches
   * - vfe_top before
     - 26 of 30 (86.7%)
     - 14 of 20 (70%)
     - 97.45% (1,986 of 2,038)
     - 97.41% (829 of 851)
   * - vfe_top after
     - 27 of 30 (90.0%)
     - 16 of 20 (80%)
     - 97.45% (1,986 of 2,038)
     - 97.65% (831 of 851)
   * - vfe_branch before
     - 26 of 30 (86.7%)
     - 14 of 20 (70%)
     - 97.86% (1,095 of 1,119)
     - 97.54% (437 of 448)
   * - vfe_branch after
     - 27 of 30 (90.0%)
     - 16 of 20 (80%)
     - 97.86% (1,095 of 1,119)
     - 97.99% (439 of 448)

The coverage figures before are those of the last whole sign-off of each level (signoff-top-2 and
signoff-branch-4, commit 366d7f2), whose bench is the one that mutants ran on here.

What catches the former survivors
---------------------------------

Seven of the twenty now fail a run. The rest are listed further down with the reason why no run can
catch them.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - what catches it
   * - top 3
     - ``comb_weight.sv:252``, bit 2 of receiver 1's single-branch cosine stuck at 0
     - ``delay_edge``: receiver 1's branch B at 75 degrees, where its cosine has that bit set, and its
       samples are compared with the model (``rx1 cycle 124464: sample 358 314 ..., the model gives
       359 314``). At 70 degrees the bit was 0.
   * - top 103
     - ``sram_256x32.sv:43``, ``read_done`` inverted in branch 1's correlator bank 0
     - the SRAM model with read data valid only from the edge after the read: the early capture takes
       the complement of the word (``PEAK_PHASE 7c61, expected about 0146``). The kit's model gives the
       data at the read edge, so the early capture was right.
   * - top 111
     - ``time_base.sv:445``, receiver 1's ``RX_DELAY`` loaded in every cycle
     - a core reset at the end of ``window_edge`` while both receivers combine. The gap and active
       registers have no reset, so the delay from before the reset comes back
       (``receiver status after core reset (0:023) reads fffc, expected 0000``).
   * - branch 28
     - ``corr_parity.sv:156``, the late parity decision inverted every cycle
     - ``parity``: branch 0 half a symbol off at 140 degrees, where the exact magnitude moves its peak
       to the lag after the candidate (``BR_STATUS 0016, expected 0012``)
   * - branch 92
     - ``fs_correlator.sv:359``, the window readback issued only while the correlator is busy
     - ``config``: ``CORR_WINDOW`` read before the streams start (``status after 30 edges (error 1)``)
   * - branch 108
     - ``branch_regs.sv:129``, the step load decoded from every write
     - ``drift``: every configuration register written again with its own value while the run follows
       the model (``receivers fed alike give samples in different cycles``)

Moving branch 0 of ``parity`` to the lag after took away its only open-loop decision at the on-time
offset. That let top mutant 12 (``corr_parity.sv:89``, the on-time first sums never added) pass in a
run on commit a292cd1. ``window_edge`` now runs branch 0 with both loops open at 170 degrees and
catches it again (``field 1 branch 0: BR_STATUS 0012, expected 0016``). The timing loop stays open
there, because its error detector sees the symbols inverted at that phase and pulls the samples away.

Survivors that no run can catch
-------------------------------

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - reason
   * - top 6
     - ``time_base.sv:258``, bit 0 of receiver 0's ``snap_wr_b`` inverted in ``filled_gap_b``
     - ``filled_gap_b`` counts only while B is the reference, and B becomes the reference only after it
       has locked, at least two fields after reset. By then ``written_b`` has stopped at 511, which is
       at least every 9-bit gap, so the flag is 1 either way.
   * - top 16
     - ``timing_loop.sv:141``, ``held_seq[6]`` inverted at its output
     - The inverted bit also feeds the register's hold path, so it toggles in every cycle that it
       holds. ``sym_seq`` takes ``held_seq`` exactly two cycles after each load (stage 3 to stage 5),
       when the two inversions cancel. A second load in between needs inputs less than 4 cycles apart,
       which the timing loop's assertion rules out.
   * - top 26
     - ``ted_segment_sync.sv:67``, ``first`` written at every detector sample
     - ``first`` is read only at a second sample whose sample before was a first one, which wrote
       ``first`` in both designs, and a mean from any other pair is never used (``mean_valid``).
   * - top 93
     - ``fs_correlator.sv:582``, ``readback_addr`` loaded in every cycle but the request's
     - It follows the branch's bus address register, which the bus master loads one request at a time.
       That register holds the requested address from a cycle before the request until after the
       answer, so the readback reads the same address.
   * - top 94
     - ``timing_loop.sv:164``, ``held_seq`` loaded in every cycle
     - ``sym_seq`` takes it five cycles after the issue, and ``issued_seq`` changes again no earlier
       than the next issue, 4 or more cycles later, so the value taken is the same.
   * - top 99
     - ``corr_parity.sv:125``, the early offset's ``first_q`` never added, in branch 2
     - The early decision then always takes the I axis. Only branch 2 of ``parity`` uses the early
       offset, and there the I axis decides alike. A catch needs the early first sum within a few
       degrees of the Q axis at a peak refined to the lag before. A search over branch 2's phase and
       shift with its pilot loop open found the lag before only 5 or more degrees off that axis,
       because the approximate magnitude's error, which moves the peak, vanishes on the axes.
   * - top 105
     - ``regbus_master.sv:133``, the register bus time-out never taken
     - The time-out answers a target that never answers. Registers answer in two cycles and
       ``CORR_WINDOW`` within about 20, since a readback waits at most for one symbol's pipeline and
       the fetch of a window result. Nothing within the interface rules reaches 65 cycles.
   * - branch 4
     - ``delay_buffer.sv:61``, ``word_done`` also on an on-time sample after an on-time sample
     - The timing loop's samples alternate on-time and midway from reset (the symbol counter toggles
       ``half`` at every issue), so that case never comes.
   * - branch 25
     - ``corr_parity.sv:126``, bit 2 of the on-time ``first_i`` sum inverted at every add of a +1 chip
     - Each add moves the sum by 4, about 30 over the field sync against sums of about 440, so no
       decision turns. A catch needs an on-time first sum near zero on its larger axis, which no field
       sync gives.
   * - branch 29, 103
     - ``vfe_branch.sv:359``, ``peak_lag`` and ``locked`` never reset
     - Both copy a register that is reset, in every cycle, so they differ only between the reset's
       assertion and the next clock edge. The top leaves ``peak_lag`` open, and its only reader of
       ``locked`` is reset by the same reset.
   * - branch 90
     - ``fs_correlator.sv:559``, ``parity_offset`` never loaded
     - The parity then always comes from the candidate's own sums. With one path an antenna, the sums
       at the candidate and its neighbours come from the same field sync and decide alike, in every
       window of every case.
   * - branch 101
     - ``sram_256x32.sv:48``, a capture two edges after each write as well
     - A write leaves the macro's output alone, so the extra capture takes the last read's word again.
       A correlator bank is never read in the cycle after a write, so no read is taken early either.
   * - branch 106
     - ``fs_correlator.sv:370``, bank 0 also read at every odd-lag readback
     - The extra read's word is never used, and it is issued only while the correlator is idle, so it
       meets no write or fetch.

Most of these change nothing while the inputs keep the rules that the RTL's assertions state, or
act only inside a reset cycle, which the sign-off's proofs from any input do not assume. The
``[[mutants.keep]]`` setting names a whole module, and every module above holds mutants that the runs
do catch, so none of these reasons is entered there.

Run time and what was not run
-----------------------------

The new checks add about 1,900 cycles to the twelve runs (``config`` +274, ``reset_both`` +424,
``window_edge`` +1,167), about 0.14%. The bench check's runs took 36.1 s at the top and 39.8 s at the
branch level, on a machine shared with other jobs. The SRAM model passes every run at both levels.
Gate-level simulation, which also takes the new SRAM model, was not run. The parity and
``delay_edge`` settings rest on the model's deterministic results for those seeds, so a change of
the stimulus generator for those cases must be checked against the same figures again.
