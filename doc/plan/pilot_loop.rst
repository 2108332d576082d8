Pilot carrier loop
==================

The pilot loop moves the ATSC pilot of one antenna stream to 0 Hz and 0 degrees. A 24-bit NCO steps
once per input sample, ``sincos_gen`` turns its phase into a cosine and sine, and a complex rotator
multiplies the sample by e^-j phase and by 2. The rotated samples go to the timing loop. The
phase detector sums the rotated Q over four samples, and ``pi_filter`` turns each sum into a new NCO
frequency. The pilot is a known positive DC term, so the rotated Q alone is the phase error. The loop
is stable only with the pilot on the positive I axis, and a pilot that starts at 170 degrees is pulled
to 0 degrees, never to 180.

``model/pilot.py`` is the bit-exact model of this chapter (``sincos``, ``PiFilter``, ``rotate`` and
``run_loop``). ``python3 model/pilot.py --selftest`` checks the sine/cosine bound over all 65536
phases, the filter's rounding and saturation, and acquisition at the reset gains, and exits non-zero on
a failure. ``python3 model/pilot.py --run INPUT OUTPUT`` runs a bench input file (lines of cycle, I, Q)
and writes rot_i, rot_q, the NCO frequency and the NCO phase of every sample. The run assumes the
loop's reset state with ``freq_start`` loaded before the first sample.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - format
   * - ``in_i``, ``in_q``
     - signed 10 bits
   * - NCO phase
     - unsigned 24 bits, 2^-24 turn
   * - ``freq_now``, ``freq_start``, integrator
     - signed 24 bits, 2^-24 turn per input sample
   * - ``sincos_gen`` phase
     - unsigned 16 bits, 2^-16 turn
   * - cosine, sine
     - signed 16 bits, 1.0 = 16384
   * - ``rot_i``, ``rot_q``
     - signed 12 bits, 2 units per input unit
   * - detector error
     - signed 14 bits, sum of four ``rot_q``

NCO
---

In the cycle of every ``in_valid`` the top 16 bits of the phase accumulator (truncated) go to
``sincos_gen`` for this sample, and the accumulator adds ``freq_now`` as it stands in that cycle. The
accumulator wraps modulo 2^24 and is 0 after reset. A frequency of F units gives F x 32.2875 MHz / 2^24,
so 20 kHz is about 10392 units.

While ``sincos_gen`` works on a phase, the sample waits in one of two slots written and read in turn.
The next sample but one arrives at least 8 cycles later, in or after the cycle in which the slot is
read, so the slots never overrun at the allowed input spacing of 4 cycles or more.

Sine and cosine generator
-------------------------

``sincos_gen`` is a rotation-mode CORDIC with a latency of ``SINCOS_LATENCY`` = 8 cycles from
``in_valid`` to ``out_valid``. It is folded: after the input register and a fixed start step, three
stages each hold a sample for two cycles and do two iterations in each cycle, so a new sample can enter
every 2 cycles. The iteration (direction from the sign of the remaining angle, shift-and-add on x and
y, table arctangent on z) follows the article
"基於CORDIC算法的32位浮點三角超越函數之正餘弦函數的FPGA實現" (FPGA implementation of sine and cosine
of 32-bit floating-point trigonometric functions with the CORDIC algorithm, 電子產品世界, 2020),
section "CORDIC內部結構" (CORDIC internal structure). Its section "前置處理單元" (pre-processing unit)
reduces the angle to the converging range, which we do by choosing the start vector instead of
swapping outputs. The log-domain generator of the thesis "Design of High-Speed Function Generators
Using New Logarithmic Number Systems (LNS)" would also meet the bound, but the CORDIC needs only
adders and fits two iterations per cycle.

Steps, for a phase p:

1. Input register.
2. Quadrant q = p[15:14] + p[13] (modulo 4), residual r = p[13:0] read as signed, so r lies in
   [-2^13, 2^13), that is within 45 degrees. The start vector is (G, 0), (0, G), (-G, 0) or (0, -G)
   for q = 0 to 3, with G = 79594, the gain of fourteen iterations at 1.0 = 2^17. The start angle is
   z = r x 16, in 2^-20 turn.
