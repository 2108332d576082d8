pilot-gear-2: the pilot loop's gear in ECO 1
============================================

The pilot loop's gear of run pilot-gear-1 now ships in ECO 1, as a patch of its own
(``eco/eco1_pilot.patch``) and as a second gear in the partition's netlist edit. Every field run passes
on the patched RTL, the run at 48 units per level unit with a worst block of 0.348 against 65 blocks
over the bound before, and ``vfe_branch_eco1`` gives SIGNOFF PASS on the edited database with setup at
+0.215 ns.

Review and the lock
-------------------

The prototype counted 2,048 errors from the last start frequency load, reset or re-close. A review of
the plan (rows E1 to E11 of the design review) found that a pull-in that starts late then ends on the
tracking gains: a load written before the tuner settles, an antenna that comes back after a fade, and
an acquisition restart. On the tracking shifts a 20 kHz pull-in at 28 units takes about four times as
long, some 9,600 symbols against the 3,000 allowed. The gear therefore also holds while the
correlator's lock is low. The lock needs found field syncs, and those need the carrier in, so the
count starts after every pull-in. In the RTL the hold is ``freq_load | ~loop_closed | ~locked``, with
``locked`` the correlator's lock register.

The branch model used to run the pilot loop over the whole stream before the rest of the branch. The
gear now depends on the lock, which depends on the loop's own output, so ``model/vfe.py`` runs the
loop a sample at a time (``PilotLoop`` in ``model/pilot.py``) as the cycles come, and answers the gear's
question from the lock it has recorded. A sample's rotated value is due 16 cycles after it arrives, and
the gear decisions it depends on lie at least 18 cycles back, so the lock is always known in time.
``run_loop`` now runs the same class, locked throughout, and gives the same results bit for bit as
before on four test streams with and without a switch.

The edit
--------

``flow/scripts/eco1_branch.tcl`` builds both gears with the same procedures: the count and the gear
flop under the names that synthesis gives them, the count's increment, clear and compare, and each
filter gain bit as a sum of products in the programmed bits and the gear flop. The pilot loop's integral
gain needs a product of five literals, and IHP's widest NAND has four inputs, so an AND gate stands
ahead of that NAND. The hold reads ``u_regs.pilot_closed``, ``u_corr.locked`` and ``u_regs.freq_load``.

::

    Gear of the timing loop: tracking gains after 32 errors, offsets p +1, i +3
    Gear of the pilot loop: tracking gains after 2048 errors, offsets p +1, i +1
    Gain loads of the timing filter to move: 118
    Gain loads of the pilot filter to move: 109
    Gear: 209 cells, 19 of them registers
    Scan chain 7: 19 registers after u_timing.u_weights.m1\[12\]$_DFFE_PP_, now 576
    == slow corner, vfe_branch_func worst slack max -1.157 worst slack min 0.159   (after the edit)
    == slow corner, vfe_branch_func worst slack max 0.214 worst slack min 0.159    (after the repairs)
    == fast corner, vfe_branch_func worst slack max 1.018 worst slack min 0.050

.. list-table:: The partition's ECO, release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - timing gear (release 1.2)
     - both gears
   * - cells of the edit / of the repairs
     - 100 / 49
     - 209 / 57
   * - new registers, chain 7 length
     - 7, 564
     - 19, 576
   * - sign-off setup / hold (ns)
     - +0.172 / +0.050
     - +0.215 / +0.050
   * - power on the workload, typical corner (mW)
     - 33.7
     - 33.8
   * - placed cells of the partition
     - 31,060
     - 31,177
   * - synthesized cells of the patched RTL (reference netlist)
     - 26,784
     - 26,774
   * - line and branch coverage (%)
     - 97.8, 97.9
     - 97.9, 97.6
   * - mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20 (the same survivors)

The ``cells_added`` goal of ``signoff/vfe_branch_eco1.toml`` goes from 160 to 290. The fresh synthesis
has fewer cells than release 1.2's although it holds more logic, which is synthesis's own variation;
it serves only as the reference. ``make equivalence-eco1-branch`` proves the edited netlist equal to the
patched RTL, and ``make equivalence-eco1-top`` the top's. At the top nothing changes but the merged
partition: the top's ECO gives +0.382 / +0.094 ns as before, and flat timing passes (slow setup
+0.215 ns, fast hold +0.034 ns, insertion 3.32 ns and skew 0.676 ns at the slow corner against 0.665
before and the limit of 0.7).

