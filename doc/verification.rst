Verification
============

The top-level testbench ``vfe_tb`` drives ``vfe_top`` (instance ``dut``) only at its ports, from the
interface page and the plan, and checks it against the stimulus that it was given. It runs in
Verilator (``--binary --timing``), once per run, from the project's root. Each run prints a summary and
ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that hangs. The branch partition
is tested where it stands, as ``dut.u_branch0``, by the same runs.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/vfe_tb.sv``
     - clocks, resets, the four down-converter streams, the status sweeps, the runs and the verdict
   * - ``tb/eq_monitor.sv``
     - checker of one equalizer port: cadence, markers, waveform, decisions, scale, phase detector
   * - ``tb/cfg_host.sv``
     - host side of the ``cfg_`` and ``sts_`` links, with a monitor of their protocol
   * - ``tb/vfe_tb_pkg.sv``
     - the figure layout of the cases and the register map
   * - ``tb/sram_macros.sv``
     - models of the two SRAM macros with the read timing that the wrappers assume
   * - ``model/stimulus.py``
     - the 8-VSB source and the two-antenna channel
   * - ``model/gen_cases.py``
     - the cases: streams, transmitted symbols and expected figures, in ``tests/cases/``

Stimulus
--------

The source follows ATSC A/53 Part 2, RF/Transmission System Characteristics, in its sections on the
data segment sync and the data field sync. A segment has 832 symbols and starts with the segment sync
+5 -5 -5 +5. The field sync segment holds PN511 and three PN63, the middle one inverted in every other
field, then the 8-VSB mode symbols, 92 reserved symbols and the last 12 symbols of the previous field.
PN511 and PN63 come from their generator polynomials and pre-loads, and the generator checks their
first 16 chips against the standard's. Data symbols are random on the eight levels, and the pilot adds
1.25 level units of DC. The runs of the sign-off list use fields of 4 segments (``FIELD_SEGMENTS`` = 4),
so a field is 3,328 symbols. The field runs keep the reset length of 313 segments (260,416 symbols).

The baseband signal, with the pilot at 0 Hz, is a raised-cosine pulse with the band edge's 0.31 MHz
transition in I and its vestigial-sideband partner in Q, sampled three times per symbol. Each antenna
has its own delay in whole and fractional symbols, phase, gain and noise (28 to 30 dB), and both
antennas of a receiver share a carrier offset (up to 1.2 kHz) and the transmitter's symbol-rate offset
(0 to 20 ppm). A level unit is 32 input units at gain 1, inside the pilot loop's characterized range,
and the gains lie between 0.7 and 1. Samples are rounded and clipped to 10 bits.

The delay fraction of each antenna is (1/2 + start/4)/3 of a symbol, where start is the stream's arrival
cycle within four. That puts the symbol instants where the branch's first on-time samples fall. The
timing loop's natural period is about 15 segments, longer than any run, so a run that started the loop
half a symbol off would check the loop's pull-in instead of the rest of the design. The runs of the
sign-off list therefore do not exercise the pull-in of the timing loop. The field runs do: each of their
antennas gets the fraction that puts its on-time samples a quarter of a symbol off the symbol instants at
the first detector error after its first alignment, on the side to which the rate offset pushes them.

Every stream arrives in every fourth cycle, except in ``dead_antenna`` and the field runs. There each
stream comes from a down-converter clock of its own, 0.5% slower than a quarter of ``core_clk`` (a mean
spacing of 4.02 cycles), and 3% of the samples are held back by 1 to 3 cycles past their place on that
clock's grid, the later ones following 4 cycles apart until the grid catches up. Spacings of 4 to 8
cycles occur, within the interface page's limits, and each stream has its own pattern. The samples
themselves are taken on the down-converter's grid, so the delivery moves no symbol.

Each case ``NAME`` has ``NAME.streams.hex`` (one line per sample, 20 bits per stream, and for an
irregular delivery 4 bits per stream from bit 80 on with the cycles beyond 4 before the sample), one
``NAME.rxR.symbols.hex`` per transmitter and ``NAME.figures.hex`` (expected arrivals, lags, weighting
per field, weights, gaps, delays, parity, peak gains and phases, count ratios, the loops that a branch
runs open, each line labelled).
``pulse.hex`` holds the pulse for the waveform fit. ``python3 model/gen_cases.py`` writes them all,
seeded, and reads ``TAPS`` from the design constants. Two cases give receiver 1 a copy of receiver 0's
streams (``mirror``) or the same streams with the antennas swapped (``swap``).
``python3 model/gen_cases.py --field`` writes the cases of the field runs into ``build/field/cases``
from their seeds in the same file. They are about 80 MB each and are never committed.

Checks
------

Every run checks, on both equalizer ports:

* cadence: a midway sample exactly 6 cycles after its on-time sample, an on-time sample 5 to 7 cycles
  after the midway sample, nothing during a core reset;
* markers on on-time samples only, field sync only with segment sync, a segment marker on every 832nd
  symbol of a checked field and nowhere else, and no marker before the earliest time at which a branch
  can lock;
* in each field that the case marks for checking, found from its field sync marker: the on-time I
  samples against the transmitted waveform, fitted block by block (256 symbols) over timing offsets of
  -0.30 to +0.30 symbol. Each block must lie within 0.45 level rms of the fit, at an offset inside the
  table that moves at most 0.1 symbol from the block before, at the expected scale within 8% and
  within 4% of the field's first block, and turned by no more than 15 degrees beyond the range from no
  turn to the turn that the block's timing offset stands for. The data band of 8-VSB is centred a
  quarter of the symbol rate above the pilot, so an offset of o symbols looks like a turn of -90 o
  degrees, and the equalizer's phase error (the checkers' phase detectors) turns the output with the
  timing. In the field runs the fitted turn follows -90 degrees a symbol to within about 0.4 degree rms
  over 1,017 blocks. The expected scale is 2 output
  units per input unit for one branch, and for two branches follows the weights that the ideal peak
  gains give;
* the slicer: decisions with the scale and pilot fitted on the field sync segment, at most one third in
  error, and the pilot between 0.85 and 1.65 levels (a carrier settled at 180 degrees fails here);
* the output count against the reference stream's input count over the tracking part of the run, at the
  case's ratio (2/3 at an exact transmitter) within one sample plus the one input sample by which the
  two counts can be out of step. The tracking part is the checked fields, else a span after lock;
* on the links: words held until taken, ``cfg_ready`` high in the header and data states and low from
  a request's last word until its response's data word is taken, every status word echoing its header,
  an error answer carrying 0 and a write answer its data, both link outputs low in control reset and
  ``cfg_ready`` high again exactly at the third ``ctrl_clk`` edge after it.

After each field the bench reads every branch's ``BR_STATUS``, ``PEAK_LAG``, ``PEAK_GAIN``,
``PEAK_PHASE`` and ``FIELD_COUNT`` and each receiver's ``RX_STATUS``, weights, ``RX_DELAY`` and
``RX_FILL``. It predicts each branch's correlator state from the correlator chapter's lock table,
stepped once per field with the case's lags (acquisition, windows, lock after two found windows, loss
after three misses, restarts by ``BR_CTRL`` or by the time base), and compares all bits. Peak gains must
lie within 15% of the ideal quantized correlation (40% before the branch first tracks), phases within
0.04 turn, ``RX_DELAY`` on either neighbour of the fractional delay, weights within 700 of the ideal
split, and ``RX_FILL`` within a few samples of twice the reference's gap.

Receivers fed alike (``mirror``) must give equal samples in the same cycles. Those runs also measure the
phase error latency: a pulse of 200 or 400 (2^-12 turn) goes to receiver 0 and the same pulse to
receiver 1 24 cycles later, at 7 arrival phases after an on-time and 7 after a midway sample. Every
sample that leaves the port 3 to 24 cycles after receiver 0's pulse must differ between the receivers,
none before the pulse, the first one at most 10 cycles after it, and the two must agree again once
both took it. The angle between them must be the proportional step plus the integrator that earlier
pulses left, within 30%, in the forward direction. A sample counts only where its magnitude makes a
rotation visible, and a phase is tried again until one does. Both trackers are then cleared together
by ``TOP_CTRL``.

After a core reset the bench reads every receiver register (``RX_STATUS`` to ``RX_FILL``) as well as
the reset values of the control registers. All of them must read 0, since the receivers' status only
changes once the time base reads a buffer, and that waits until the reference gap has been written.

The timing and pilot loop bounds (15 cycles from the interpolator input) cannot be seen at the ports.
They are covered by the assertions in ``timing_loop`` and ``pilot_loop``, which every run executes.

SRAM models
-----------

Both sign-off configurations give the two SRAM macros a model of our own (``tb/sram_macros.sv``) in
place of the kit's. Its read data appears only after the clock edge that follows the read, and until
then the output holds the complement of the word. That is the timing that the wrappers assume when
they capture the data two edges after the read, under a multicycle path of 2, so a capture one edge
early, or an access in the cycle after a read, gives wrong data in every run. Writes leave the output
alone, as the timing diagrams of the macros' datasheet show. The kit's model presents the data at the
read edge itself, and with it an early capture would go unseen.

Against the reference model
---------------------------

The checks above allow for the noise and the loops, so a design that is a little wrong can pass them.
The generator therefore also runs the reference model (``model/vfe.py``, see the reference model
chapter) over every case, with every register at its reset value except ``FIELD_SEGMENTS``, and writes
what it gives: every equalizer sample with its cycle (``NAME.eq.hex``), and per branch and field the
window result, 16 lags of the window and every change of the timing loop's step (``NAME.model.hex``).
The bench compares these exactly for as long as the run gives the design nothing that the model does
not see:

* every ``eqR_`` sample, its markers and its cycle, in every cycle. The equalizer samples depend on
  the cycle phase of the streams against the core reset, so the bench starts the streams 600 cycles
  after the first edge that sees the core reset released, where the model starts them. A receiver's
  comparison stops at its first phase error (the checkers' phase detectors) and at the latency pulses,
  and starts again once both trackers are cleared by ``TOP_CTRL``. Every comparison stops for good at a
  restart by ``BR_CTRL`` or a core reset. The config and ``reset_both`` runs start their streams too
  late for it or before a core reset, and compare no samples;
* in every sweep, each branch's ``PEAK_LAG``, ``PEAK_PHASE``, ``PEAK_GAIN`` and ``PEAK_ADDR`` against
  the model's last window result, four lags of the last window through ``CORR_WINDOW`` (I and Q, a
  different four in each field) and ``TIMING_RATE_NOW`` against the model's step in the cycles around
  the read. These do not depend on the cycle phase, so the config run checks them too.

A sample in a cycle where the model gives none, or none where it gives one, is an error as well.

Runs
----

Cycle counts are at ``+period_ns=7.742``. The seconds are Verilator's CPU time in the sign-off bench
check, four runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 12 10 36 24 9 6

   * - run (``+test=``)
     - case
     - drives and checks
     - covers
     - cycles
     - s
   * - ``workload``
     - workload
     - Both receivers with different channels, delays of +37 and -15 symbols, exact transmitter rate, the
       phase detector model on both ports. Output field 3 checked, both branches weighted, all status.
       Prints ``FIGURE output_msps``, the lower receiver's rate from its first lock to the end of
       the streams, and gives the activity for power.
     - throughput (R10), S2, weights and delay
     - 137,000
     - 2.8
   * - ``reset_core``
     - traffic
     - Core reset alone at 60 ns while locked, a request taken at the first ``ctrl_clk`` edge after it
       (error), reset values read 3 periods later, a core reset in each core cycle of a write to the top
       (-10 to +40) and to a branch (-10 to +60): error before capture, good after the status word, the
       register back at its reset value. Then the branches acquire the next field sync again.
     - R7, control chapter resets
     - 138,000
     - 2.8
   * - ``reset_ctrl``
     - traffic
     - Control reset alone at 40 ns in each ``ctrl_clk`` cycle of writes to the top and to a branch,
       during traffic: no answer after the reset, the register holding the old or the new value, a
       request presented in the first cycle after each reset answered, the core acquiring undisturbed.
     - R7
     - 57,000
     - 1.3
   * - ``reset_both``
     - traffic
     - From a random start (``+verilator+rand+reset+2``): both resets at their minimum lengths, control
       released first, an access in the first cycle after; both together in each cycle of a transfer;
       both overlapping in mid-traffic with the core released first. Then acquisition and lock from the
       next field sync.
     - R7
     - 62,000
     - 1.3
   * - ``config``
     - traffic
     - Every register of every target: reset values, writable bits, read-only and unused addresses;
       start frequency and nominal step loads; invalid targets and the reserved bit (error after 1 edge,
       no effect); answer latencies; back-pressure on ``sts_``; a header waiting during a response;
       ``CORR_WINDOW`` of both banks of every branch before the streams start, answered within 16
       edges while no sample passes the correlators; ``CORR_WINDOW`` before, during, across the close
       of and after field 1's window (previous value before the correlator reaches a lag, new value
       after, never another lag's value while the peak is read back, stable between windows; the peak
       against ``PEAK_GAIN`` and ``PEAK_PHASE``).
     - interface meeting rules, registers
     - 58,000
     - 1.9
   * - ``dead_antenna``
     - dead_antenna (swap)
     - Antenna A dead from power-up in receiver 0, B in receiver 1, transmitter 15 ppm slow, and every
       stream delivered irregularly (Stimulus), so that on-time and midway samples are an odd number of
       cycles apart now and then and the time base follows a reference 0.5% slow. The live branch is
       the reference, alone at weight 0x4000.
     - R6
     - 138,000
     - 2.5
   * - ``lock_loss``
     - lock_loss (mirror)
     - Lock dropped by ``BR_CTRL`` after the first lock, on the reference of receiver 0 and the other
       branch of receiver 1. The remaining branch carries output field 3 alone, the dropped branch
       acquires and finds its field sync again.
     - R6
     - 171,000
     - 4.0
   * - ``delay_edge``
     - delay_edge
     - Delay difference +252 in receiver 0 (gap 4, combined) and -253 in receiver 1 (never combined, its
       branch A sent back to acquisition at each lock). Receiver 1's field 3 comes from branch B alone
       at its single-branch weight, and its samples equal the model's up to the phase detector's start.
     - R8, S3
     - 137,000
     - 2.9
   * - ``window_edge``
     - window_edge
     - Field syncs moved to lags 1 (receiver 0) and 510 (receiver 1) in the first window, then to lags 511
       and 0 in a locked window: found at 1 and 510, not found at 0 and 511 with the lock kept.
       Branch 0 runs with both loops open (``BR_CTRL`` = 0) at the carrier's 170 degrees, so that its
       on-time parity decisions need the first PN63. Its timing loop stays open because its error
       detector would see the symbols inverted. Then a core reset while both receivers combine, after
       which every receiver register reads 0.
     - R8, R9
     - 133,000
     - 2.5
   * - ``parity``
     - parity
     - Carrier starting at 170 degrees (receiver 0) and 190 degrees (receiver 1), an even first window
       in one and an odd one in the other. In branches 1 to 3 the field syncs lie about half a symbol
       off the first on-time samples, so that the exact magnitude moves the peak to the lag before
       the approximate one in branches 1 and 2 (the parity decision of offset -1), and to the lag
       after it in branch 0 (offset +1, lag 257). Branch 0 runs with its pilot loop open
       (``BR_CTRL`` = 2), so its correlation keeps the carrier's phase of 140 degrees and its parity
       decision needs the first PN63. Parity, the model's lags (255 to 257) and the pilot's sign in
       every branch.
     - R11, S1
     - 51,000
     - 1.1
   * - ``drift``
     - drift (mirror)
     - Stream 1 one cycle after stream 0 and one more cycle every 2,500 samples, so that delay-buffer
       writes meet reads at drifting phases; output field 3 checked; the wrappers' assertions. After
       field 2, every configuration register written again with the value that it holds (all but
       ``PILOT_FREQ_HI`` and ``TIMING_RATE_HI``, whose writes load a loop), and the samples still equal
       to the model's.
     - R5, S2
     - 137,000
     - 2.9
   * - ``drop``
     - drop (mirror)
     - Equal gains; branch B of receiver 0 and branch A (the reference) of receiver 1 dropped in the
       middle of output field 3. The scale of every block stays put across the drop.
     - S4
     - 137,000
     - 2.6