3. Fourteen iterations, i = 0 to 13. With d = +1 when z is 0 or more and -1 otherwise:
   x' = x - d (y >>> i), y' = y + d (x >>> i), z' = z - d A(i). The shifts are arithmetic (floor).
   x and y are signed 19 bits.
4. ``cos_out`` = x >>> 3 and ``sin_out`` = y >>> 3 (bits 18:3, truncation).

.. list-table:: Arctangent table A(i), 2^-20 turn
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A(i)
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20

Over all 65536 phases the largest error against 16384 cos and 16384 sin is 3.41 LSB (2.1 x 10^-4
of full scale), against a bound of 8 LSB (2^-11). The outputs lie in [-16385, 16384].

.. list-table:: ``sincos_gen`` ports
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, asynchronous reset (low)
   * - ``in_valid``
     - in
     - 1
     - a phase to convert in this cycle, never in two consecutive cycles
   * - ``phase``
     - in
     - 16
     - phase p, 2^-16 turn, read in the cycle of ``in_valid``
   * - ``out_valid``
     - out
     - 1
     - high exactly 8 cycles after each ``in_valid``
   * - ``cos_out``, ``sin_out``
     - out
     - 16, signed
     - result, valid only in the cycle of ``out_valid``

Folded stages
~~~~~~~~~~~~~

