mutants-4: the open survivors of release 1.1's draw
===================================================

Release 1.1's mutant draw left seven survivors with neither a case nor a proof (mutants-3). This
record answers one of them, top 105, with a formal proof in three parts. It also gives a formal model
of the SRAM macros' read timing and a two-copy set-up for branch 107, which has not finished. The
other five stay open, and the reasons are given below. No case changed, so the locked bench runs,
their time and the sign-off's counts are as mutants-3 gives them (top 27 of 30 and 17 of 20, branch
27 of 30 and 15 of 20).

All proofs run with ``python3 tests/mutants/prove.py`` (sby, ``abc pdr``), from reset and with resets
at any time after. ``prove.py --bad`` breaks one assumption or widens one bound in each, and each
proof must then fail.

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
     - open, SRAM model and two-copy proof set up (``sram_readback``, pending)
   * - top 100, branch 25, 90, 97, 102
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

Branch survivor 107 and the SRAM model
--------------------------------------

``tests/mutants/sram_formal.sv`` models the macro as the wrappers assume it. A read at one edge gives
any value until the next edge, and the read word from then on until the next read. A write leaves
the output alone. The clock gate is a latch on the low phase, so the capture registers behind it load
exactly when ``capture_due`` is high, and the proof runs on a free clock (``multiclock on``). The stub
of the earlier proofs passes the clock, which would hide the 102 mutant altogether.

``sram_readback`` runs the original correlator beside a copy with the 107 mutant. The word is left
free in each copy, and the wrapper ties both copies' macro outputs where both copies read the same
address at the same edge and the word has settled. That holds while the copies' writes are equal,
which the wrapper checks with the outputs. The correlation chain is cut (``chain_free.sv``) and its
output tied between the copies, whose chain inputs are checked equal too. The wrapper reads signals
inside both copies, so it is read with the RTL, and prove.py drops the RTL's concurrent assertions
from its copies for this proof.

The proof did not finish. ``abc pdr`` ran 15 minutes without an answer, and the bad variant, which
takes read-back data from bank 0 in the mutant copy, gave no counterexample in 400 s either. A bounded
check (``smtbmc`` with Yices) found no difference up to step 26, which covers the first read-back
after reset. The entry is marked pending, so prove.py runs it only when named:
``python3 tests/mutants/prove.py sram_readback``. Branch 102 is the same problem with the mutant in
``sram_256x32`` of bank 1, and would take the same wrapper with that copy. Ways to make it finish are
a single copy with a shadow of bank 0's port, which needs no tie between copies, or a
k-induction engine with the copies' register equalities stated as assertions.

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
     - Not equivalent, since ``tracking`` rises 3 cycles early after each reset and the status
       register shows it, so no proof can answer it. The locked bench reads ``BR_STATUS`` once a
       field, after the window result and over the control clock's crossing, while ``tracking``
       rises at the alignment that the same result starts. We tried no case for it.
   * - branch 102
     - As branch 107 above.
   * - branch 107
     - Set up, not finished (above).

Checks run
----------

``python3 tests/mutants/prove.py`` passed every proof that is not pending, the five earlier ones
among them, and ``--bad`` failed each of the three new ones. The testbench, the cases, design.json
and the sign-off files are unchanged, so the bench and mutant checks were not run again.