Every run also checks the cadence, markers, counts and link protocol above, and the runs on receivers
fed alike check the phase error latency (R3).

All twelve runs pass on the RTL, from a zero start and from three random starts, in 28.6 s of CPU time
together. The workload gives ``output_msps`` 21.527 against the goal of 21.52.

Field runs
----------

Three more runs keep ``FIELD_SEGMENTS`` at its reset value of 313 and never write it. They are not in
the sign-off list, whose runs repeat under every mutant, and have a target of their own,
``make field-runs``. It writes the cases into ``build/field/cases``, builds the bench once in the
simulator with its stream buffer sized for ten such fields and a probe bound into every
timing loop (``tb/timing_probe.sv``, which logs the sampling instant of every 104th on-time sample),
runs the three side by side and writes ``build/field/summary.txt``. It fails unless every run ends in
``BENCH PASS``, every live branch meets the pull-in and hold figures of the timing loop chapter
(Rate range and pull-in), which ``scripts/field_summary.py`` works out from the probe and the case, and
every output field passes the block check of the fade runs (below).

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 8

   * - run (``+test=``)
     - drives
     - cycles
     - s
   * - ``field_fast``
     - Both receivers with channels of their own: B later than A by 53 symbols in receiver 0 and earlier
       by 27 in receiver 1, carriers at +1,100 Hz and 35 degrees and at -800 Hz and 150 degrees, the
       transmitters 200 ppm fast, each antenna's on-time samples a quarter of a symbol late at its
       first detector error, every stream delivered irregularly. Output fields 3 and 4 combined.
     - 12,594,000
     - 280
   * - ``field_slow``
     - The same at 200 ppm slow and a quarter of a symbol early, with B earlier by 19 symbols in
       receiver 0 and later by 71 in receiver 1, carriers at -1,150 and +650 Hz.
     - 12,599,000
     - 278
   * - ``field_dead``
     - Antenna A dead in receiver 0 and B in receiver 1 (``swap``), transmitter 100 ppm fast, a quarter
       of a symbol late, every stream delivered irregularly. The live branch alone in output fields 3
       and 4.
     - 12,595,000
     - 273