Fourteen iterations do not fill four stages of four, and iterations 0 and 1 start from an axis
vector, so their x and y are one of 16 constants chosen by q and the two directions. They stay a fixed
start step, and the twelve others fill three folded stages. Stage s (1 to 3) does iterations 4s - 2
and 4s - 1 in its first cycle, reading the register of the stage before, and iterations 4s and 4s + 1
in its second cycle, reading its own register. Each stage's x and y adders are therefore used twice
for every sample. The operand multiplexers select by a registered step bit, with one copy of that bit
for each operand group (x, y, x shifted, y shifted and the second iteration's shifts), so that no
buffer tree comes ahead of the adders. The arctangent constants are chosen by the schedule's register
bit for the second cycle, so they are settled at the start of the cycle.

The angle runs one iteration ahead of the vector. Every stage holds, for the step it does next, the
angle z(i+1) and the sign of z(i), so both directions of a cycle come straight from registers and the
x and y adders never wait for an angle addition. The angle adders work out z(i+2) and z(i+3) in the
same cycle. The stage writes its own angle register after its first cycle, and the stage before
writes it when it hands a sample over. The angle shrinks with every iteration, and over all 65536
phases z(3) fits 17 bits, z(7) 13 bits and z(11) 9 bits, so the three stages' angle registers and
adders are 17, 13 and 9 bits wide and never wrap (``model/pilot.py`` gives the z sequence of every
phase).

.. list-table:: Schedule of one sample, cycle 0 = ``in_valid``
   :header-rows: 1

   * - cycle
     - works
     - iterations
     - writes
   * - 0
     - input register
     -
     - p
   * - 1
     - start step
     - 0, 1 (and z(2), z(3))
     - start x and y, stage 1 angle
   * - 2
     - stage 1, first cycle
     - 2, 3
     - stage 1 x, y and angle
   * - 3
     - stage 1, second cycle
     - 4, 5
     - stage 1 x and y, stage 2 angle
   * - 4
     - stage 2, first cycle
     - 6, 7
     - stage 2 x, y and angle
   * - 5
     - stage 2, second cycle
     - 8, 9
     - stage 2 x and y, stage 3 angle
   * - 6
     - stage 3, first cycle
     - 10, 11
     - stage 3 x, y and angle
   * - 7
     - stage 3, second cycle
     - 12, 13
     - stage 3 x and y
   * - 8
     - ``out_valid``, ``cos_out`` and ``sin_out`` from the stage 3 x and y
     -
     -

Between its two cycles a stage holds x, y (19 bits each), the angle and one direction bit. The
registers have no enable. Each value is read in the cycle after it is written, and the output is valid
only in the cycle of ``out_valid``, as in a plain pipeline.

Input spacing
~~~~~~~~~~~~~

An ``in_valid`` in cycle m occupies the input register in cycle m, the start step in m + 1 and stage s
in cycles m + 2s and m + 2s + 1. Two inputs in cycles m and m + 1 would both claim stage s in cycle
m + 2s + 1. The rule for every user is therefore: ``in_valid`` must not be high in two consecutive
cycles. Any spacing of 2 cycles or more is accepted, in any pattern, and each result comes exactly 8
cycles after its input. At a spacing of exactly 2, stage s does the first cycle of one sample in the
cycle after the second cycle of the one before:

.. list-table:: Samples A (cycle 0) and B (cycle 2)
   :header-rows: 1

   * - cycle
     - start step
     - stage 1
     - stage 2
     - stage 3
   * - 1
     - A
     -
     -
     -
   * - 2
     -
     - A, first
     -
     -
   * - 3
     - B
     - A, second
     -
     -
   * - 4
     -
     - B, first
     - A, first
     -
   * - 5
     -
     - B, second
     - A, second
     -
   * - 6
     -
     -
     - B, first
     - A, first
   * - 7
     -
     -
     - B, second
     - A, second
   * - 8
     -
     -
     -
     - B, first (A at the output)
   * - 9
     -
     -
     -
     - B, second

A longer spacing only adds idle cycles to every stage. An assertion in ``sincos_gen`` checks the rule at
the input and, for each stage, that no cycle has both a first and a second claimant. If the rule is
broken in spite of that, the earlier sample's result stays correct and the later one's is wrong.

The unit bench ``python3 tests/sincos/run.py`` compares every phase at a spacing of 2, and 65536
random phases at spacings of 2 to 9, with ``sincos`` of the model, and checks that an input one cycle
after the last trips both assertions.

In the pilot loop the generator gets one phase per input sample, and input samples come 4 to 8 cycles
apart (longer before the first sample and after a reset), so each stage works 2 of every 4 to 8 cycles
and never has two claimants. At the nominal spacing of 4, with sample n entering in cycle m,
stage s works on sample n in cycles m + 2s and m + 2s + 1 and on sample n + 1 in m + 2s + 4 and
m + 2s + 5, and is idle in the two cycles between. Neither the generator's latency nor the pilot
loop's changes with the folding.

A reset ends every sample in flight. It clears the schedule bits, so no ``out_valid`` comes for a
sample that entered before or during the reset, and the data registers keep whatever they held until
the next sample overwrites them. The generator has no configuration. A write to ``PILOT_GAIN`` or a
start frequency load in the pilot loop changes later NCO steps only, never a phase already taken.

Size and timing
~~~~~~~~~~~~~~~

The pipelined generator was 3,641 cells with 398 flops as synthesized (route-branch-6). Counted by
the registers that the gates feed, each of its middle stages of two iterations takes about 620 cells
(x 220, y 215, angle 180), the last stage 395 and the start stage 114. The folding removes three
middle stages and adds about 340 multiplexer bits: 76 for each stage's operands, 16 to 32 for the
second iteration's shifts and 10 to 18 for the angle's hand-over. It keeps 236 flops: the phase (16),
the start step's x and y (38), three stages' x and y (114), the angles (39) and directions (3), the
schedule (8) and the step bit copies (18). A trial synthesis of the partition (``make synth-branch``)
gives 2,331 cells with 236 flops, a saving of 1,310 cells a partition as synthesized. A folded stage's
x and y take about 290 and 280 cells, 70 more each than a pipelined stage's, and all the angle logic
with the start step's takes 527, against about 1,150 in the pipelined generator, because the
narrowed angles need fewer adder bits.

In the same trial synthesis the generator's worst path starts at a step bit copy and ends at a stage's
x register, arriving at 7.255 ns (slack +0.034 ns in the synthesis estimate). The pipelined
generator's worst path, from ``make synth-branch`` on the unchanged RTL, ran from an angle register
to a stage's x register and arrived at 7.310 ns (slack -0.022 ns). The folded path has 41 gates after
its register in place of 33. After placement and its setup repair (``make place-branch``, slow
corner, ideal clocks) the folded generator's worst path, again from a step bit copy to a stage's x
register, arrives at 6.46 ns with 0.70 ns of slack, and the pipelined generator's arrived at 6.52 ns
with 0.63 ns. The placed generator is 2,231 cells (35,900 um2) in place of 3,497 (57,981 um2), counted
by ``scripts/size_table.py`` on the placed DEF. The folded path has more, smaller
cells, and the step bit's multiplexer and the second iteration's shift multiplexer replace the angle
addition that the pipelined stage had in front of its second iteration.

Rotator
-------

``pilot_rotator`` computes, for a sample (I, Q) and its cosine C and sine S:

.. code-block:: text

   rot_i = (I C + Q S + 4096) >>> 13
   rot_q = (Q C - I S + 4096) >>> 13

The offset of 4096 is half an output LSB, so the result is rounded half up. Since the sample's magnitude
is at most 512 sqrt(2) and the magnitude of (C, S) is at most 16385.53 over all phases, the rotated
magnitude stays below 1449, and the outputs need no saturation. An assertion checks that the accumulators fit 12 bits after the shift.

A sample arrives at most once every 4 cycles, so one 10x16 multiplier serves all four products. Each
product is split into a 10x8 signed and a 10x8 unsigned half in its first cycle, the halves are added
in the second, and the product goes into its accumulator in the third. Every cycle then holds at most
one adder of 26 bits or one 10x8 multiplier.

.. list-table:: Rotator schedule, cycle 0 = the sine/cosine's ``out_valid``
   :header-rows: 1

   * - cycle
     - operand register
     - partial products
     - product register
     - accumulator
   * - 0
     - capture I, Q, C, S
     -
     -
     -
   * - 1
     - I, C
     -
     -
     -
   * - 2
     - Q, S
     - I C
     -
     -
   * - 3
     - Q, C
     - Q S
     - I C
     - acc_i = 4096 + I C
   * - 4
     - I, S
     - Q C
     - Q S
     - acc_i += Q S
   * - 5
     -
     - I S
     - Q C
     - acc_q = 4096 + Q C
   * - 6
     -
     -
     - I S
     - acc_q -= I S
   * - 7
     -
     -
     -
     - output register
   * - 8
     -
     -
     -
     - ``rot_valid``

The next sample can be captured in cycle 4 at the earliest. Its first accumulation into acc_i is at the
end of cycle 7, after the output register has read the previous result in that cycle.

Phase detector and loop filter
------------------------------

The detector counts ``rot_valid`` from reset in windows of four samples and sums their ``rot_q``
(14 bits, no overflow). With the loop closed and the timing loop's presence flag ``signal_present``
high, the sum of every complete window goes to ``pi_filter`` in the cycle after its last sample. With
``loop_closed`` low no sum goes to the filter, so the NCO holds its frequency, which is the start
frequency if one was loaded while the loop was open. With the flag low no sum goes either, so the
integrator holds through a fade and the NCO keeps its last frequency (timing loop chapter, Fades). The
flag is taken as it stands in the cycle of the window's last ``rot_valid``, before that sample's own
block ends, and the windows of four fall exactly into the flag's blocks of 64.

``pi_filter`` has parameters ``ERR_W`` and ``OUT_W`` (at least ``ERR_W``). For an error e and a gain
shift g it forms the step

.. code-block:: text

   step(e, g) = ((e x 2^(OUT_W - ERR_W + 1)) >>> g + 1) >>> 1

which is e x 2^(OUT_W - ERR_W) / 2^g rounded half up. Then, at one update per ``err_valid``:

.. code-block:: text

   out_value = sat(integ + step(err, gain_p))
   integ     = sat(integ + step(err, gain_i))

Both use the integrator from before the update, and sat() clips to the signed ``OUT_W``-bit range.
The steps are registered in the cycle after ``err_valid``, and ``out_value`` and ``integ`` change one
cycle later, with ``out_valid`` high for one cycle. ``integ_load`` sets both ``integ`` and
``out_value`` to ``integ_value`` in the next cycle. It wins over an update due in the same cycle, which
is then dropped, so the loop continues from the loaded value. Both registers are 0 after reset.

In the pilot loop ``ERR_W`` = 14 and ``OUT_W`` = 24, ``freq_load`` drives ``integ_load`` with
``freq_start``, and ``freq_now`` is ``out_value``. A gain written to ``PILOT_GAIN`` applies from the
next update.

Latency
-------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``in_valid``
     - ``sincos_gen`` ``out_valid``
     - 8
   * - ``in_valid``
     - ``rot_valid``
     - 16
   * - ``rot_valid`` of a window's last sample
     - ``err_valid``
     - 1
   * - ``rot_valid`` of a window's last sample
     - new ``freq_now``
     - 3
   * - ``rot_valid`` of a window's last sample
     - accumulator step with the new frequency, at the nominal cadence
     - 4

The requirement is at most 15 cycles from the interpolator's input (``rot_valid``) to the NCO update.
The frequency changes 3 cycles after the window's last ``rot_valid`` (detector register 1, filter 2),
and the accumulator takes the new frequency at the first input sample from then on. At the nominal
cadence a sample's ``rot_valid`` comes 16 cycles after it, in the cycle of a later input sample, so the
step with the new frequency is taken by the input sample 4 cycles after the ``rot_valid``.
An assertion in ``pilot_loop`` checks the 3 cycles at every update.

In sample terms, the update from a window whose last sample arrives in cycle c is used by every input
sample in cycle c + 19 or later. At the nominal cadence that is the fifth sample after the window's
last. The model takes the input cycles and applies this rule, so it is exact for any spacing of
4 cycles or more.

Loop design and reset gains
---------------------------

The reset value of ``PILOT_GAIN`` is 0x00D6: proportional shift 6, integral shift 13.

The gains assume the down-converter's nominal level, one 8-VSB level unit (the spacing between adjacent
data levels is 2 units) = 40 input LSB. The pilot of 1.25 units is then 50 LSB, 100 LSB after the
rotator, and the detector gain is Kd = 4 x 100 = 400 error LSB per radian. With a proportional step of
2^(10-6) = 16 and an integral step of 2^(10-13) = 1/8 frequency LSB per error LSB, the linear loop
has:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - proportional gain Kp
     - 7.74 x 10^4 rad/s
   * - integral gain Ki
     - 4.88 x 10^9 rad/s^2
   * - natural frequency
     - 6.99 x 10^4 rad/s (11.1 kHz)
   * - damping
     - 0.55
   * - noise bandwidth (one-sided)
     - 35 kHz
   * - loop delay
     - about 6.5 samples, below 1 degree of phase at the natural frequency

