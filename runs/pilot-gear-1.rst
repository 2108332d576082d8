pilot-gear-1: a gear for the pilot loop, on the RTL of ECO 1
=============================================================

A gear in the pilot loop closes the field run at 48 units per level unit. The loop pulls in on the
programmed shifts of ``PILOT_GAIN`` and moves to shifts one higher in both terms after 2,048 detector
errors, counted from the last start frequency load, reset or re-close. On the RTL of ECO 1 the six
field runs then pass, ``field_fast.high`` with a worst block of 0.348 (65 errors without the pilot
gear), and ``field_fast.level40`` with 0.274 (3 errors without). The output's turn falls from 4.5 to
2.7 degrees rms at 48 units and from 3.2 to 2.1 at 32. In the pilot model the gear changes no lock time
at the specified 20 kHz offset, because every run has locked before the switch. This is a prototype for
the next ECO and not part of release 1.2.

The prototype
-------------

The gear is the timing loop's gear of ECO 1 (Timing loop, Gear shifting) reduced to the pilot loop's
events. A count of the errors that reach the filter is cleared, and the acquisition gains are held, in
every cycle of ``freq_load`` and while ``loop_closed`` is low, so a re-close always pulls in on the
programmed gains. Reset clears it too. The error that completes the count still uses the acquisition
gains, and the next one is the first on the tracking gains. A lost lock or an acquisition start does
not reset the pilot gear, because neither changes the pilot loop's state. The change to
``rtl/branch/pilot_loop.sv`` on the copy of ECO 1 (``build/gear/src``) is:

.. code-block:: diff

   +  localparam int SWITCH_ERRORS = 2048;
   +  localparam logic [4:0] TRACK_OFFSET_P = 5'd1;
   +  localparam logic [4:0] TRACK_OFFSET_I = 5'd1;
   ...
   +  // gear shift
   +  assign gear_hold = freq_load | ~loop_closed;
   +
   +  always_ff @(posedge core_clk or negedge core_rst_n) begin
   +    if (!core_rst_n) begin
   +      switch_count <= '0;
   +      tracking_gains <= 1'b0;
   +    end else if (gear_hold) begin
   +      switch_count <= '0;
   +      tracking_gains <= 1'b0;
   +    end else if (err_valid && !tracking_gains) begin
   +      switch_count <= switch_count + 11'd1;
   +      if (switch_count == 11'(SWITCH_ERRORS - 1)) begin
   +        tracking_gains <= 1'b1;
   +      end
   +    end
   +  end
   +
   +  assign track_p_sum = {1'b0, gain_p} + TRACK_OFFSET_P;
   +  assign track_i_sum = {1'b0, gain_i} + TRACK_OFFSET_I;
   +  // A hold takes effect on an error in its own cycle too.
   +  assign tracking_now = tracking_gains & ~gear_hold;
   +  assign filter_gain_p = !tracking_now ? gain_p : track_p_sum[4] ? 4'd15 : track_p_sum[3:0];
   +  assign filter_gain_i = !tracking_now ? gain_i : track_i_sum[4] ? 4'd15 : track_i_sum[3:0];
   ...
   -    .gain_p     (gain_p),
   -    .gain_i     (gain_i),
   +    .gain_p     (filter_gain_p),
   +    .gain_i     (filter_gain_i),
   ...
   +  assert property (@(posedge core_clk) disable iff (!core_rst_n)
   +    $rose(tracking_gains) |-> $past(err_valid) && !$past(gear_hold))
   +    else $error("pilot loop gear switched without an error");
   +
   +  assert property (@(posedge core_clk) disable iff (!core_rst_n)
   +    $past(gear_hold) |-> !tracking_gains && switch_count == '0)
   +    else $error("pilot loop tracking gains kept through a load or an open loop");

It adds an 11-bit count, one flop and the gain selection ahead of the filter's shifters, as the timing
loop's gear does. The selection is settled from registers before an error arrives, so the loop's latency
does not change. No other file changes. ``PILOT_GAIN`` reads and writes as before.

The switch count
----------------

The count must outlast the pull-in at the specified offset, because the tracking proportional shift of 7
does not pull in 20 kHz (Pilot carrier loop, Loop design and reset gains). The detector gives one error
every four input samples, and an input sample is a third of a symbol, so the loop takes 0.75 errors a
symbol. The chapter requires lock within 3,000 symbols, that is 2,250 errors. Its sweep locks within
2,014 symbols at the lowest level, 28 units, which is 1,511 errors, and the longer sweep below locks
within 2,419 symbols (1,815 errors). We take 2,048 errors, which is 2,731 symbols, 13% beyond the
longest lock seen and still inside the 3,000 symbols by which the requirement has the loop locked. The
power of two keeps the count at 11 bits.

The margin matters only at the lowest level. Switching earlier in the model shows where the pull-in
fails at 28 units and 20 kHz:

.. list-table:: Pilot model at +-20 kHz, 24 runs a row, 6,000 symbols a run
   :header-rows: 1

   * - switch after (errors)
     - worst lock at 28 units (symbols)
     - worst lock at 48 units (symbols)
   * - 0 (tracking shifts from reset)
     - not locked in 6,000
     - 3,927
   * - 512
     - not locked in 6,000
     - 2,627
   * - 1,024
     - 2,898
     - 1,102
   * - 1,536
     - 2,014
     - 1,102
   * - 2,048
     - 2,419
     - 1,102

At 2,048 the worst run at 28 units finds its last sample beyond 30 degrees at 2,419 symbols on the
acquisition gains, the same as without a gear. At 1,536 the narrower loop stays inside 30 degrees from
2,048 symbols on, so that run counts as locked earlier.

What was run
------------

``make eco1-src`` gave the RTL of ECO 1 in ``build/eco1/src``. Two copies of it went to
``build/gear/base`` (ECO 1 as it is) and ``build/gear/src`` (with the pilot gear), and a bench was built
from each. The case folders are those of run level48-1. Every run went through the field make include
with the output field 3 dumped, for example::

  make field-run-field_fast.high FIELD_DIR=build/gear/field-gear FIELD_RTL=build/gear/src/rtl \
    FIELD_CASES=build/field/cases FIELD_ARGS=+dump_field=3
  python3 scripts/field_summary.py --dir build/gear/field-gear --cases build/field/cases field_fast \
    field_slow field_dead field_fast.high field_fast.low field_fast.level40

The benches were built without the loop probe, so the turn was worked out with the fit of
``tests/field/level_clip.py`` (``symbol_errors`` and ``phase_jitter`` over windows of 8 symbols) on
the dumped field alone. Each run took 266 to 326 s of CPU, four at a time.

The gear in the pilot model was added to the copy of ``model/pilot.py`` in ``build/gear/src/model``:
``run_loop`` takes a switch count and uses shifts (7, 14) from that error on, and ``--gear`` passes it
to the self-test and the sweep. The sweep ran at 28, 34, 40 and 48 units with 6,000 symbols a run, so
that the jitter after lock is measured on the tracking gains.

A short bench of ``pilot_loop`` alone (a constant pilot, in ``build/gear/unit``) checked the count. The
first error on shifts (7, 14) is error 2,048 counted from 0, and a ``freq_load`` or a re-close clears
the count and gives 2,048 acquisition errors again. The same bench with the clear of the hold removed
stops at the second assertion, after the load.

Field runs
----------

Output field 3. The turn is rms over windows of 8 symbols against the bench's fit. Bench errors are the
blocks above 0.45 of a level.

.. list-table:: Field runs on ECO 1, without and with the pilot gear (``build/gear/field-base``, ``build/gear/field-gear``)
   :header-rows: 1

   * - run
     - units
     - pilot gear
     - bench
     - worst block rx0, rx1
     - turn rx0, rx1 (degrees rms)
   * - ``field_fast.low``
     - 28
     - no
     - pass
     - 0.348, 0.303
     - 2.9, 2.9
   * - ``field_fast.low``
     - 28
     - yes
     - pass
     - 0.193, 0.209
     - 2.0, 2.1
   * - ``field_fast``
     - 32
     - no
     - pass
     - 0.404, 0.343
     - 3.2, 3.2
   * - ``field_fast``
     - 32
     - yes
     - pass
     - 0.217, 0.234
     - 2.1, 2.2
   * - ``field_slow``
     - 32
     - no
     - pass
     - 0.356, 0.381
     - 3.2, 3.2
   * - ``field_slow``
     - 32
     - yes
     - pass
     - 0.217, 0.264
     - 2.2, 2.2
   * - ``field_dead``
     - 32
     - no
     - pass
     - 0.357, 0.365
     - 3.2, 3.2
   * - ``field_dead``
     - 32
     - yes
     - pass
     - 0.229, 0.231
     - 2.3, 2.3
   * - ``field_fast.level40``
     - 40
     - no
     - 3 errors
     - 0.518, 0.430
     - 3.8, 3.8
   * - ``field_fast.level40``
     - 40
     - yes
     - pass
     - 0.268, 0.274
     - 2.4, 2.4
   * - ``field_fast.high``
     - 48
     - no
     - 65 errors
     - 0.660, 0.555
     - 4.5, 4.5
   * - ``field_fast.high``
     - 48
     - yes
     - pass
     - 0.348, 0.347
     - 2.7, 2.8

The summary of the run with the gear ends::

  field_fast.high: PASS, 12593676 cycles, 266 s of CPU
    rx0 field 3: 260416 symbols, 740 errors, slicer rms 0.252, waveform rms 0.348 at most, ...
    rx1 field 3: 260416 symbols, 799 errors, slicer rms 0.252, waveform rms 0.347 at most, ...
  FIELD RUNS PASS

The turn at 48 units with the gear (2.7 degrees) is below that of 32 units without it (3.2), and the
timing excursion of run field-3 is gone here because ECO 1's timing gear is in both benches. The timing
loop's figures barely move with the pilot gear. At 48 units its hold rms over the branches is 0.040 to
0.047 symbol with the gear and 0.047 to 0.054 without, and every branch pulls in within 2 to 5 segments
in both benches. The bench's pilot reading at 48 units rises from 1.18 and 1.19 in field 3 to 1.22 and 1.23,
as a smaller turn should give.

Pull-in
-------

The field cases put the carrier within 1,150 Hz, and the generator has no variant parameter for the
carrier, so pull-in at the specified offset was checked on the model. Lock is the last sample whose
NCO phase lies more than 30 degrees from the pilot's, over 84 runs a level (offsets 0, +-5, +-12 and
+-20 kHz, four start phases, three seeds).

.. list-table:: Pilot model with and without the gear (``build/gear/model``)
   :header-rows: 1

   * - units
     - worst lock, all offsets (symbols)
     - worst lock at +-20 kHz (symbols)
     - jitter after lock, without gear (degrees rms)
     - jitter after lock, with gear (degrees rms)
   * - 28
     - 2,419
     - 2,419
     - 3.0
     - 1.7
   * - 34
     - 1,678
     - 1,678
     - 3.5
     - 2.0
   * - 40
     - 1,310
     - 1,310
     - 4.1
     - 2.3
   * - 48
     - 1,102
     - 1,102
     - 4.8
     - 2.6

The lock times are the same with and without the gear at every level and offset, so the gear never
takes a pull-in from the acquisition gains. The model's self-test with the gear passes (20 kHz from
170 degrees locks after 1,010 symbols, then 2.3 degrees rms against 4.2 without the gear).

Not checked
-----------

The gear was not synthesized, laid out or proved equal to anything, and the unit benches of ECO 1 were
not run on it. The field runs have no pilot probe, so the switch itself was seen only in the short
bench and in the model. In the field runs it falls in field 0, long before the checked output. Pull-in at
20 kHz was seen in the model only, not in a field case. A carrier step while the loop tracks, such as a
tuner retune without a ``freq_load``, would have to be pulled in on shifts (7, 14), which the model does
not manage at 20 kHz and 28 units. The next ECO should say whether a re-close is then required or
whether the gear should also clear on a lost lock, as the timing gear does. The assertions were run in
the field benches, where neither fired, and seen to fail once in the short bench. One realization of
each case was run, the residual at small timing error was not computed (it needs the loop probe), and
the random start states, the reference model and netlists were not run. ``PILOT_GAIN`` writes during
tracking and gains at the top of the range (shift 15) were not exercised.