Hand-off views (handoff-6)
--------------------------

``make handoff`` wrote the views again from the new partition and the unchanged top. The abstract,
pins, SDC files and clock arrivals are byte for byte those of handoff-5. The timing models move by up
to 15 ps on the setup of ``scan_en`` and 3 ps on the scan outputs, the scan description has chain 7 of
each partition at 576 flops, and the model check passes at all three corners with the largest
difference 8.9 ps at ``scan_out[29]`` (slow corner). The views are committed under ``handoff/``.

Field runs
----------

``make field-runs FIELD_JOBS=5`` on the patched copy, and the 40-unit variant after it. Worst waveform
block of output field 3, bound 0.45:

.. list-table::
   :header-rows: 1

   * - run
     - units
     - timing gear alone (release-3, pilot-gear-1)
     - both gears, rx0 and rx1
   * - ``field_fast``
     - 32
     - 0.404
     - 0.217, 0.233
   * - ``field_slow``
     - 32
     - 0.381
     - 0.218, 0.263
   * - ``field_dead``
     - 32
     - 0.365
     - 0.220, 0.224
   * - ``field_fast.low``
     - 28
     - 0.348
     - 0.192, 0.209
   * - ``field_fast.level40``
     - 40
     - 0.518, 3 blocks over
     - 0.268, 0.274
   * - ``field_fast.high``
     - 48
     - 0.660, 65 blocks over
     - 0.348, 0.346

Every branch pulls in within 2 to 5 segments with no sample past 0.45 symbol. The figures are those
of the prototype within 0.001, because the switch falls in field 0 or 1 either way, long before the
output field that is judged.

Other checks
------------

The top-level testbench passes all 16 items on the patched RTL with its cases generated again from the
patched model. In a copy of the model that logged the gear's errors, 28 of the 36 branches of the nine
cases reach the tracking gains, the drift case's four among them, and seven branches of four cases
(``delay_edge``, ``traffic``, ``window_edge``, ``workload``) have a detector error within one cycle of
a lock edge. A lock one cycle off in the model would move those branches' switch by
one error, and the bench compares their output bit for bit, so the model's lock cycle agrees with the
RTL's there. The pilot gear's mutants in the sign-off draw are caught. The unit bench of the pilot loop
(run eco1-unit-2) drives the lock, loads, open loops and gain writes around the switch.

Mutants
-------

The branch's draw is that of release 1.2, with the same verdicts (27 of 30 and 15 of 20 caught, the
same survivors). The top's draw takes one mutant in the pilot gear, so its numbers from 5 on move up
by one, and that mutant survives: number 5 sets the tracking integral shift's saturated value to 13 in
place of 15. It is not equivalent, and the locked bench cannot reach it, because no run writes
``PILOT_GAIN`` other than with the value it holds (0x00D6), whose tracking integral shift of 14 never
saturates. The pilot gear's unit bench catches it (break ``pilot-22`` of ``make eco1-unit-negative``,
at the 2,049th error after a hold with an integral shift of 15)::

    negative pilot-22: caught (the tracking integral gain held at 13 in place of 15, which the locked bench never reaches)
      UNIT pilot_loop FAIL 83988 errors (497 from the gear count), 181224 samples; first: pilot: cycle 395486: filter gains 15 13, model 15 15

The top therefore catches 26 of 30 and 17 of 20 (27 of 30 in release 1.2). The other survivors are
release 1.2's under their new numbers: 6, 16, 26, 95 and 106 have their proofs (mutants-4 and
before), and 101 (100 before) has neither a case nor a proof.

Not checked
-----------

Which of those errors fall in the rise's own cycle or the one before, where a shift of one cycle
shows, was not logged. A carrier step while tracking, and a dead antenna that stays dead
long enough for the integrator to wander far (design review, E2), are in no run. The alternative
tracking offsets of 1 and 2 (row E6) were not run.