The bandwidth is a compromise. The loop must pull in a 20 kHz offset, close to twice its natural
frequency, within 3,000 symbols, and it must not pass much of the data's quadrature component, whose
spectrum rises steeply above about 20 kHz from the pilot. A larger proportional gain
(shift 5) doubles the jitter, and a smaller one (shift 7) damps the loop too little to pull in.

The self-test and ``python3 model/pilot.py --sweep LEVEL`` check acquisition with the model on an
8-VSB-like signal: random
8-level data, the complex raised-cosine pulse of 11.5% roll-off centred a quarter of the symbol rate
above the pilot, a pilot of 1.25, white noise whose power in a band equal to the symbol rate is the data
power less 20 dB, rounding and clipping to 10 bits. The loop is counted as locked from the last sample
whose NCO phase differs from the pilot's by more than 30 degrees. The sweep covers offsets of 0,
+-5, +-12 and +-20 kHz, start phases of 0, 170, 180 and 270 degrees and three noise seeds (84 runs per
level):

.. list-table::
   :header-rows: 1

   * - level, LSB per unit
     - worst lock, symbols
     - median lock, symbols
     - phase jitter after lock, degrees rms
     - mean phase, degrees
   * - 28 (-3.1 dB)
     - 2014
     - 743
     - 2.9
     - -2.0
   * - 34 (-1.4 dB)
     - 1819
     - 644
     - 3.5
     - -2.4
   * - 40 (nominal)
     - 1343
     - 584
     - 4.1
     - -2.7
   * - 48 (+1.6 dB)
     - 1191
     - 529
     - 5.0
     - -3.2

