Design review
=============

The plan was reviewed twice by engineers who had no part in it and worked concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification, and the test or run that
covers it. Rows R1 to R13 come from the first review, rows S1 to S4 from the second, rows W1 onwards from the
work on the specification, and rows V1 to V8 from the review of the signed-off layouts of commit
366d7f2. Rows A1 to A5 come from the review of the size section's plan for release 1.1, and rows B1 to
B4 from the review of the detailed plan that followed it, which looked for faults between the changed
units. Rows C1 to C5 come from the review of ECO 1's plan (the timing loop's gear shift and the ECOs
that carry it), and rows D1 onwards from a second, independent review of the gear's plan. Rows E1 to E11 come from the
review of the pilot loop's gear plan for release 1.3, and rows F1 to F5 from the review of the fade plan
for revision 2.0, which worked antenna fades through the timing loop, pilot loop and receiver chapters.
Rows G1 to G10 come from a second review of the fade plan, given only the requirements and the plan
with F1 to F5 fixed. Run names are the testbench runs of the verification page (``test=NAME``), field
runs are named ``field_fast.NAME`` (``make field-runs``), and the unit benches run with ``make
unit-tests``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rows repeat every 3.78 um, so one cell rail in four falls too close to a reserved Metal5 track for
       a via stack, at both levels. The stock track script would also put Metal5 at 0.48 um and block 3
       tracks in 7.
     - critical
     - Metal5 tracks at 0.42 um. Blocked rails reach the grid through a via stack moved by a Metal2 jog
       into the free band.
     - rules check and rail-connection script at both levels (layout)
   * - R2
     - The SRAM strip (1,618 um side by side) is wider than a 1,250 um partition, and rotating the SRAMs
       turns their pins sideways and their Metal4 supply pins parallel to the Metal5 straps.
     - major
     - Partitions about 1,700 x 700 um with the SRAMs unrotated in one strip on the inner edge, die about
       3.7 x 1.6 mm.
     - floorplan check script in CI; placed timing of the far partition's outputs
   * - R3
     - Phase tracker latency ignores the wait for the next sample, so an error that just misses a sample
       reaches the output 14 to 16 cycles later.
     - critical
     - Small-angle correction in the rotator's last stage and a regular 6-cycle output cadence, 10 cycles
       worst case.
     - the tracker's latency assertion in every run; the bench measures the bound at the ports at 14
       arrival phases in ``test=workload``, ``test=drift``, ``test=drop`` and ``test=lock_loss``
   * - R4
     - A once-per-segment timing detector cannot meet the 15-cycle loop bound.
     - major
     - Zero-crossing detector on the midway sample of each segment-sync transition, an update after each.
     - timing loop latency assertion, all runs
   * - R5
     - Delay-buffer writes follow the branch's own grid and can fall in the cycle after a read.
     - major
     - Reads take priority. A write that would follow a read waits one cycle in a one-word register.
     - wrapper assertion; ``test=drift``
   * - R6
     - A dead antenna A stays the reference and drains receiver B's buffer.
     - major
     - The reference is a branch with confirmed lock, and a branch whose gap leaves its bounds gets weight
       zero at once.
     - ``test=dead_antenna``, ``test=lock_loss``
   * - R7
     - A one-sided reset corrupts the handshake (a write of 0x0000 to address 0, or a cleared response
       returned as good).
     - major
     - Request and response data registers are loaded only while idle and never reset by the other
       domain. An error status is returned if the core was reset during the transfer.
     - ``test=reset_core``, ``test=reset_ctrl``, ``test=reset_both``
   * - R8
     - A delay difference at the buffer's edge combines symbols 512 apart, and a peak at lag 0 reads lag
       511 as its neighbour.
     - major
     - Combine only where both gaps stay within 2 to 510 symbols after being placed within 4 to 508 (see
       S3 and W2), and a peak at lag 0 or 511 counts as not found.
     - ``test=delay_edge``, ``test=window_edge``
   * - R9
     - A gated correlator chain leaves stale sums in lags 0 to TAPS-2.
     - minor
     - The chain shifts every symbol. Only the SRAM writes and the running maximum are windowed.
     - ``test=window_edge``
   * - R10
     - A throughput figure read from a stimulus at the true ATSC rate fails or passes for the wrong
       reason.
     - minor
     - The workload's transmitter runs at exactly ``core_clk``/12, and every run checks that the output
       count is two thirds of the input count within one sample.
     - ``test=workload`` and every run
   * - R11
     - Field parity has no source.
     - minor
     - A 63-chip sign detector on the middle PN63 in each branch.
     - ``test=parity``
   * - R12
     - SRAM hold is understated (0.94 to 1.38 ns at the slow corner).
     - minor
     - Hold budget of 1.0 to 1.4 ns, with room for delay cells beside the SRAM pins.
     - hold at slow and fast in the whole sign-off run
   * - R13
     - Eight fixed scan chains cannot hold 256 taps.
     - minor
     - The chain count follows the flop count at the chosen ``TAPS``.
     - chain-length check of the placed floorplan at both levels; the scan shift simulation is not
       written yet
   * - S1
     - A sign-multiplied pilot phase detector is stable at 0 and 180 degrees. From 170 degrees the loop
       settles at 180, which reverses the segment-sync pattern, the timing error and the field parity.
     - major
     - The phase detector uses the rotated Q alone, because the pilot is a known positive DC term, so
       180 degrees is an unstable point. The parity detector compares the middle PN63 with the first one,
       which does not depend on the carrier phase.
     - ``test=parity`` (pilot starting at 170 degrees)
   * - S2
     - A lag counted from the top's strobe can change by one symbol between fields when the delay has
       not, and the read offset then moves by one symbol.
     - major
     - Each branch reports the age of its field-sync symbol in written symbols. The time base aligns the
       read pointers once from the ages and the present gap, and otherwise only increments them.
     - ``test=drift``, ``test=workload`` (symbol decisions on the combined output)
   * - S3
     - When the second antenna locks, no single reference gap serves delay differences of both signs up
       to 508, so a live read pointer would have to jump.
     - major
     - The reference gap is 256 at first lock and a live read pointer never jumps. The other branch is
       aligned only where its gap against the reference at home lies within 4 to 508, which covers
       differences of up to 252 symbols either way. The requirements ask for no wider range.
     - ``test=delay_edge``
   * - S4
     - Dropping one branch at once leaves the other at half weight until the next field boundary, a 6 dB
       step at the equalizer.
     - major
     - When a branch's weight is set to zero at once, the other branch gets the single-branch weight on the
       same combined sample.
     - ``test=drop``
   * - W1
     - The midway sample of a segment-sync transition is not zero at the right phase. The pilot's DC term
       and the sync pattern's own intersymbol interference put about a quarter symbol of bias on both
       transitions, and the loop then pulls in slowly and settles off phase.
     - major
     - The detector subtracts a running estimate of the transitions' mean, updated once per segment.
     - timing loop model self-test at +-100 ppm; ``test=workload``
   * - W2
     - A gap read at the snapshot moves by one symbol with the timing of the branch's write, and a branch
       can settle one symbol off the gap it was placed at. A reference at ``REF_GAP`` 4 or 508, or a
       branch aligned 252 symbols either way, was dropped and sent back to acquisition while healthy.
     - major
     - Home and the alignment place a branch within 4 to 508, and it is kept within 2 to 510, which is
       safe for the buffer. The alignment is judged on the gap against home, so the reference's own
       reading does not move the other branch's bounds (receiver chapter, Symbol decision).
     - the timebase unit bench; the receiver self-test's late-sample runs
   * - W3
     - The time base's withdrawal of a branch whose field sync moved did not reach the weight unit, so
       the branch came back at the next field boundary on weights from before the move.
     - major
     - The withdrawal strobes ``recentre_X``, which clears the branch's settled and ready bits unless its
       latest found window was settled (receiver chapter, Symbol decision and Weight unit).
     - the weight and timebase unit benches; the receiver self-test's delay steps;
       ``field_fast.delay_step``
   * - V1
     - ``core_clk`` of ``vfe_top`` was a Metal3 pin, so the chip's clock reached the block on Metal3
       against the rule that clock nets above the leaf level use only Metal4 and Metal5. The rules check
       exempted a level's own ports.
     - major
     - ``core_clk`` is a Metal5 pin midway between two reserved tracks. ``ctrl_clk`` and the partition's
       ``core_clk`` were already on Metal4. The rules check counts a level's own clock ports as clock
       shapes.
     - rules check at both levels (``make signoff``, ``make handoff``), its negative case with the old
       Metal3 pin (``make ci-checks``), ``runs/route-top-7.rst``
   * - V2
     - No run had seen the reset field length of 313 segments, a timing loop acquiring from an arbitrary
       sampling phase, or rates beyond 20 ppm.
     - major
     - The timing loop chapter states the rate range (+-200 ppm) and the pull-in (within 8 segments from a
       quarter symbol off).
     - ``make field-runs``: ``field_fast``, ``field_slow``, ``field_dead`` (``runs/field-1.rst``).
       ``field_fast`` misses by two waveform blocks and is listed in ``signoff/pending``
   * - V3
     - The dead-antenna run delivered late samples on a regular grid that the interface did not state.
     - minor
     - The interface states the down-converter's spacing (4 to 8 cycles), lateness (0 to 3 cycles) and
       long-term rate.
     - ``test=dead_antenna`` and the field runs drive an irregular pattern within that statement
   * - V4
     - Four of 30 mutants survived at each level.
     - minor
     - The bench simulates the SRAMs with the read timing that the wrappers assume, reads every receiver
       register back after each core reset, reads the correlation windows while idle, writes the
       configuration registers again with their own values, and gains cases for the lag after the
       candidate. The mutants that still survive are written up one by one with the reason each cannot
       change what the ports show.
     - sign-off mutants check at both levels, 27 of 30 caught at each (``runs/mutants-2.rst``)
   * - V5
     - The top's ``[[retimed]]`` entry covered every register of both weight units.
     - minor
     - Both levels' entries list exactly the registers that fail name pairing.
     - sign-off ``rtl`` check (``runs/retimed-1.rst``)
   * - V6
     - The Makefile's stages followed file dates, so a fresh checkout over a kept build redid every stage.
     - minor
     - Each stage is keyed on a hash of its inputs' content.
     - ``runs/stages-1.rst``
   * - V7
     - The branch and top route, clock and post-tree scripts were near-copies.
     - minor
     - One level-neutral set, with each level's figures in its settings.
     - both levels rebuilt on it (``runs/route-branch-7.rst``, ``runs/route-top-7.rst``)
   * - V8
     - The run records had no picture a reviewer could read and no path lists.
     - minor
     - ``make records`` draws both levels at 1,800 pixels, their placement density and clock trees, and
       lists the ten worst setup and hold paths of each level.
     - ``runs/paths.rst`` and the pictures of records-2
   * - A1
     - Weight requests collide with combined samples in a folded tracker generator. The grant looked only
       at the current cycle, so a request granted next to a combined sample gave the generator two
       samples in one stage.
     - serious
     - The generator is folded in place, so its only rule is that two inputs are at least 2 cycles
       apart. The tracker grants a request only where no combined sample starts in the cycle before, the
       cycle itself or the cycle after, known from the time base's read strobe 8 cycles ahead. The wait
       is at most 3 cycles, and the equalizer error still reaches the output within 10.
     - the tracker's assertions (strobe lead, inputs apart, no sample after a grant) and the generator's
       two-claimant assertion in every run; ``tracker_tb`` and ``sincos_tb`` unit benches; the receiver
       model's self-test; the release 1.0 grant stops ``test=workload`` on the assertion
   * - A2
     - The iterative vectoring unit is busy about 19 cycles a vector while the neighbours lc - 1 and
       lc + 1 and a ``CORR_WINDOW`` read-back replace each other in the SRAM read registers.
     - moderate
     - The correlator holds lc - 1 and lc + 1 in 48 flops until the unit takes them. The unit is 1,629
       cells in trial synthesis, a saving of about 2,840 a partition.
     - hold assertions in the correlator; ``test=parity``, whose refined peak is a neighbour; the
       ``correlator_tb`` unit bench with read-backs of the neighbours' bank issued during the iterations
   * - A3
     - The plan's timing loop latency (11 to 12) disagreed with the specification and the RTL (9).
     - minor
     - The latency is 10 with two multipliers, stated in the timing loop chapter and asserted exactly, and
       the model changed with it. The T/2 output leaves 8 cycles after the completing input.
     - the latency assertion in every run (seen to fail with the constant at 9); the ``timing_tb`` unit
       bench
   * - A4
     - The later window result uses up the freshness margin at the widest setting (256 taps,
       ``REF_GAP`` 508, branch B 504 symbols after A).
     - minor
     - Freshness limit 2048, which still keeps both ages on one field sync (ages from different syncs
       differ by at least 2,820).
     - the receiver model's self-test case at the widest gap (age_A 1,028), which fails with the limit at
       1024. The locked bench runs only at 64 taps and cannot reach this setting.
   * - A5
     - Larger recoveries were missed: the partition's pilot generator, one weight unit for both
       receivers, and the Farrow weights' multiplier.
     - moderate
     - All three are made. The pilot generator is folded in place (a start step and three stages that
       hold a sample two cycles, latency 8). One weight unit serves both receivers, the receiver not
       served last first, new weights within 303 cycles of a peak at worst. The Farrow weights' two
       products take two of the eight multiplier slots after each input.
     - ``sincos_tb``, ``weight_tb`` and ``timing_tb`` unit benches; the generator's and the slots'
       assertions; every bench run at both levels
   * - B1
     - The folded generator alone, with the tracker's old grant, gives two inputs in a row and a
       wrongly rotated sample.
     - critical
     - The generator and the new grant land in one change.
     - the generator's input assertion in every top run; ``tracker_tb``
   * - B2
     - The size section's savings and statements were out of date against the detailed plan.
     - minor
     - The size section gives the savings of the changes as made, from the trial synthesis and the
       layouts of release 1.1.
     - ``scripts/size_table.py`` on the new layouts (size section)
   * - B3
     - Latency figures contradicted each other across chapters (timing loop 9 against 10, the window
       result about 60 cycles later against 17), and the freshness case did not surely pass 1,024.
     - minor
     - The chapters, the model chapter and the interface page give 10 cycles for the timing loop and a
       window result 52 cycles after lag 511's sample (54 at the pins). The self-test case reports the
       peaks 525 symbols after the field sync, which gives age_A 1,028.
     - the latency assertions; the receiver self-test's widest-gap case
   * - B4
     - A read-back of lc + 1 during the iterations returns the same data, so it cannot show a missing
       hold of lc + 1.
     - minor
     - The unit bench issues read-backs of other lags in the neighbours' bank during the iterations, and
       runs windows whose refined peak is lc - 1 and lc + 1 apart.
     - ``correlator_tb``, seen to fail on a copy that reads lc + 1 or lc - 1 from its bank instead of
       holding it
   * - C1
     - The ``config`` run expects ``TIMING_GAIN`` to reset to 0x00B9 with a writable mask of 0x00FF and
       reads 0x012, 0x0FF and 0x3FF as zero, and the ``drift`` run writes ``TIMING_GAIN`` and
       ``FIELD_SEGMENTS`` back with their held values while the model sees nothing. A tracking gain in
       ``TIMING_GAIN``, or a write that re-arms the gear, breaks both runs.
     - critical
     - ``TIMING_GAIN`` and every other register stay as they are. The tracking gains follow from the
       programmed ones by fixed offsets (+1, +3), and no register write other than the step load and
       the loop control touches the gear (timing loop chapter, Gear shifting).
     - ``config`` and ``drift`` runs at both levels on the patched design; ``drift`` now has six fields,
       so that every branch switches before the held values are written
   * - C2
     - A fresh synthesis of the patched RTL renumbers the partition's generated gate names, so that
       loading it removes and adds nearly every cell.
     - serious
     - The partition's ECO is a scripted netlist edit on release 1.1's routed database, which adds the
       gear's cells by name. The fresh synthesis serves only as the equivalence reference.
     - sign-off's frozen check with cells_added and cells_moved goals; the ECO netlist's equivalence
       proof against the patched RTL (``runs/eco1-branch-1.rst``)
   * - C3
     - Views of the ECO'd partition written over release 1.1's make release 1.1's top stages stale, so
       that a clean build reruns the top on the new views and the top's ECO no longer starts from
       release 1.1's routed top.
     - serious
     - The ECO has its own build and views folders at each level (``build/eco1``). Every consumer of the
       partition's views that belongs to the shipped design moves to the ECO's outputs: the top's GDS
       merge, the hand-off inputs and chain tracing, the rules check's partitions, the top
       configuration's macro views, the IR split and flat timing.
     - release run from an empty build (``runs/release-3.rst``)
   * - C4
     - The branch's lock is the wrong trigger to return to acquisition. A loop re-close (``BR_CTRL[1]`` 0
       then 1) or a ``TIMING_RATE_HI`` write reloads the integrator with the nominal rate while lock
       stays high, so at +200 ppm the pull-in would run on the tracking gains, an excursion of about
       0.44 symbol.
     - serious
     - The acquisition gains hold, and the count is cleared, in every cycle in which the integrator is
       loaded (``~active | rate_load``), on a reset and in the cycle in which the lock falls. The switch
       counts again from there.
     - the timing unit bench's re-close, rate-load and lock-loss sequences against the model; the RTL
       assertion that a hold leaves the acquisition gains
   * - C5
     - With no gain control the loop gain scales with the level, so the tracking jitter is worst at 48
       units per level unit (about 0.077 symbol rms with release 1.1's gains against 0.056 at 30).
     - serious
     - The tracking gains are sized on a +200 ppm field run at 48 units, and a run at the lowest level
       checks the pull-in on the acquisition gains.
     - field runs at 48 and 28 units per level unit beside the three (``runs/field-3.rst``)
   * - D1
     - Every pull-in after the first one ran on the tracking gains. The count was cleared at an
       integrator load or at the lock's fall, but the correlator's next alignment, where the pull-in
       really starts, comes a field or more later (a restart while locked or not, a missed window
       before lock, a fade of more than three fields). On the tracking gains alone a 200 ppm offset
       slips at the lowest level.
     - critical
     - A window result without a peak or an acquisition start holds the acquisition gains until the
       next found window aligns the labels, and the count starts from there. The lock takes no part.
     - the timing unit bench's missed-window and restart sequences against the model; ``lock_loss``
       and ``dead_antenna`` runs on the patched design
   * - D2
     - During a re-acquisition the loop stays active on the old labels and its integrator random-walks
       on data or noise (about 260 ppm over 32 acquisition errors at the lowest level), so a pull-in
       after a restart or fade does not start from the nominal step that the rate range assumes.
     - serious
     - Not changed in ECO 1: release 1.1 has it too, and freezing or reloading the integrator on a
       pull-in start changes the loop beyond the gear. It stays open and listed (release notes,
       ``signoff/pending``). A prototype on a copy of the RTL (``runs/fade-2.rst``) lets a branch coast
       on its integrators while its input level shows no signal, waits for the next alignment after a
       lost lock, bounds the timing integrator to 366 ppm and re-centres a requested branch whose field
       sync moved. Both short fades then pass and the long fades miss only one window's figures, at
       about 510 cells a branch. It is a candidate for the next ECO, not part of release 1.3.
     - the field runs ``field_fast.fade`` and ``field_fast.long_fade`` (``runs/fade-1.rst``), which fail:
       a branch that comes back on slipped labels is combined late while its lock holds, or walks past
       -2,000 ppm and never finds a field sync again
   * - D3
     - The interface page described ``TIMING_GAIN`` as the gains in use, the timing loop's port table
       had no input for the gear, and no register shows the gear.
     - serious
     - The interface page and the port table describe the gear and its input. No status bit is
       added, because the locked testbench checks ``BR_STATUS`` as release 1.1 defines it.
     - the ``config`` run (register map unchanged); the timing unit bench checks the gains used
   * - D4
     - The switch raises the jitter for about ten segments, because the slower loop lets out the
       frequency error that the acquisition noise left in the integrator.
     - minor
     - Stated in the plan. At the reset field length the switch falls two fields before the lock, so
       no output sees it. A staged switch was not taken.
     - field runs, whose checked fields lie after the switch
   * - D5
     - The plan did not state whether a clear or a count wins in one cycle, nor what a load does to a
       filter output in flight.
     - minor
     - A clear wins. A load cancels the output in flight, as in release 1.1, asserted by the loop. An
       error in a hold's own cycle still takes the gains of the cycle before (stated in the plan),
       because the hold's logic in front of the shifters missed setup.
     - the timing unit bench's step loads at random cycles; the loop's latency assertions
   * - D6
     - The loop figures differed in the last digit between tables, and the source of the lowest
       level's jitter was misnamed.
     - minor
     - One set of figures throughout the chapter.
     - review of the chapter
   * - D7
     - The mode table missed the pilot loop's writes, a control-domain reset alone, the time base's
       acquire and a write of the held step, which reloads the integrator.
     - minor
     - Rows added. A write of ``TIMING_RATE_HI`` always reloads, as in release 1.1.
     - the ``config`` and ``drift`` runs; the timing unit bench's step loads
   * - D8
     - The plan named no scan chain for the new flops, and the saturating adds sit in front of the
       filter's shifters in one cycle.
     - minor
     - The ECO's record names the chain and its length. The adds read only registers and the path is
       timed by sign-off like any other, so the gains are not registered.
     - scan shift check and sign-off timing on the ECO's database (``runs/eco1-branch-1.rst``)
   * - E1
     - The plan timed the switch from the start frequency load. A load written before the tuner settles,
       a dead antenna that comes back or an acquisition restart would then pull in 20 kHz on the
       tracking gains, four times slower (about 9,600 symbols at 28 units against the 3,000 allowed).
     - serious
     - The count is also cleared while the correlator's lock is low, so it starts at the lock, which
       needs found field syncs and so a pilot that is in. Every pull-in runs on the acquisition gains.
     - the unit bench of the pilot loop (``make eco1-unit-tests``) with the lock driven, and the field
       runs, where the switch falls after the lock (``runs/pilot-gear-2.rst``)
   * - E2
     - While an antenna is dead the integrator wanders on noise, possibly far outside 20 kHz, and no
       register action reloads it on a lost lock.
     - serious
     - Not caused by the gear: release 1.1 has it too, and the gear now holds the acquisition gains
       while the lock is low, as release 1.1 did throughout. Freezing the errors without a pilot
       changes the loop beyond the gear. Stated in the plan and left open. The prototype of row D2
       drops the pilot loop's errors while the input level shows no signal.
     - the field runs ``field_fast.fade`` and ``field_fast.long_fade`` (``runs/fade-1.rst``): the
       integrator reaches 12 to 15 kHz in one field out and 41 to 44 kHz in three, and comes back within
       2 to 31 segments
   * - E3
     - The switch at 2,731 symbols after the load lies inside the 3,000 symbols that lock may take, and
       the plan's two worst lock times (2,014 and 2,419 symbols) did not agree.
     - serious
     - With E1 the count starts at the lock, after the pull-in. The plan names the longer sweep as the
       source of 2,419 symbols and of the jitter figures.
     - as E1
   * - E4
     - The interface still described ``PILOT_GAIN`` as the shifts in use and the write semantics named
       only the timing loop's offsets. No status bit shows the pilot gear.
     - serious
     - The interface page describes the pilot gear in the ``PILOT_GAIN`` row and in the write
       semantics. No status bit is added, because the ECO changes no register and the gear needs no
       software action. ``BR_STATUS[4]`` is the timing loop's label tracking, not its gear.
     - the testbench's ``config`` run reads every register as before
   * - E5
     - The tracking offsets are fixed. A driver that writes its own narrower shifts after lock gets them
       plus one more, and a saturated integral shift changes the damping ratio.
     - minor
     - The plan says that the written shifts are the acquisition shifts and what 0x00E7 gives. No
       enable is added in the ECO.
     - the unit bench writes shifts of 14 and 15 in mid-run
   * - E6
     - The tracking damping of 0.33 at 28 units gives 5.6 dB of peaking, and offsets of 1 and 2 would
       keep the damping at 0.46.
     - minor
     - The plan states the margin and the alternative. Offsets of 1 and 1 are the ones the field runs
       passed, and the model has no phase noise to choose between them. Offsets of 1 and 2 give the
       same field runs and slower step pull-in on the tracking gains. Left as a known choice.
     - field runs at 28 and 48 units (``runs/pilot-gear-2.rst``), and at 28 to 48 units with offsets
       of 1 and 2 beside 1 and 1 (``runs/pilot-gear-3.rst``)
   * - E7
     - The loop latency was said to be met only from the window's last sample.
     - minor
     - Does not apply. The requirement's 15 cycles run from the interpolator's input to the timing NCO,
       in the timing loop. The pilot loop's latency is unchanged by the gear.
     - the pilot loop's own update assertion, in every bench run
   * - E8
     - An error in the cycle of a start frequency load is formed with the gains in use before the load
       and lands on the new integrator.
     - minor
     - Stated in the plan as the behaviour, the same as release 1.1's apart from which gains apply.
     - the unit bench, with loads around an error
   * - E9
     - A control-domain reset during a write's crossing may or may not deliver the write.
     - minor
     - Not caused by the gear. A delivered ``PILOT_FREQ_HI`` write clears the gear as any load does.
       The crossing delivers a write whole and once, or not at all: a control reset stops it only
       before the first ``core_clk`` edge after the launch, and a core reset only before the fourth.
     - the crossing's unit bench, with either reset at every offset across a request
       (``runs/crossing-1.rst``)
   * - E10
     - On the tracking gains the loop rides out a smaller carrier step without slipping (4.3 kHz
       against 8.6 kHz at 28 units).
     - minor
     - The plan gives the tracking gains' pull-in of a step and requires a load or re-close for a new
       channel. At 28 units the model rides out steps of up to 10 kHz on the tracking gains without a
       slip, and up to 16 kHz on the acquisition gains.
     - ``make pilot-steps``, which holds the model to the plan's figures (``runs/pilot-gear-3.rst``)
   * - E11
     - The plan called the 20 kHz offset and the 3,000 symbols the requirement's, and called the mean
       phase common to all branches, although it differs by level.
     - minor
     - The figures are the specification's own limits from this chapter. The mean phase's difference
       between antennas of one receiver costs under 0.001 dB in the combiner and is taken up with
       the peak phase.
     - none needed
   * - F1
     - A returning branch can be taken back on a peak found before its loops settled. B of receiver 0
       returns at lag 200 of field sync 4's window, its flag rises 21 to 43 symbols later, and by lag 256
       the pilot loop has taken at most about 26 errors from the phase that the coast left. The peak is
       found because its magnitude ignores the phase, so B would be combined from boundary 5 with a
       phase error (scale -13% at 60 degrees, past the testbench's 8% from about 46 degrees).
     - critical
     - A 5-bit count of segments, cleared while the presence flag is low or the detector waits, makes
       the timing loop settled after 16 segments, and the correlator reports ``peak_settled`` with each
       result, high when the window opened with the loop settled and stayed so until the result (timing
       loop chapter, Settling, and correlator chapter, Windows). The weight unit ignores a found peak
       that is not settled and keeps the peak from before the fade, and a fade clears the branch's ready
       bit, so the combiner takes the branch back only at a field boundary after a settled peak's run
       (receiver chapter, Weight unit and Antenna fades).
     - ``field_fast.window_fade`` and a return just before a window in the timing unit bench; the
       receiver self-test's two-field fade with an unsettled peak after the return
   * - F2
     - The wait after a lost lock misses fades that keep the lock. In a two-field fade over field syncs
       3 and 4 the lock falls only on the third missed window, so the detector never waits. B returns
       about 4 symbols off on the acquisition gains, the detector sees data and the integrator walks to
       its 366 ppm bound, 566 ppm from a +200 ppm stream, beyond the 400 ppm at which the timing
       chapter's model slips.
     - serious
     - ``faded`` is set by the flag's fall and cleared by the next alignment. While it is set the
       detector also waits for the next alignment if a window without a peak or an acquisition start
       came since the last alignment, or after 1,024 blocks of 64 inputs in a row without signal
       (2.0 ms), and the step coasts on the integrator meanwhile (timing loop chapter, Wait after a
       fade). The receiver re-centres the branch on the peak that ends the wait, before it has weight
       again.
     - ``field_fast.two_fade`` at +200 ppm; the timing unit bench's fade sequences
   * - F3
     - A fade of the reference drops the branch that did not fade. The reference A fades for two fields
       and keeps its lock, its next found window moves its labels by 4 symbols or more, both ages are
       fresh, and the re-centring rule stops requesting B, the only weighted branch, so for almost a field
       no branch is weighted.
     - serious
     - When the reference's flag is low at the read point and the other branch is requested and
       weighted, the other branch becomes the reference and keeps its read pointer. A branch whose flag
       is low counts as not active in the rule that hands the reference back, so A is re-centred as the
       other branch and becomes the reference again only once it is weighted (receiver chapter, Symbol
       decision).
     - ``field_fast.ref_fade``; the receiver self-test's fade of the reference
   * - F4
     - With both antennas of a receiver out, nothing restarts the output. Each weight returns only after
       its own found peak at a field boundary, and at ``REF_GAP`` 256 a boundary precedes its field's
       peak, so neither branch is weighted for about 1.5 fields after both are back.
     - serious
     - When no branch of a receiver has weight, a held branch (one whose lock held through its fade,
       row G2) that is requested and present is taken back at its single-branch weight on its first
       on-time sample with the flag high. The flag travels with the samples in marker bit 60 of the
       delay-buffer word, so it is seen exactly where the antenna came back, not 256 to 508 symbols
       early (receiver chapter, Combiner and Antenna fades).
     - ``field_fast.both_fade``; the receiver self-test's fade of both antennas
   * - F5
     - The locked monitor judges whole fields by the case's mode digit and fails a field whose scale
       moves by more than 4% or lies more than 8% from the mode's value. Dropping B in mid-field steps
       the scale by +5.0% in receiver 0 and -5.5% in receiver 1 with ``field_fast``'s gains, so every
       field in which a fade starts would fail however many edge blocks were exempt.
     - moderate
     - The modes judge whole fields: 0 for a field in which a fade starts or ends or no antenna is
       weighted, 1 or 2 while one branch carries the output, 3 from the field where both are combined
       again. The receiver chapter gives the rule from the outage positions, and the exempt blocks at
       each edge with their reason, for the field runs' own check, which judges the edge fields block by
       block. The scale is not normalized across a drop, because that needs a division in the sample
       path (receiver chapter, Antenna fades).
     - the own check of the field runs on every fade run, seen to fail once with an exempt block too
       few; ``field_fast.fade``, ``field_fast.long_fade``, ``field_fast.fade48``
   * - G1
     - A fade that starts after a window's peak (lags 240 to 470) gets that window's alignment during the
       fade, which cleared ``faded``. A window missed afterwards then started no wait, so the branch came
       back on data, walked, and was taken back on a peak that counted as settled.
     - serious
     - An alignment clears ``faded`` only after 32 blocks in a row with the flag high (683 symbols, longer
       than a window and the flag's delay). Every alignment still ends a wait (timing loop chapter, Wait
       after a fade).
     - the timing unit bench (fades with alignments inside them); ``field_fast.window_fade``
   * - G2
     - B is ready and waits for its field boundary, after its own fade or a realignment, when A, the only
       weighted branch, fades. The restart took only a branch that was not ready and the reference
       handover only a weighted one, so A's noise passed with the markers low for up to a field while B
       was fine.
     - serious
     - A branch is held from its first weighted sample, or from when it is requested and ready while the
       other is weighted, until its lock falls. With no branch active, a requested, present and held
       branch restarts the output at once, a ready one on the pending set, and the next decision makes
       it the reference (receiver chapter, Combiner).
     - the receiver self-test's fade of A while B waits; ``field_fast.fade_burst``
   * - G3
     - The down-converter's noise limit (20 units rms) lay on the presence threshold, so about half the
       blocks of a fade raised the flag. The loops then took errors on noise and the quiet-block count
       never completed.
     - serious
     - The limit is 13 units rms in each of I and Q (a mean ``|I| + |Q|`` of at most 21 units), 2 dB
       under the threshold at the highest block. A gain control that lifts noise to the nominal level in
       a fade is not supported (interface page, down-converter streams).
     - ``python3 model/timing.py --presence`` (ratio of highest block to mean 1.18); the interface
       requirement
   * - G4
     - The 10 ppm coasting drift was not a bound. Right after a pull-in the integrator is 16 to 31 ppm off
       (model at 48 units), so a fade under 2 ms between windows could come back a symbol or more off with
       no wait.
     - serious
     - The design drift is 25 ppm, and the no-window wait starts after 384 blocks (0.2 symbol). A block
       with the flag low while the integrator is not yet trusted (acquisition gains, or under 64 errors on
       the tracking gains) makes the detector wait. The lag ranges after a fade are 256 +- 10, +- 17 and
       +- 7 (timing loop chapter, Peak lag and labels after a fade).
     - the timing unit bench (fades on the acquisition gains and of 384 blocks); ``field_fast.fade48``
   * - G5
     - A ``TIMING_RATE_HI`` write or a loop re-close during a fade loads the nominal step, up to 200 ppm
       from the stream, and the branch coasted on it with no wait.
     - moderate
     - Both put the gear on the acquisition gains, so row G4's rule makes the branch wait for the next
       alignment.
     - the timing unit bench (a rate write in a fade); ``field_fast.two_fade``
   * - G6
     - The field runs' mode rule counted the landing of a returning branch's weights from its own field
       sync and the boundary from the reference's. With B leading by more than 92 symbols, B is weighted
       from field k and the rule predicted k + 1.
     - moderate
     - The landing rule compares ``d_X + TAPS + 258`` to ``d_X + TAPS + 284`` with the reference's
       boundary at ``d_H + 256``: weighted from field k if wholly before, from k + 1 if wholly after, and
       field k of mode 0 in between (receiver chapter, Modes of the field runs).
     - ``field_fast.fade``, ``field_fast.fade_low`` (B 53 symbols later and 27 earlier);
       ``field_fast.fade_lead`` (B 100 symbols earlier)
   * - G7
     - After a delay step the detector ran on data for up to a field, and the window that found the moved
       field sync counted as settled, so the branch was taken back on that peak while it pulled in on the
       tracking gains.
     - moderate
     - The correlator flags each alignment whose peak lies away from lag 256 (``align_moved``). The timing
       loop takes it as a new pull-in, 32 errors on the acquisition gains with the settling count
       cleared, unless a pull-in is already pending. The first alignment after reset does not count
       (timing loop chapter, Settling; correlator chapter, Windows). The correlator reports that
       alignment's own result as unsettled, from its copy of the loop's pull-in state, so the weight
       unit takes no weights from it (run field-7).
     - the timing and correlator unit benches (moved alignments); ``field_fast.delay_step``
   * - G8
     - The restart's exempt span used the acquisition gains' pull-in of 3,000 symbols from the return.
       A branch whose lock held pulls in on the tracking gains, from the flag's rise.
     - minor
     - The span is the return minus 1 to plus 3,543 symbols (14 or 15 blocks), from the tracking gains'
       worst pull-in of a 160 to 180 degree phase step at 28 units (3,119 symbols in the pilot model) and
       the flag's delay of 43 symbols (receiver chapter, exempt blocks).
     - ``field_fast.both_fade``, ``field_fast.both_fade_low``
   * - G9
     - After both locks fell, the relocked branch counted as not ready and restarted the output in
       mid-field on weights from before the fade, against the plan's own table.
     - minor
     - Loss of lock clears a branch's held flag, so such a branch is weighted only at the first field
       boundary at which it is ready (receiver chapter, Combiner).
     - the receiver self-test's fade of both antennas with the locks lost; ``field_fast.both_long_fade``
   * - G10
     - Registering the integrator's bounds left its add, saturate, compare and select in one cycle, with
       the prototype's 0.02 to 0.04 ns to spare.
     - moderate
     - The clamp acts in the cycle after the update. The update path ends at the saturation, and no
       reader takes the unclamped value (timing loop chapter, Integrator bounds).
     - trial synthesis (run fade-5: the integrator's input at 5.06 ns, 2.47 ns to spare); the bounds
       assertion, seen to fail with the clamp removed; the layout's timing
