mutants-4: the open survivors of release 1.1's draw
===================================================

Release 1.1's mutant draw left seven survivors with neither a case nor a proof (mutants-3). This
record answers three of them with formal proofs. Top 105 is proved in three parts, and branch 107
and 102 each with one correlator and a shadow of the mutated bank beside it, on a formal model of
the SRAM macros' read timing. The other four stay open, and the reasons are given below. No case
changed, so the locked bench runs, their time and the sign-off's counts are as mutants-3 gives them
(top 27 of 30 and 17 of 20, branch 27 of 30 and 15 of 20). The top's numbers here are those of
release 1.1's draw. From release 1.3 on the pilot gear adds a mutant, and mutants-5 maps the numbers.

All proofs run with ``python3 tests/mutants/prove.py`` (sby, ``abc pdr``), from reset and with resets
at any time after. ``prove.py --bad`` breaks one assumption, widens one bound or adds a visible
change in each, and each proof must then fail.

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - after
   * - top 105
     - open
     - proved by parts (``regbus_corr``, ``regbus_branch``, ``regbus_master``)
   * - branch 107
     - open
     - proved (``readback_bank``)
   * - branch 102
     - open
     - proved (``write_capture``)
   * - top 100, branch 25, 90, 97
     - open
     - open

Top survivor 105, the register bus time-out
-------------------------------------------

The mutant never takes the bus master's time-out, so ``ack`` waits for an answer however long it
takes. It differs from the original only if a target has not answered 65 cycles after its request.
The correlator's own assertion gives 64 cycles from ``rd_req`` to ``rd_ack``, and a branch adds four
register stages, so that bound alone was not enough. We proved a tighter one and carried it up in
three parts. Each part assumes only what the part below proved, an RTL assertion, or the sign-off's
hold of ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - proof
     - shows
     - assumes
     - time
     - bad variant
   * - ``regbus_corr``
     - ``fs_correlator`` answers a window read within 24 cycles of ``rd_req``, and only while it is
       open
     - on-time samples at least 8 cycles apart and no read while one is open (the correlator's own
       assertions); the correlation and the SRAM data are left free
     - 6 s
     - samples 2 cycles apart, fails at step 26
   * - ``regbus_branch``
     - ``vfe_branch`` answers a bus access within 28 cycles of ``rb_req``, and only while it is open
     - the correlator as the first part leaves it (``corr_answer_bound.sv``), the rest of the branch
       as written; one access at a time
     - 2 s
     - a bound of 27, fails at step 29
   * - ``regbus_master``
     - ``regbus_master`` with the mutant equals the original at every output in every cycle, and
       never requests a branch while that branch's access is open
     - each branch as the second part leaves it, the top registers as written, a target of 0 to 4
       (the master's own assertion; ``req_target`` is read only when a request is taken)
     - 42 s
     - a branch bound of 66, fails at step 71 with ``ack`` different

A read of the window in the first part waits while the sample pipeline or the fetch of a window
result is busy, then for the four read-back cycles. 24 is a bound that the proof closed in seconds,
and 21 had not closed after half an hour, so we kept 24. With the branch at 28, an answer reaches
the master as ``reply_valid`` by ``wait_count`` 29, far inside 65. The master proof starts both copies
from zeros, as the sign-off's own proof does, since the bus and answer registers have no reset.

Branch survivors 107 and 102 on the SRAM model
----------------------------------------------

``tests/mutants/sram_formal.sv`` models the macro as the wrappers assume it. A read at one edge gives
any value until the next edge, and the read word from then on until the next read. A write leaves
the output alone. The clock gate is a latch on the low phase, so the capture registers behind it load
exactly when ``capture_due`` is high, and the proof runs on a free clock (``multiclock on``). The stub
of the earlier proofs passes the clock, which would hide the 102 mutant altogether.

Both mutants change only when a bank's capture register loads, so each proof runs one correlator as
written and builds the mutated bank beside it as a shadow. Every cycle in which the correlator takes
that bank's read data must find the real and the shadow capture register equal. These cycles are
``fetch[4]`` for the peak's bank, ``fetch[5]`` and ``fetch[6]`` for the neighbours' bank, and
``readback_flight[3]`` for the bank that ``readback_addr[1]`` names, and nothing else reads
``bank_rdata``. While the taken words are equal, the mutant's every other register follows the
original's, so its outputs are equal too. The correlation chain is cut (``chain_free.sv``), and the
input rules are the correlator's own assertions and those of top survivor 95 (on-time samples at
least 8 cycles apart, one read at a time with its address held).