Every run locks within 3,000 symbols, and none locks at 180 degrees. Above about 50 LSB per unit the
input clips and the jitter grows. The mean phase is a small static offset caused by the data's
quadrature component, which correlates with the loop's recent corrections. It differs between branches
only with their levels (-2.0 degrees at 28 units against -3.2 at 48), and the correlator's peak phase
takes it up, so it costs the combiner under 0.001 dB.

Level and gear shifting
-----------------------

The detector is not normalized to the level, so the loop's gains, bandwidth and jitter grow with it.
At the top of the specified range the output turns by 4.7 degrees rms (48 units per level unit)
against 3.3 at 32, and that turn is most of the waveform error that the field runs measure there
(run level48-1). With the timing loop's gear alone, the field run at 48 units fails 65 waveform
blocks and the one at the nominal 40 units fails 3 (run pilot-gear-1). From release 1.3 on, ECO 1
therefore gives the pilot loop a gear as well. The programmed shifts of ``PILOT_GAIN`` serve
acquisition, and the tracking shifts follow from them by fixed offsets.

.. list-table::
   :header-rows: 1

   * - gain set
     - ``gain_p`` used
     - ``gain_i`` used
   * - acquisition
     - ``gain_p``
     - ``gain_i``
   * - tracking
     - ``gain_p`` + 1, at most 15
     - ``gain_i`` + 1, at most 15