Two variants of ``field_fast`` run beside them, ``field_fast.high`` and ``field_fast.low``, at the
highest and the lowest specified level (48 and 28 input units per level unit, where the other runs have
32). ``python3 model/gen_cases.py --field-variant NAME`` writes a variant ``BASE.NAME`` under its base's
name into ``build/field/cases-NAME``, and the bench runs it with the base's test name. The summary
reports the variants as it does the three. ``FIELD_PROBES=tests/field/loop_probe.sv`` binds a second
probe into every timing loop, which logs every detector error with the filter's integrator and step
and the loop's events, and ``scripts/field_probe.py`` reads it segment by segment (run field-3).

The seconds are the simulator's CPU time for each run in run field-1. With these three runs alone the
target took about 16 minutes on three cores (the build 8, generating the cases 3.5, the runs 4.7 side by
side). It runs in ``make signoff`` and at a release, not in CI. From release 1.3 on, a third variant,
``field_fast.level40`` at the nominal 40 units, runs beside them.

On release 1.1's RTL ``field_fast`` failed on two blocks of receiver 1's output field 3, in a timing
excursion (run field-3), and the run at 48 units failed 101 blocks on the pilot loop's jitter (run
level48-1). With both gears of ECO 1 (release 1.3) every run passes. The worst block of output field
3 over both receivers is the figure below, against the bound of 0.45 (run pilot-gear-2).

.. list-table::
   :header-rows: 1

   * - run
     - units per level unit
     - release 1.2 (timing gear)
     - release 1.3 (both gears)
   * - ``field_fast``
     - 32
     - 0.404
     - 0.233
   * - ``field_slow``
     - 32
     - 0.381
     - 0.263
   * - ``field_dead``
     - 32
     - 0.365
     - 0.224
   * - ``field_fast.low``
     - 28
     - 0.348
     - 0.209
   * - ``field_fast.level40``
     - 40
     - 0.518 (3 blocks over)
     - 0.274
   * - ``field_fast.high``
     - 48
     - 0.660 (65 blocks over)
     - 0.348

Each run has five field syncs. A branch acquires on the first, aligns its counter and closes its timing
loop at the second, whose window finds the peak off lag 256 by the drift of a whole field at the
nominal step (52 symbols at 200 ppm), and locks on the third. The runs check what every run checks
(above): the status sweep after each field with the lock table, the lags, gains and phases and the
receiver registers, the waveform fit and the slicer on the whole of output field 3 (1,017 blocks) and on
the first 2,300 symbols of field 4, a segment marker every 832 symbols and the field marker exactly 313
segments after the one before, the output count against the reference's input count at the case's ratio,
the link protocol, and the RTL's assertions, among them the timing and pilot loop latencies.

The reference model is not compared in these runs. ``model/vfe.py`` runs at about 2,950 cycles a second
(the workload case, 130,000 cycles, on one core), so a field run of 12.6 million cycles would take some
71 minutes a case. The equalizer samples, the window results, the ``CORR_WINDOW`` lags and
``TIMING_RATE_NOW`` are therefore checked against the model only in the sign-off runs, at 4 segments.
Nor do the field runs cover the phase error latency, the resets or the register map, which the sign-off
runs check at the short length.

The field cases keep the carrier within 1,150 Hz and never step it, so the pilot loop's pull-in of a
carrier step is checked on the patched model alone. ``make pilot-steps`` steps the carrier of the
model's locked loop by 2 to 20 kHz on either gear at 28, 40 and 48 units, ten runs a step, and fails
when the pull-in at 28 units on the tracking gains misses the figures of the pilot loop chapter (Level
and gear shifting) by more than 10%. It takes about half a minute on four cores (run pilot-gear-3).

Fade runs
~~~~~~~~~

Fourteen more variants of ``field_fast`` take antennas out while the receivers run, or move one
antenna's delay. An antenna that is out delivers its own noise alone, at the level that it has beside
the signal. Its outage runs between two field positions, where position p is the transmitted symbol p
field lengths after the first field sync, as it arrives at that antenna (``outages`` in the generator,
one pair of spans a receiver). A delay step (``delay_steps``) moves every later sample of the antenna by
whole symbols, and ``delays`` replaces the antennas' whole symbols of delay. The bench takes an outage's
edges at four cycles a sample while the streams arrive 0.5% slower, so its edges lie up to 7,200 symbols
early at field position 5.5. The outages therefore begin
and end well away from a field sync, except in ``window_fade``, whose returns lie just before field
sync 4 and which the bench, with its early edge, also counts as present there.