.. list-table::
   :header-rows: 1

   * - proof
     - shadow
     - also checked
     - time
     - bad variant
   * - ``readback_bank`` (107)
     - bank 0's port registers as the mutant drives them, its macro output and capture register. The
       shadow output is the real macro's from the edge where a read that both ports made settles, and
       any value after a read of the shadow's own.
     - the real port's accesses are the shadow's, writes the same, and the shadow makes no access in
       the cycle after a read
     - 5 s
     - read-back data taken from bank 0 at every read-back, fails at step 13
   * - ``write_capture`` (102)
     - bank 1's ``read_done``, ``capture_due`` and capture register as the mutant times them, with the
       real macro output
     - the mutant's bank 1 makes no access in the cycle after a write
     - 6 s
     - the shadow captures one edge early, fails at step 13

For 107 the wrapper's assertion of no access in the cycle after a read is assumed for the
original's bank 0. Without it, the equality of the taken words closed within a minute, but the same
assertion for the shadow ran 7 minutes without an answer. Its proof most likely needs the field's
position counters, which keep a new window from writing right after a neighbour's fetch. The RTL
assertion states that, and the bench checks it. Helper invariants on the capture timing did not
close it either. k-induction (``smtbmc`` with Yices, depth 12) failed its induction step, most likely
because on a free clock a run of steps can hold no clock edge at all. With the assumption the proof
closed in 5 s, and the helpers were dropped.

The extra read of 107 lands in bank 0's capture register 4 cycles after the read-back is issued.
A read-back is never issued while the sample pipeline or ``fetch[0]`` to ``fetch[3]`` runs, so that
word is replaced by the fetch's own reads before ``fetch[4]`` takes it. The extra capture of 102 takes
the macro output two edges after a write, which still holds the last read word that the register took
already.

The two-copy proof ``sram_readback`` did not finish in 15 minutes and is superseded, so it was
removed with its wrapper and prove.py's pending entries.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - survivor
     - why
   * - top 100, branch 25, 90
     - Not equivalent, and caught only by a peak whose parity sums lie near an axis, which mutants-3's
       search of the parity case did not find. No new case was tried here.
   * - branch 97
     - Not equivalent, and not reached by the locked bench (below).

Branch survivor 97
~~~~~~~~~~~~~~~~~~

The interpolator gives ``label_valid`` at stage 3 of a sample, ``label_load`` at stage 7 and
``out_valid`` at stage 8. ``held_aligned`` loads at stage 3, and the mutant moves it into ``tracking``
at stage 4 instead of stage 7, so ``tracking`` reads 1 three cycles early at the first aligned label
after each reset, and is sticky from then on. The symbol markers are taken with ``out_valid``, where
both versions agree, so only ``BR_STATUS`` can show the difference.

The testbench reads ``BR_STATUS`` in two places. ``check_register_set`` (``tb/vfe_tb.sv`` lines
1697 to 1712, called at 1951 to 1953) reads it at power-up, before any stream, where ``tracking`` is 0
in both. ``check_branch`` (line 602) reads it once a field from ``sweep_field`` (lines 786 to 791),
at ``sweep_time`` (lines 793 to 800), which is 720 symbols after the latest field sync of the field.
A branch's alignment follows its window result, ``TAPS`` + 258 = 322 symbols after its own field
sync, and no branch's sync comes after the latest one, so every read comes about 398 symbols
(4,776 cycles) or more after the rise, and the field before's read lies most of a field earlier.
After a core reset the first alignment again follows a window result, at the same distance. Register
rewrites (line 1369) leave ``BR_STATUS`` out, and the reset checks read other registers. The read
time is set by the locked bench relative to the field syncs, so whatever syncs a case in
``model/gen_cases.py`` gives, the rise and the read move together. No case can therefore catch 97, and a proof cannot
answer it because it is not equivalent.

Checks run
----------

``python3 tests/mutants/prove.py`` passed all ten proofs in 80 s, one after another, and ``--bad``
failed each of them in 2 min 23 s. The testbench, the cases, design.json and the sign-off files are unchanged, so
the bench and mutant checks were not run again. The bad variants of both new proofs fail through the
read-back path. No bad variant reaches the fetch path, whose shortest run from reset holds a whole
512-lag window, so the fetch cycles are covered only by the passing proofs.