Neither ``PILOT_GAIN`` nor any other register changes, and a read returns the programmed shifts. The
shifts written are the acquisition shifts, so a driver must not add its own tracking step on top (a
write of 0x00E7 tracks on shifts 8 and 15).

The switch counts the detector errors that reach the filter while the branch is locked. The count is
cleared, and the acquisition gains hold, in every cycle in which the correlator's lock is low, in every
cycle of a start frequency load (a write of ``PILOT_FREQ_HI``) and while the loop is open
(``BR_CTRL[0]`` low). A core reset clears it too. After 2,048 errors the next error is the first on the
tracking gains. The detector gives an error every four input samples, 0.75 errors a symbol, so the
switch falls 2,731 symbols after the lock rises. The correlator cannot find a field sync before the
carrier is in, and the lock needs found field syncs, so every pull-in runs on the acquisition gains
however long it takes: one that starts late because the tuner settles after the load, one after a
dead antenna comes back, and one after an acquisition restart all fall while the lock is low. A clear
wins over a count in the same cycle. As in the timing loop, the gains follow the gear register alone,
so an error in the very cycle of a hold still takes the gains of the cycle before. An error in the
cycle of a start frequency load therefore lands on the new integrator with the gains in use before the
load, as it did in release 1.1 with the one gain set.

.. list-table:: Linear loop at the two ends of the level range, from the figures above
   :header-rows: 1

   * - level (LSB per unit)
     - gain set (shifts)
     - natural frequency
     - damping
     - noise bandwidth
     - jitter after lock in the model (degrees rms)
   * - 28, lowest
     - acquisition (6, 13)
     - 9.3 kHz
     - 0.46
     - 29 kHz
     - 3.0
   * - 28
     - tracking (7, 14)
     - 6.6 kHz
     - 0.33
     - 23 kHz
     - 1.7
   * - 48, highest
     - acquisition (6, 13)
     - 12.2 kHz
     - 0.61
     - 39 kHz
     - 4.8
   * - 48
     - tracking (7, 14)
     - 8.6 kHz
     - 0.43
     - 27 kHz
     - 2.6