.. list-table:: Fade runs, in both receivers unless the row says otherwise (40 units per level unit)
   :header-rows: 1
   :widths: 16 30 6 14 34

   * - run
     - out, or stepped (field positions)
     - fields
     - modes
     - shows
   * - ``field_fast.fade``
     - B from 2.5 to 3.5
     - 7
     - ``0000113``
     - a fade over one field sync with the lock held. B's detector waits for window 4, whose peak is not
       settled, and B is weighted again from field 6 (review row F5's example)
   * - ``field_fast.fade_low``, ``field_fast.fade48``
     - as ``fade``, at 28 and at 48 units
     - 7
     - ``0000113``
     - the same at the lowest and the highest level
   * - ``field_fast.long_fade``, ``field_fast.long_fade_low``
     - B from 2.5 to 5.5, at 40 and 28 units
     - 10
     - ``0001101113``
     - the lock falls on window 5, B acquires on field sync 6, is realigned by window 7 and locks and
       settles on window 8, and is weighted from field 9
   * - ``field_fast.two_fade``
     - B from 2.5 to 4.5
     - 8
     - ``00010113``
     - two missed windows with the lock held, at the transmitter's +200 ppm: the detector waits for
       window 5 instead of walking to its bound (F2)
   * - ``field_fast.ref_fade``
     - A, the reference, from 3.5 to 5.5
     - 9
     - ``000020223``
     - A dropped while both are combined. B carries the output as the reference, A is weighted again
       from field 8 and takes the reference back (F3)
   * - ``field_fast.both_fade``
     - receiver 0: A from 3.5 to 4.5, B from 3.5 to 4.6. Receiver 1: none
     - 8
     - ``00000013``, ``00033333``
     - no branch weighted in receiver 0. A restarts the output on its return, B joins from field 7, and
       receiver 1 runs undisturbed (F4)
   * - ``field_fast.both_fade_low``
     - as ``both_fade``, at 28 units
     - 8
     - ``00000013``, ``00033333``
     - the restart at the lowest level
   * - ``field_fast.both_long_fade``
     - receiver 0: A from 2.5 to 5.5, B from 2.5 to 5.6. Receiver 1: none
     - 11
     - ``00000000033``, ``00033333333``
     - both locks fall on window 5, so nothing restarts the output. Both branches lock again on window 8
       and are weighted from field 9
   * - ``field_fast.fade_burst``
     - receiver 0: B from 2.5 to 3.5, then A from 5.3 to 6.1. Receiver 1: none
     - 10
     - ``0000100223``, ``0003333333``
     - A, the only weighted antenna, goes while B is ready and waits for its boundary. B is held and
       takes the output on A's first absent sample, and A is weighted again from field 9
   * - ``field_fast.fade_lead``
     - B 100 symbols ahead of A, B from 2.5 to 3.5
     - 7
     - ``0000113``
     - the landing rule with unequal delays. B is the earlier antenna and so the home branch, and lands
       after boundary 5 as with equal delays
   * - ``field_fast.window_fade``
     - B from 3.5 to lag 200 of window 4 (receiver 0), and to 100 symbols before window 4 opens
       (receiver 1)
     - 8
     - ``00001133``
     - window 4 finds B's field sync before its loops settled, its peak changes no weight, and B is
       weighted from field 6 on window 5's settled peak (F1)
   * - ``field_fast.delay_step``
     - B's delay steps by +4 symbols (receiver 0) and -4 (receiver 1) at 3.5
     - 7
     - ``0000013``, ``0000013``
     - the re-centring. B is combined at its old gap until window 4 moves its field sync. The moved
       window's peak is not settled, so B is dropped and weighted again from field 6 on window 5's
       peak. In receiver 1 B is the home branch, but A is the reference once both are combined, so
       there too it is B that the time base aligns again

The generator computes the modes from the outages, steps and antenna delays by the receiver chapter's
rule (Antenna fades, Modes of the field runs), together with the weighting of every output symbol and
the exempt blocks at each edge. A branch that comes back while the other is weighted lands from field k
or k + 1, where k is its first settled window with lock. It is field k when its weights reach the
pending set (``TAPS`` + 258 to ``TAPS`` + 284 symbols after its own field sync) wholly before the home
branch's boundary (``REF_GAP`` after the home branch's field sync), k + 1 when wholly after, and
otherwise field k is 0. The home branch is the one that locked first, which is the earlier antenna. A
field is 0 where an outage begins or ends, where an exempt symbol falls or where no branch is weighted,
and otherwise 1, 2 or 3 by the branches weighted through the whole field. The
locked monitor judges the fields of modes 1 to 3 as in every run.

The fields of mode 0 after the first combined field are judged by the field runs' own check. A probe
(``tests/field/output_probe.sv``, bound into both monitors) writes every on-time output sample with its
markers to ``RUN.rx0.txt`` and ``RUN.rx1.txt``. ``scripts/field_blocks.py`` places each sample at its
transmitted symbol, counting back from the next field marker, so that a marker left off by a fade that
moved the labels moves no judged block, and fits every block of 256 symbols to the transmitted waveform
exactly as the monitor does. Each block that no exempt range touches is judged against the weighting in
force at its end: within 0.45 of a level rms, the timing offset inside the table and moving at most 0.1
symbol, the scale within 8% of the weighting's expected scale and within 4% of the first block of the
same weighting, and the turn within 15 degrees of the offset's. The turn is judged in the fields of modes
1 to 3 only, because in a field of mode 0 the monitor's phase detector feeds the equalizer port no error,
so the phase tracker holds its phase and frequency and the output turns slowly (by up to 16 degrees in a
field in run field-5).