The jitter figures come from the longer sweep of run pilot-gear-1 (6,000 symbols a run), so they differ
slightly from the table above. They fall by more than the bandwidths' ratio because the narrower loop
also passes less of the data's quadrature component, whose spectrum rises above about 20 kHz. The
tracking damping of 0.33 at the lowest level gives a phase margin of about 36 degrees and 5.6 dB of
peaking in the closed loop. The gear switches only after the pull-in, and the model has no tuner phase
noise, so the peaking shows neither in the model nor in the field runs. Offsets of 1 and 2 would keep
the damping at 0.46, with the integral shift then at 15 from the reset value and no room left above
it. Run pilot-gear-3 tried them: the field runs at 28 to 48 units do not tell the two pairs apart,
the model's jitter after lock falls to 1.4 degrees at 28 units and 2.3 at 48, and at 28 units a
carrier step of 8 kHz on the tracking gains takes twice as long (1,973 symbols against 883) and one
of 10 kHz already slips. The offsets stay at 1 and 1. The filter takes a gain only when it forms its
steps, in the cycle of ``err_valid``, so a switch between two errors moves neither the integrator nor
the NCO.

On the tracking gains the model pulls in a carrier step of up to 8 kHz within 900 symbols at 28
units, and a step of 12 kHz takes up to 2,300 symbols and slips a cycle in 2 runs of 10 (run
pilot-gear-3, ``make pilot-steps``). At 28 units no step of up to 10 kHz slips on the tracking gains,
and none of up to 16 kHz on the acquisition gains. At 40 and 48 units the tracking gains ride out
12 kHz without a slip. A larger step, such as a new channel, must come with a start frequency load
or a re-close, as the start-up sequence gives. Without one, the pull-in runs on the tracking gains
until the correlator has missed three field syncs and drops the lock.

.. list-table:: Mode changes
   :header-rows: 1

   * - event
     - gear
   * - core reset, at start or in mid-field
     - count cleared, acquisition gains until the lock and 2,048 errors after it
   * - lock rises
     - counting starts with the next error
   * - lock lost (three windows without a peak), acquisition start, dead antenna
     - held while the lock is low, then 2,048 errors on the acquisition gains after the next lock
   * - presence flag low (a fade, or a dead antenna)
     - unchanged, since no error reaches the filter. A fade that drops the lock holds the gear as
       above
   * - start frequency load (``PILOT_FREQ_HI`` written, also with the value it holds)
     - count cleared in the load's cycle, then 2,048 errors on the acquisition gains if still locked
   * - loop opened and closed again (``BR_CTRL[0]``)
     - held while open, then 2,048 errors on the acquisition gains. The error of the first open cycle
       still reaches the filter, as in release 1.1, with the gains in use before
   * - write of ``PILOT_GAIN``
     - gear unchanged. The new shifts, with the offsets if tracking, apply from the next error
   * - write of ``PILOT_FREQ_LO``, of any timing-loop register, ``BR_CTRL[1]`` or ``BR_CTRL[2]``
     - gear unchanged (an acquisition start holds it through the lock, as above)
   * - control-domain reset alone
     - gear unchanged, since the branch runs in the core domain
   * - scan shift
     - the count and the gear flop are scan flops and shift with the chains. A core reset follows
       before functional operation
   * - programmed shifts of 15
     - the tracking shifts saturate at 15

Up to release 1.3 the integrator wandered on noise while an antenna was dead or out. In the fade runs
it reached 12 to 15 kHz after one field of noise and 41 to 44 kHz after three, well outside the 20 kHz
of the pull-in range, and came back within 31 segments of the signal's return (run fade-1). From
revision 2.0 on the presence flag keeps the errors of noise out of the filter, so the integrator holds
the pilot's frequency through a fade and only the phase pulls in after it. In the prototype the
integrators stayed within about 200 Hz of their mean before the fade and were back in their bands
within 1 to 7 segments (run fade-2). The return's arbitrary phase is pulled in on the acquisition gains
within 3,000 symbols at any level, and on the tracking gains, where a fade that keeps the lock leaves
it, the phase transient decays with a time constant of about 800 symbols at 28 units (1 / (zeta wn) at
6.6 kHz and 0.33). The timing loop's settling count (timing loop chapter, Fades) waits 16 segments,
17 such time constants, before a window's peak counts as settled.

The gear adds an 11-bit count, one flop and the gain selection ahead of the filter's
shifters. The selection settles from registers long before an error arrives, so the loop's update
latency stays at 3 cycles from the window's last rotated sample. The field runs give the measured
figures (Verification, Field runs), and ECO 1 lays the gear out with the timing loop's (Physical
design, ECO 1 on release 1.1).