The exempt ranges are the receiver chapter's (Blocks exempt at the edges), for an antenna that goes or
comes back at transmitted symbol t:

.. list-table::
   :header-rows: 1

   * - edge
     - exempt symbols
   * - an antenna goes while the other branch is weighted, or while the other is held and present
       and takes the output
     - t - 1 to t + 44
   * - the first branch comes back while none is weighted, its lock held
     - t - 1 to t + 3,543 (the flag's 43 symbols and the pilot's 3,500 on the tracking gains), and if
       the fade covered a window, to ``TAPS`` + 260 symbols after the field sync of the first found
       window after the return
   * - a weighted branch's delay steps
     - from the step to ``TAPS`` + 260 symbols after the next field sync

While no branch is weighted nothing is judged, and where a branch is weighted every block must have
output. The check also
judges the fields of modes 1 to 3 and fails where its worst block differs from the monitor's by more
than 0.0015, which ties the probe's samples to the monitor's. A run fails on every fault that the check
finds, and ``--fewer-exempt N`` of the summary judges the last N blocks of every exempt range as well.

The locked bench compares ``PEAK_LAG`` exactly and every found peak's gain within 15% and phase within
14 degrees. The timing loop chapter (Fades, Peak lag and labels after a fade) gives the first found
window after a detector's wait the lag 256 plus the coasting drift, at 25 ppm or 6.5 symbols a field
from the fade's start (from the search after a lost lock), a gain up to about a third low and an
arbitrary phase. The summary therefore takes the bench's ``PEAK_LAG``, ``PEAK_GAIN`` and ``PEAK_PHASE``
errors on that window of a faded branch, and no other errors, against those bounds (a lag within 256
plus or minus the drift rounded up, a gain of at least two thirds of the ideal peak, any phase), and
only when the bench printed every error that it counted.

The window that finds a stepped antenna's field sync is taken the same way, with a lag within the
expected one plus the walk of a loop held inside the integrator's bound of 366 ppm for a field (148
symbols in a stream 200 ppm off), a gain of at least two thirds of the ideal peak and any phase. The summary also
takes the bench's waveform error on the block at symbol 512 of the first judged field after a field of
mode 0. The bench feeds the phase tracker no error in a field of mode 0, so the tracker pulls in there
(receiver chapter, Modes of the field runs).

The timing loop's figures leave out a branch's samples from the fade's start, or from a delay step, to
the window that ends its detector's wait (the antenna's return where the detector does not wait). Its
pull-in is counted from there and must end within the settling count of 16 segments (timing loop
chapter, Settling), since the loop then starts up to half a symbol off rather than the quarter symbol
of the first pull-in. After a delay step the bound is 24 segments, as that chapter derives. A branch
that is not back within the run fails.

Every fade run fails on release 1.3, where a faded branch keeps its weight (runs fade-1 and field-5).
On revision 2.0 after the fade review (run field-6) sixteen of the twenty runs pass. ``ref_fade`` fails
one block of receiver 1 at symbol 512 of the field after a field of mode 0, where the phase tracker
pulls in once the monitor's phase detector starts, and its output count after two handovers of the
reference. ``both_fade`` and ``both_fade_low`` fail because the restart's exemption ends before the
timing pull-in after the realigning window, and because that window moves the output's markers by a
symbol. ``delay_step`` fails because the window that moves the labels reports a settled peak. In run
field-7 that window reports unsettled and both ``both_fade`` runs pass with the longer exemption.
``ref_fade`` still fails on its output count and stays in the target as a listed miss. ``delay_step``
passes once a re-centring clears the branch's ready bit (run tb-gap-1), so nineteen of the twenty runs
pass. With the twenty runs the target takes about 27 minutes on six cores with the bench built and the
cases written (4,870 s of CPU for the runs).

Unit benches
------------

The units that the area recovery changed also have benches of their own, written from their
chapters of the specification (``tests/unit``, with its README). Each drives one unit at its pins
with vectors that the reference model's own unit gives, at every spacing that the interface allows
(down-converter samples 4 to 8 cycles apart with 0 to 3 cycles of jitter, combined samples every 5 to
7 cycles, weight requests in any cycle), and compares every output with the model at the latency the
specification states. The six benches are the sine/cosine generator, the vectoring unit, the
correlator's vectoring with ``CORR_WINDOW`` read-backs issued during the iterations (on two-path
streams, so that a neighbour that is not held changes the result), the timing loop with its
interpolator and Farrow weights, the phase tracker's grant and the shared weight unit. ``make
unit-tests`` runs them, and ``make unit-negative`` runs each on a copy of its unit with a broken
schedule and fails unless every bench fails. They do not cover the wiring between the units, which
the top-level runs and the RTL assertions cover.

The time base has a bench of its own as well (``timebase``). It runs one receiver's time base against
the model's on the receiver model's stand-in branches, whose samples come on a grid of 4.02 cycles and
are held back by up to 3 cycles, at start phases at which the reference reads its home gap one symbol
off: ``REF_GAP`` 4 and 508 with both antennas at one delay, B 252 and 253 symbols after A and 252
before it at ``REF_GAP`` 256, and a step of B's delay while combined. It also runs B 252 symbols after
and before A at exactly 4 cycles a sample, with B's writes 1 to 3 cycles after A's, at each of the 12
start phases of a symbol, where the snapshot of the ages falls between the two branches' writes at some
phases. The weight bench drives the time bases' re-centring strobes. Runs tb-gap-1 and tb-gap-2 give
the benches' failures on the RTL before each fix.

From ECO 1 on, the timing bench also drives the gear through every mode change of the timing loop
chapter's table: pull-in starts at random cycles, in an open wait and with an alignment, step loads,
re-closes, resets and gain writes before and after the switch, including gains that saturate. Beside
the comparison with the model, it counts the errors after each hold on its own and checks that the
programmed gains hold through the 32nd and the tracking gains take the 33rd (run eco1-unit-1).

From release 1.3 on, a seventh bench drives the pilot loop alone through its gear's mode changes:
start frequency loads, open loops, resets and gain writes before and after the switch, the lock low
from reset, rising and falling next to an error and for single cycles, and shifts that saturate. It
compares the rotated samples, ``freq_now``, the filter's error strobe and the gains in every cycle
with the model's ``PilotLoop``, counts the errors after each hold on its own, and fails unless each
mode change was reached (run eco1-unit-2). ``make eco1-unit-tests`` and ``make eco1-unit-negative``
run all seven benches on the patched copy (``build/eco1/src``), and these are the ones in CI and in
the release's own checks. Release 1.1's ``make unit-tests`` keeps its six.

ECO 1's copy of the cases also differs in two runs (``eco/eco1_cases.patch``), so that the parity
decision meets a middle PN63 turned against the first. A case can give each antenna's down-converter
an offset of its own (``offset_hz``), and here only branches with open pilot loops get one. In
``parity`` branch 0's down-converter is 26.3 kHz off and branch 2's 18 kHz, and branch 2 runs with its
pilot loop open as branch 0 does. Branch 0 refines to the lag after and branch 2 to the lag before.
Branch 0's on-time sums then decide wrongly on their own larger axis, and branch 2's early sums decide
wrongly on the I axis, so only the refined offset and the first sum's axis choice give the right
parity. In ``window_edge`` branch 0's down-converter is seven field rates off (22.6 kHz), and its
on-time first sums lie just past the diagonal (46 and 48 degrees). The other branches see the same
streams as before. Run mutants-5 gives the sums and the mutants that they catch.

Limits
------

* Only the field runs use 313-segment fields, and they are not compared with the reference model.
* The runs of the sign-off list start the timing loop on the symbol instants and stay within 20 ppm,
  because a pull-in takes more fields than they can afford. At field 3 their on-time samples still sit
  0.0 to 0.15 symbol off the symbol instants, which leaves 1 to 15% slicer errors at the equalizer port.
  The field runs cover the pull-in from a quarter of a symbol at +-200 ppm. A start near half a symbol,
  where the loop can settle on the neighbouring symbol, is seen only in the model.
* The down-converter's longest allowed run without a sample (7 cycles) comes up only 22 to 33 times a
  stream in a field run, since it needs a sample held back by 3 cycles right after a 5-cycle step of the
  grid, and twice in ``dead_antenna``.
* Lock is lost by command, not by a fading antenna, which would need three missed field syncs and three
  more to lock again.
* ``FIELD_SEGMENTS`` taken at a field boundary, and gain writes during traffic, are not observed.
* The random starts go through a first reset pulse 50 ns before the reset under test. A reset
  synchronizer that starts low gives its asynchronous resets no falling edge, and the simulator then
  leaves flops on stopped gated clocks at their start values.
* Some of the sign-off's mutants cannot be caught by any run. Most change nothing while the inputs keep
  the rules that the RTL's assertions state (input samples at least 4 cycles apart, one register
  request at a time), or act only inside a reset cycle or on a port that the top leaves open. The
  others change a parity decision only where a field sync's sums lie within the noise. The run record
  mutants-2 gives each one with its reason, and mutants-3 gives the survivors of the draw after the
  area recovery, with a formal proof for each one shown equivalent.
