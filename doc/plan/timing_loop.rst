Timing loop
===========

The timing loop ``timing_loop`` resamples the rotated stream from three samples per symbol to two (T/2),
locked to the transmitter's symbol clock. A 24-bit timing NCO advances once per input sample, and each
carry out of it places one output sample between the two previous inputs. A cubic Farrow interpolator
(four-tap Lagrange) computes that sample on I and Q. A symbol counter labels every output with its symbol
number and its position in the segment and field, and the segment-sync error detector measures the
timing error on the two sign changes of every segment sync. A PI filter turns each error into a new NCO
step. A presence flag on the rotated input stops the detector while the antenna is out, so that the
loop coasts through a fade on its integrator (Fades). The model ``model/timing.py`` follows this
chapter bit for bit and cycle for cycle.

Cycles are counted from c0, the cycle in which ``rot_valid`` carries the input sample that completes an
output (the newest of its four taps). "Visible in cycle c" means held in a register during cycle c.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rot_valid``, ``rot_i``, ``rot_q``
     - in
     - 1, 12, 12
     - rotated input, at most one sample in 4 cycles
   * - ``loop_closed``
     - in
     - 1
     - 0 holds the NCO at ``rate_nominal``
   * - ``gain_p``, ``gain_i``
     - in
     - 4, 4
     - proportional and integral gain shifts (``TIMING_GAIN``)
   * - ``rate_load``, ``rate_nominal``
     - in
     - 1, 24
     - nominal step (``TIMING_RATE``), loaded into the integrator and the step when ``rate_load`` is 1,
       and into the integrator's bounds with ``rate_load`` alone
   * - ``field_segments``
     - in
     - 10
     - field length in segments, at least 4
   * - ``align_valid``, ``align_seq``
     - in
     - 1, 12
     - the symbol numbered ``align_seq`` was the first symbol of a field-sync segment
   * - ``align_moved``
     - in
     - 1
     - with ``align_valid``: the window's peak lay away from lag 256, so the alignment moves the labels
   * - ``pull_in_start``
     - in
     - 1
     - from ECO 1 on: a window result without a peak or an acquisition start, which holds the
       acquisition gains until the next alignment (Gear shifting)
   * - ``t2_valid``, ``t2_i``, ``t2_q``
     - out
     - 1, 15, 15
     - T/2 sample, gain 8 against the input at DC
   * - ``t2_ontime``, ``sym_seq``, ``sym_pos``, ``seg_pos``
     - out
     - 1, 12, 10, 10
     - labels of the sample, valid with ``t2_valid``
   * - ``tracking``
     - out
     - 1
     - the labels follow an alignment and the detector may run
   * - ``rate_now``
     - out
     - 24
     - the present NCO step
   * - ``signal_present``
     - out
     - 1
     - the last block of 64 rotated inputs carried a signal (Fades), 1 after reset
   * - ``faded``, ``waiting``
     - out
     - 1, 1
     - the flag fell since the last alignment that followed 32 blocks with the flag high, and the
       detector waits for the next alignment
   * - ``settled``
     - out
     - 1
     - the loops have run on signal for 16 segments since the last fade, 1 after reset

Timing NCO
----------

The accumulator ``acc`` is 24 bits unsigned and resets to 0. With every input sample it takes
``acc + step`` modulo 2^24. A carry means that the output instant lies between the previous input
x[n-1] and the present input x[n]. Because the interpolator also needs x[n+1], the output is computed
when that next input arrives, so there is at most one output per input interval. The step is in units of
2^-24 of an output interval per input sample, and the nominal 2/3 is 0xAAAAAB.

The fractional position of the output after x[n-1] is exactly (2^24 - acc) / step in input intervals,
with ``acc`` the value before the carrying addition. We avoid the division and use 1/step = 3/2 at the
nominal step. The error is at most 1.1 x 10^-4 of an interval at the loop's range, and the loop takes it
up like any other timing error. The weights are formed from ``acc`` as follows (all integers, ``>>`` is
an arithmetic shift, so a floor):

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - format
   * - u
     - min(((2^24 - acc) mod 2^24) >> 8, 0xC000)
     - unsigned, 16 fraction bits, at most 0.75
   * - mu
     - u + (u >> 1)
     - unsigned 17 bits, 16 fraction bits, at most 1.125
   * - m1
     - 2 u (equal to 4/3 mu)
     - unsigned 17 bits, 16 fraction bits
   * - m2
     - (mu * mu + 2^15) >> 16 (mu squared)
     - unsigned 17 bits, 16 fraction bits
   * - m3
     - (m2 * m1 + 2^15) >> 16 (4/3 mu cubed)
     - unsigned 17 bits, 16 fraction bits

The limit on u only acts at steps above 0.75, far outside the pull range, and keeps every weight below 2.

Interpolator
------------

With the taps x_e = x[n-2], x0 = x[n-1], x1 = x[n], x2 = x[n+1], the cubic Lagrange value at mu after x0,
at gain 8, is
8 x0 + 4/3 mu A1 + 4 mu^2 A2 + 4/3 mu^3 A3 with

.. list-table::
   :header-rows: 1

   * - term
     - definition
     - range
   * - A1
     - -2 x_e - 3 x0 + 6 x1 - x2
     - signed 16 bits
   * - A2
     - x_e - 2 x0 + x1
     - signed 15 bits
   * - A3
     - -x_e + 3 x0 - 3 x1 + x2
     - signed 16 bits
   * - S
     - x0 * 2^19 + 2^15 + A1 m1 + 4 A2 m2 + A3 m3
     - signed 35 bits
   * - y
     - S >> 16, saturated to -16384 .. 16383
     - signed 15 bits

At DC all three A terms are 0 and y = 8 x, so a 12-bit input of amplitude X gives 8X. The same weights
serve I and Q. The terms of A1 and A3 without x2, and all of A2, are formed from the stored taps before
x2 arrives, so cycle c0 only adds or subtracts x2.

Two multipliers (18 by 17 bits, signed by unsigned) form all the products, the weights' included. Each
has two stages. The first forms three partial products of the 18-bit operand with 6, 6 and 5-bit slices
of the 17-bit one, and the second adds them with the addend. Multiplier 1 adds x0 * 2^19 + 2^15 for the
A1 products and 2^15 for the weight products, and multiplier 2 adds nothing. Both operands of a
multiplier come straight from operand registers. These are loaded through the selects one cycle before
the product starts, so the selects sit on short register-to-register paths and the partial products
have no multiplexer in front of them. The operands are 18 bits wide because mu and m2 reach 1.27
(17 bits unsigned).

Every input sample owns the eight multiplier slots of the four cycles after it. For an input in cycle k
these are k + 1 to k + 4, loaded in k to k + 3. Inputs are at least 4 cycles apart, so two inputs never
claim the same slot at any spacing or jitter the interface allows, and the schedule below is the same for
every input. The slots of an input hold the six products of the output that it completes, if it completes
one, the product that gives m3 for a carry at this input, and mu squared for a carry at the next input.
The weight products are formed for every input, whether it carries or not, and are not used
after an input without a carry.

.. list-table:: Multiplier slots of an input in cycle k
   :header-rows: 1

   * - slot
     - multiplier 1
     - multiplier 2
     - product visible
   * - k + 1
     - A1 (I) x m1, with x0 (I)
     - A2 (I) x m2
     - k + 3
   * - k + 2
     - A1 (Q) x m1, with x0 (Q)
     - A3 (I) x m3
     - k + 4
   * - k + 3
     - m2 x m1 of this input (its m3)
     - A2 (Q) x m2
     - k + 5
   * - k + 4
     - mu x mu after this input (m2 of the next input)
     - A3 (Q) x m3
     - k + 6

In the A products, m1, m2 and m3 are the weights of the carry at the input before, which is the output
that this input completes. A1 (I) and A2 (I) are formed in cycle k from the input and go straight into
the operand registers. A3 (I), the three Q terms and x0 (Q) wait in registers until their slots.

The sum stage has two hold registers. ``held_1`` takes multiplier 1's product in k + 3 and k + 4, and
``held_2`` takes multiplier 2's product in k + 3 and k + 5. The sum ``held_1`` + 4 ``held_2`` + P2, with
P2 multiplier 2's product, is registered in every cycle. It is S for I in k + 4 and S for Q in k + 6, so
the adder has three operands as before and no select. One saturation stage serves I and Q.

.. list-table:: Interpolator pipeline, c0 the cycle of the input that completes the output
   :header-rows: 1

   * - cycle
     - I
     - Q
   * - c0
     - A1, A2 into the operand registers, A3 held
     - A1, A2, A3 and x0 held
   * - c0 + 1
     - A1 and A2 products, stage 1
     -
   * - c0 + 2
     - A1 and A2 stage 2, A3 stage 1
     - A1 stage 1
   * - c0 + 3
     - A3 stage 2, ``held_1`` and ``held_2`` take A1 and A2
     - A1 stage 2, A2 stage 1
   * - c0 + 4
     - sum S
     - ``held_1`` takes A1, A2 stage 2, A3 stage 1
   * - c0 + 5
     - shift and saturate
     - ``held_2`` takes A2, A3 stage 2
   * - c0 + 6
     - y visible, error detector
     - sum S
   * - c0 + 7
     - labels registered
     - shift and saturate
   * - c0 + 8
     - ``t2_valid``, ``t2_i`` and ``t2_q`` visible
     -

Farrow weights
~~~~~~~~~~~~~~

The weights of a carry at an input n are formed across two inputs' slots, and the weights unit holds
them between uses. u and mu are registered continuously from ``acc``, which changes only with an input,
so mu is valid from 3 cycles after an input until the next input's addition and is the mu of the next
input's carry. The unit holds four 17-bit registers:

.. list-table::
   :header-rows: 1

   * - register
     - loaded
     - holds
   * - ``m1``
     - with every input, 2u from the accumulator before its addition
     - m1 of that input
   * - ``m2_square``
     - in k + 6, from multiplier 1's rounded product
     - m2 of the next input
   * - ``m2``
     - in k + 2, from ``m2_square`` or the product
     - m2 of input k
   * - ``m3``
     - in k + 5, from multiplier 1's rounded product
     - m3 of input k

Multiplier 1's b operand is loaded with ``m1`` in k and again in k + 2 (the weight of the output, then
that of this input's carry), holds it in k + 1 and takes mu in k + 3.

Two values are taken straight from multiplier 1's product register when the next input comes exactly 4
cycles later, because the register that keeps them is loaded in the very cycle in which they are needed.
The table gives every input spacing s the interface allows, counted from input n in cycle k to input n + 1
in cycle k + s. m2 of input n + 1 comes from mu squared in slot k + 4 and is read for the m3 product of
input n + 1 in k + s + 2. m3 of input n comes from slot k + 3 and is read for output n + 1's A3 (I) product
in k + s + 1 and for its A3 (Q) product in k + s + 3.

.. list-table:: Weight hand-over between two inputs s cycles apart
   :header-rows: 1

   * - s
     - mu squared visible
     - read in k + s + 2 from
     - m3 visible
     - read in k + s + 1 from
     - replaced
   * - 4
     - k + 6
     - the product register
     - k + 5
     - the product register
     - ``m2_square`` in k + 10, ``m3`` in k + 9
   * - 5
     - k + 6
     - ``m2_square``
     - k + 5
     - ``m3``
     - ``m2_square`` in k + 11, ``m3`` in k + 10
   * - 6, 7, 8
     - k + 6
     - ``m2_square``
     - k + 5
     - ``m3``
     - ``m2_square`` in k + s + 6, ``m3`` in k + s + 5

Every value is replaced only after its last read: ``m2_square`` is read in k + s + 2 and replaced in
k + s + 6, ``m3`` is read last in k + s + 3 and replaced in k + s + 5, and ``m2`` is read in k + s and
k + s + 2 and replaced at the end of k + s + 2, after the read of that cycle. Jitter only changes s
within 4 to 8, so these figures cover it.

A reset clears the slot strobes, the output strobes, ``acc``, ``m2_square``, ``m2`` and ``m3`` (0, the
weights of an accumulator at 0), so products in flight are dropped and no output leaves. The first input after reset
cannot carry, since the accumulator is 0 and the step is below 2^24. A configuration write that
changes the step, the gains or ``loop_closed`` touches neither the accumulator nor the weights, so the
products in flight finish unchanged. A new step takes effect at the next input's addition.

The assertions check that the inputs are at least 4 cycles apart, that no slot is loaded for two
inputs, that the I and Q products of A2 and of A3 see the same m2 and m3, and that the m2 taken for an
m3 product is the rounded square of the mu before that input.

Size
~~~~

Before the change the interpolator synthesized to 7,199 cells and the weights to 2,128 (Size, Cells by
unit, run route-branch-6). Three 16 by 17 bit multipliers of about 1,650 cells each took most of the
first, and an 18 by 17 bit multiplier most of the second. Sharing two multipliers removes one data
multiplier and the weight multiplier, about 3,450 cells, and gives back the wider operands (two bits
more on each remaining multiplier), the operand registers and their selects, and the two hold
registers of the sum. The plan estimated about 2,800 cells net. A trial synthesis of the branch
(``make synth-branch``, cells counted by unit as in the size table) gives:

.. list-table:: Cells as synthesized, three multipliers and two
   :header-rows: 1

   * - unit
     - flops before
     - cells before
     - flops after
     - cells after
   * - ``u_timing.u_interpolator``
     - 752
     - 7,199
     - 709
     - 6,160
   * - ``u_timing.u_weights``
     - 243
     - 2,128
     - 101
     - 368
   * - ``u_timing``, the rest
     - 436
     - 2,651
     - 436
     - 2,608
   * - branch partition
     - 5,728
     - 33,679
     - 5,543
     - 30,804

The timing loop saves 2,842 cells, 2,799 of them in the two units. The rest of the branch moves by a few
dozen cells from one synthesis to the next. The longest paths of the trial synthesis are the pilot
generator's stages, as before, followed by the second stage of multiplier 1, and no operand select is
among them.

Symbol counter
--------------

Outputs alternate between an on-time sample and the midway sample of the same symbol, starting with an
on-time sample after reset. The counter advances with every on-time output: ``sym_seq`` by one (modulo
4096), ``sym_pos`` from 0 to 831, and ``seg_pos`` when ``sym_pos`` wraps, from 0 to the field length
less one. The field length is taken from ``field_segments`` whenever ``seg_pos`` wraps to 0. After reset
the first on-time output is symbol 0 at position 0 of segment 0, and the field length is 313. A midway
sample carries the labels of its symbol.

An alignment (``align_valid``) in cycle t names the target symbol, the one numbered
``sym_seq`` + 2, where ``sym_seq`` is the number of the last on-time output issued before cycle t. That
symbol is at least 8 cycles away. Its distance from the field-sync symbol is
d = (target - ``align_seq``) mod 4096, its position is d mod 832, and its segment is d div 832, less the
field length if it reaches it (``field_segments`` sampled in cycle t). The result is ready in t + 3.
When the target symbol's on-time sample is issued, it takes that position and segment instead of
counting, the field length is set from the same sample of ``field_segments``, and the counter is
aligned from then on. A later alignment replaces one that has not yet been applied.

``tracking`` rises in the cycle in which the first output that carries aligned labels leaves, and it
stays high until reset. The labels are valid from then on.

Error detector
--------------

The detector uses the I component of the two midway samples at ``sym_pos`` 0 (between the segment-sync
symbols +5 and -5) and ``sym_pos`` 2 (between -5 and +5). Each crosses zero at the right phase once its
constant part b is taken away. That part comes from the pilot (1.25 at DC) and from the sync pattern's own
intersymbol interference, and it is the same for both samples, about 1,080 at the design level below, or a
quarter of a symbol of error. The detector subtracts a running estimate of b and signs the two errors so
that a late sample gives a positive error:

.. list-table::
   :header-rows: 1

   * - sample
     - error
     - then
   * - midway, ``sym_pos`` 0
     - bias - y
     - keep y as y0
   * - midway, ``sym_pos`` 2
     - y - bias
     - if y0 was kept in the same segment: bias = (((y0 + y) >> 1) + bias) >> 1

The error is signed 16 bits. The bias is signed 16 bits, resets to 0 and changes only after the second
sample. The error is registered in c0 + 6 and is the filter's ``err_valid`` in c0 + 7. The detector runs
only while the counter is aligned and ``loop_closed`` is 1. Whether a sample is a detector sample is
decided when it is issued, in c0, and an error started then always reaches the filter. From
revision 2.0 on it also needs the presence flag high and no wait after a fade (Fades).

Loop filter and step
--------------------

The loop filter is the shared ``pi_filter`` with ``ERR_W`` = 16 and ``OUT_W`` = 25, so the integrator and
the output hold the unsigned 24-bit step with one bit of headroom. The proportional step is
err * 2^(9 - ``gain_p``) and the integral step err * 2^(9 - ``gain_i``), each rounded half up, and both
sums saturate to 25 bits. The filter's output is visible two cycles after ``err_valid``.

The loop is active while the counter is aligned and ``loop_closed`` is 1. In every cycle in which it is
not active, or in which ``rate_load`` is 1, the integrator and the step are loaded with
``rate_nominal``. Otherwise the step register takes the filter's output, with negative values limited to
0, in the cycle after the output becomes visible. While the loop coasts (the flag low, or the detector
waiting after a fade) and no output is due, the step register takes the integrator instead, so the step
carries no proportional term of an error taken before the fade was seen. The step resets to 0xAAAAAB,
the reset value of ``TIMING_RATE``, and ``rate_now`` is the step register.

An integrator update is limited to the range from ``rate_low`` to ``rate_high``, 4,096 units (366 ppm)
either side of the nominal step. Both bounds are registers, loaded with ``rate_nominal`` - 4,096 and
``rate_nominal`` + 4,096 at reset and in the cycle of ``rate_load``, which a write of
``TIMING_RATE_HI`` raises, so a lone ``TIMING_RATE_LO`` write moves neither the step nor the window
until ``TIMING_RATE_HI`` is written. The limit is applied one cycle after the update. The update
stores the saturated sum, and in the next cycle an integrator outside the window is set to the bound
it passed. We clamp a cycle late to keep the 25-bit comparison off the adder's path. Nothing reads the
unclamped value: the next update comes with the next error, at least 20 cycles later, the output uses
the integrator from before the update, and the coasting step takes the filter's output in that cycle. A
load of the integrator is not limited: an open loop loads the present ``rate_nominal``, and the next
update brings the integrator into the window. The proportional output is not bounded, since it holds
for one segment at most.

Latency
-------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - visible in
   * - interpolator (operand registers, two multiplier stages with A3 one slot behind A1 and A2, sum,
       saturation)
     - 6
     - c0 + 6
   * - error detector
     - 1
     - c0 + 7
   * - loop filter
     - 2
     - c0 + 9
   * - NCO step register
     - 1
     - c0 + 10

An input sample that completes a detector sample therefore changes the step used by every input from
c0 + 10 on, 10 cycles after it arrived, against the limit of 15. With three multipliers it was 9, and
the one cycle more is the A3 (I) product, which waits for the slot after A1 and A2. The module asserts
this count exactly, and separately that an update follows within 15 cycles unless the loop was opened or
reloaded in between.

The T/2 output leaves 8 cycles after c0, two cycles after its I value, because the last Q product
takes slot c0 + 4. At the nominal spacing (an input every 4 cycles, step 2/3) two of every three inputs
complete an output, so the outputs leave 4 and 8 cycles apart, 6 on average. At the shortest spacing
and the largest step every input completes one, and they leave 4 cycles apart.

Gains and loop dynamics
-----------------------

The reset value of ``TIMING_GAIN`` is 0x00B9 (``gain_p`` 9, ``gain_i`` 11). The gains were chosen for a
data level of 1 = 48 at the 12-bit input (the 8-VSB levels at 48 to 336, rms about 220). There the
detector gain is Kd = 4,450 per symbol of timing error. A step offset of one unit held for a segment
(2,496 inputs) moves the timing by G = 1,248 x 2^-24 = 7.4 x 10^-5 symbol. Per segment the loop gains are
K1 = G Kd 2^(9 - 9) = 0.33 (the proportional step of the second error holds for 830 of the 832 symbols)
and K2 = 2 G Kd 2^(9 - 11) = 0.17 (two integrator updates). That gives a natural frequency of about
0.41 radian per segment (5.3 x 10^3 rad/s, 845 Hz) and a damping factor of about 0.4. The detector's noise from the data
symbols around the sync is about 490 (0.11 symbol) per error and sets the jitter. The loop gain scales with
the signal level, so a signal 6 dB weaker halves both gains.

.. list-table:: Model results, 40 segments, 8-segment fields, noise 0.15 of a level
   :header-rows: 1

   * - symbol-rate offset
     - segments after the first alignment until every segment's rms error stays below 0.1 symbol
     - rms error over the last 10 segments
     - mean error
   * - +100 ppm
     - 14
     - 0.027 symbol
     - +0.009 symbol
   * - -100 ppm
     - 7
     - 0.019 symbol
     - +0.011 symbol

Gear shifting
-------------

The gains above are wide enough to pull in a 200 ppm offset within 8 segments, but once the loop has
pulled in they also pass more of the detector's noise than tracking needs. In release 1.1 that jitter
(about 0.06 symbol rms at 28.8 to 32 units per level unit, and 0.077 at 48) left two waveform blocks
of the ``field_fast`` run just over the testbench's bound (run field-3). From ECO 1 on, the filter
therefore runs on two gain sets. The programmed gains of ``TIMING_GAIN`` serve acquisition, and the
tracking gains follow from them by fixed offsets.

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
     - ``gain_i`` + 3, at most 15

Halving the proportional gain and dividing the integral gain by 8 lowers the natural frequency by a
factor of 2.8 and raises the damping factor by a factor of 1.4, so the tracking loop settles without
ringing. Neither ``TIMING_GAIN`` nor any other register changes. A read of ``TIMING_GAIN`` returns the
programmed gains, and a write of the value it already holds changes nothing in the loop.

The switch counts the detector errors that reach the filter. The acquisition gains hold, and the count
is cleared, in every cycle in which the integrator is loaded (``~active | rate_load``), from every
pull-in start until the next alignment, and in the cycle of an alignment that moves the labels (Fades). A pull-in starts with a window result without a peak or with
an acquisition start (``BR_CTRL[2]`` or ``tb_acquire``), because the next field sync that the
correlator finds realigns the labels, and the loop must pull in again from there. The correlator's
alignment comes a field or more after such an event, so clearing the count only at the event would
leave that pull-in on the tracking gains. From the alignment, or from the end of the load, the filter
takes 32 errors on the acquisition gains, 16 segments at two errors a segment, and the next error is
the first on the tracking gains. A clear wins over a count in the same cycle. The gains follow the
gear register alone, so an error in the very cycle of a hold still takes the gains of the cycle
before, and the hold acts from the next error on. Taking the hold itself into the selection put four
more gates in front of the filter's shifters and missed setup by 1.5 ns in the ECO. Sixteen segments are
about one natural period of the acquisition loop, by which time its transient has decayed to 4.6% at
the lowest level (e^-(zeta wn 16)). The lock takes no part, because a reload or a re-close leaves it
high.

.. list-table:: Loop figures per segment, from the detector gain above (scaled by level)
   :header-rows: 1

   * - level at the down-converter (rotator)
     - gain set
     - natural frequency (radian a segment)
     - damping factor
     - noise bandwidth (a segment)
     - jitter, rms symbol
   * - 28 (56), lowest
     - acquisition
     - 0.44
     - 0.44
     - 0.22
     - about 0.06 (field-1, at 28.8 to 32)
   * - 28 (56)
     - tracking
     - 0.16
     - 0.62
     - 0.08
     - about 0.036 (estimate)
   * - 48 (96), highest
     - acquisition
     - 0.58
     - 0.58
     - 0.29
     - 0.077 (field-3)
   * - 48 (96)
     - tracking
     - 0.20
     - 0.81
     - 0.11
     - about 0.046 (estimate)

The noise bandwidth is wn (zeta + 1/(4 zeta)) / 2, and the tracking jitter estimate scales the measured
acquisition jitter by the square root of the bandwidths' ratio, about 0.6 at both levels. A damping
factor of 0.62 still overshoots by about 9%. The field runs give the measured figures (Verification,
Field runs).

The filter takes a gain only when it forms its steps, in the cycle of ``err_valid``, and the steps are
registered with it. A switch between two errors therefore changes neither the integrator nor the step
and cannot move the phase by itself. The error that makes the count complete still uses the acquisition
gains, and the switch takes effect with the next one. The integrator then holds the frequency error
that the acquisition noise left, and the slower loop lets it out as phase wander, which raises the
jitter for about ten segments after the switch (to about 0.09 symbol at the lowest level in a
Monte Carlo model of the loop). At the reset field length the switch falls 16 segments after the first
alignment and two fields before the lock, so no output sees it.

.. list-table:: Mode changes
   :header-rows: 1

   * - event
     - gear
   * - core reset, at start or in mid-field
     - count cleared, acquisition gains. The loop acquires again from its next alignment
   * - first alignment, loop closed
     - counting starts with the first error. Tracking gains from the 33rd
   * - dead antenna, never aligned
     - the integrator is loaded in every cycle, so the loop never leaves acquisition
   * - window without a peak (a missed field sync, while locked or not), and so also every lock lost
       after three misses
     - held from the window result until the next found window aligns the labels, then 32 errors on
       the acquisition gains. The loop keeps its alignment and integrator throughout
   * - acquisition start (``BR_CTRL[2]``, or ``tb_acquire`` from the top's time base)
     - held from the start until the first found window aligns the labels, then 32 errors on the
       acquisition gains
   * - presence flag low (Fades)
     - unchanged, since no error reaches the filter
   * - detector waiting after a fade
     - held until the alignment that ends the wait, then 32 errors on the acquisition gains
   * - lock found again, or a found window that moves nothing
     - gear unchanged
   * - loop opened and closed again (``BR_CTRL[1]``)
     - held while open (the integrator is loaded), then 32 errors on the acquisition gains, so a
       pull-in after a re-close always runs on them
   * - step load (write of ``TIMING_RATE_HI``, also of the value it holds, which reloads the
       integrator with the nominal step as in release 1.1)
     - count cleared in the load's cycle, acquisition gains for the pull-in to the new step. A load
       also cancels a filter output in flight (Loop filter and step)
   * - write of ``TIMING_GAIN``
     - gear unchanged. The new gains, with the offsets if tracking, apply from the next error
   * - write of ``FIELD_SEGMENTS``, ``TIMING_RATE_LO``, ``PEAK_THRESHOLD``, ``PILOT_FREQ_LO``,
       ``PILOT_FREQ_HI``, ``PILOT_GAIN`` or ``BR_CTRL[0]``
     - gear unchanged
   * - control-domain reset alone
     - gear unchanged, since the branch runs in the core domain
   * - scan shift
     - the count and the gear flop are scan flops and shift with the chains. As for every other
       register, a core reset follows before functional operation
   * - programmed gains near the top (``gain_p`` 15, ``gain_i`` 13 to 15)
     - the tracking gains saturate at 15

The wait after a fade (Fades) holds the acquisition gains as a pull-in start does, so the loop pulls in
on them from the alignment that ends the wait. A fade without a wait leaves the gear as it was.

The gear adds a 5-bit count, one flop and the gain selection ahead of the filter's shifters. The
selection is settled from registers long before an error arrives, so neither latency changes: the step
still follows the completing input by 10 cycles (limit 15), and the T/2 output leaves 8 cycles after it.

Rate range and pull-in
----------------------

The loop acquires and holds a symbol-rate offset of up to +-200 ppm, measured against a third of the
down-converter's sample rate (the stream's own clock, see the interface page). From on-time samples a
quarter of a symbol (half a T/2 sample) off the symbol instants, at either end of that range, the mean
timing error of a segment falls below 0.1 symbol within 8 segments (0.62 ms) of the first detector error,
and no sample slips to the neighbouring symbol.

Three things set the range. First, until the first alignment the step stays at the nominal 2/3, so the
on-time samples drift against the symbols by the offset. The correlator predicts the next field sync one
field after acquisition, and its window reaches 255 symbols either side of the prediction. At the reset
field length of 313 segments (260,416 symbols) that allows 979 ppm. At 200 ppm the first window finds
the peak 52 symbols from lag 256, and the alignment takes that up.

Second, after the alignment the integrator still holds the nominal step, so the loop starts with the
whole offset ahead of it. An offset f moves the phase by 832 f symbols a segment, 0.17 symbol at 200 ppm.
A second-order loop of natural frequency wn meets such a frequency step with a peak phase excursion of
about 0.58 (832 f) / wn at a damping factor near 0.43. At the lowest specified level (28 units per level unit at the down-converter,
56 at the rotator) the gains are 56/48 of those above, wn is 0.44 radian per segment, and the excursion
is 0.22 symbol at 200 ppm. The worst start is on the side to which the offset pushes the samples (late
for a fast transmitter). The start error then decays while the excursion builds, so the two do not add
fully. The error must stay below half a symbol, because beyond that the counter's labels name the
neighbouring symbol and the loop settles on it. The detector keeps its sign up to about one symbol,
since the sync pattern holds -5 for two symbols, so this is the limit and not the detector's range.

Third, once pulled in, the PI loop holds any step in that range with no mean phase error, because the
integrator takes up the offset (0xAAAAAB plus 2,237 units at 200 ppm).

.. list-table:: Model results from a quarter-symbol start on the pushing side, level 56, 40 segments
   :header-rows: 1

   * - symbol-rate offset
     - largest timing error after the first alignment
     - slip
   * - 100 ppm
     - 0.29 symbol
     - no
   * - +200 ppm, -200 ppm
     - 0.34, 0.39 symbol
     - no
   * - 300 ppm
     - 0.43 symbol
     - no
   * - 400 ppm
     - past 0.5 symbol
     - yes

The stated +-200 ppm is half the smallest offset in the table that slips.

The correlator aligns the counter to the on-time sample nearest the field-sync symbol, and the on-time
grid is fixed from reset, so the loop starts anywhere within half a symbol of the right phase. From a
quarter of a symbol it never slips across the range. Close to half a symbol (0.49 in the model) it can
settle on the neighbouring symbol instant at +-200 ppm. The labels are then one symbol off until the next
field sync, whose window finds the peak at lag 255 or 257 and aligns the counter again, so lock comes a
field later. That case is seen in the model only.

The field runs (Verification, Field runs) measure these figures on the RTL at the reset field length,
with a probe in each timing loop that logs the sampling instant of every 104th on-time sample. Run
field-1 gave the following, at 28.8 and 32 input units per level unit and signal-to-noise ratios of 28
to 30 dB. ``make field-runs`` fails when a branch pulls in later than 8 segments, has a segment mean past
0.25 symbol from its tenth segment on, ends with its step more than 15 ppm from the offset, or has a
sample past 0.45 symbol.

.. list-table:: RTL results, run field-1, 313-segment fields, four branches a run
   :header-rows: 1

   * - run
     - symbol-rate offset
     - start error
     - segments until the mean error is below 0.1 symbol
     - after pull-in: rms error, largest segment mean
     - step against the offset
   * - ``field_fast``
     - +200 ppm
     - +0.24 to +0.25 symbol
     - 3 to 4
     - 0.054 to 0.063, 0.20 symbol
     - within 0.5 ppm
   * - ``field_slow``
     - -200 ppm
     - -0.23 to -0.25 symbol
     - 4
     - 0.055 to 0.061, 0.21 symbol
     - within 0.6 ppm
   * - ``field_dead``
     - +100 ppm
     - +0.25 symbol
     - 2
     - 0.059, 0.18 symbol
     - within 0.1 ppm

The error then stays within 0.25 symbol in every segment. These are the field runs' figures at their
levels, not a bound at every level and offset of the specified range. Its rms of about 0.06 symbol is the loop's
jitter at these levels, which the detector's noise from the data around the sync sets. The pull-in is
quicker than the natural period (about 14 segments) suggests, because the proportional path alone takes
up 0.40 to 0.44 of the error each segment at these levels.

Fades
-----

While an antenna is out, its branch sees noise. In release 1.3 both loops kept running on it. The
timing loop's proportional path walked the labels by whole symbols in a field, the pilot integrator
reached 41 kHz in three fields, and a branch that had lost its lock walked on data past 2,000 ppm and
never found a field sync again (run fade-1). From revision 2.0 on, the branch measures whether its
rotated input carries a signal, both loops coast while it does not, and the detector waits for the
correlator after a fade that may have moved the labels. The prototype of run fade-2 measured the
flag, the coasting and the wait on a copy of the RTL.

Signal presence
~~~~~~~~~~~~~~~

The timing loop sums ``|I| + |Q|`` of the rotated inputs over blocks of 64 inputs, counted from reset, and
compares the sum with 4,096, a mean of 64 a sample (32 units of the down-converter input). A negative
value is taken as its ones' complement, one unit low, so the sum needs no carry-in. The sum is 12 bits
with a sticky flag for 4,096 and above. At the end of each block ``signal_present`` takes the
comparison, so a fade is seen 64 to 128 inputs (21 to 43 symbols) after it begins, and a return as
quickly. The flag is 1 after reset, so the first errors are taken as in release 1.3 unless the first
block already shows no signal.

.. list-table:: Mean of ``|I| + |Q|`` a rotated sample, and the lowest or highest block of 64
   :header-rows: 1

   * - input
     - level (input units per level unit), antenna gain
     - mean
     - block
   * - signal, 28 dB above the noise
     - 28, 0.7
     - 299
     - 183 lowest
   * - signal
     - 28, 1.0
     - 427
     - 265 lowest
   * - signal
     - 48, 1.0
     - 731
     - 451 lowest
   * - noise alone, as it arrives 28 dB under the signal
     - 28
     - 11.5
     - 13.4 highest
   * - noise alone
     - 48
     - 19.8
     - 23.1 highest
   * - noise alone, 20 dB under the signal
     - 48
     - 49.7
     - 58.7 highest

The figures come from the case generator's antenna model, 18,000 symbols of 8-level data and noise a
row, without a carrier (``python3 model/timing.py --presence``). The weakest signal's lowest block lies
9 dB above the threshold, and noise alone at the highest level lies 9 dB under it at 28 dB and 0.8 dB
under it at 20 dB. A fade is seen once the signal drops by 13 dB at the weakest level (28 units, antenna gain
0.7) and by 21 dB at the highest. A shallower fade keeps the flag high, and the loops run on what is
left of the signal as they did in release 1.3.

The flag measures the absolute level, so it needs a down-converter whose gain does not follow the
fade. The noise that arrives while an antenna is out must stay at or under 13 input units rms in each
of I and Q (a mean ``|I| + |Q|`` of 21 input units, 42 rotated), about 23 dB under the data at the
nominal level. In the noise rows of the table the highest block lies 1.18 times above the mean, so
such noise keeps its highest block 2 dB under the threshold and the flag stays low through the fade.
Noise of 20 units rms would put its mean on the threshold itself. About half its blocks would then
raise the flag, the loops would take errors on noise in those blocks, and the count of quiet blocks
that starts a wait would never complete. A gain control ahead of the branch may raise its gain in a
fade by no more than 6 dB for noise 28 dB under the signal at 48 units (its highest block of 23.1
rotated units lies 6.8 dB under the 50.8 that 13 units rms give). A down-converter whose gain control
brings the noise up to the nominal level is not supported. The interface page states the requirement.

Coasting
~~~~~~~~

While the flag is low neither loop takes an error. The detector starts no sample, the pilot loop's
detector passes no sum to its filter (pilot loop chapter, Phase detector and loop filter), and both
integrators hold. The timing step is the integrator, so the sampling phase moves against the stream
only by the difference between the integrator and the stream's rate. The pilot NCO keeps turning at its
last frequency, and its phase at the return is arbitrary.

The drift while the loop coasts is the integrator's distance from the stream's rate when the antenna
goes. In steady tracking at 48 units, where the detector's data noise is largest, the model's
integrator stayed within 6.5 ppm of the stream (2.0 to 2.7 ppm rms over 66 errors in each of three
closed-loop runs of 110 segments at +-100 ppm, run fade-5). Three runs are no bound, and the 7.1 ppm
that the fade runs of fade-2 measured is a sample of a few fades, so we take 25 ppm for the design,
about four times the largest value seen. That moves the labels by 6.5 symbols a field (313 segments,
260,416 symbols). During a pull-in, and for a while after the switch to the tracking gains, the
integrator is further off. The same runs gave 16 to 31 ppm at the switch, 9 to 20 ppm eight segments
later and under 2.5 ppm from 16 segments on, so a fade in that span waits for the next alignment
(Wait after a fade). Errors taken on noise before the flag falls, at most
one pair in 64 inputs, move the integrator by well under 1 ppm on the tracking gains.

Integrator bounds
~~~~~~~~~~~~~~~~~

The integrator stays within 4,096 units (366 ppm) of the nominal step, 1.8 times the specified range
of 200 ppm. Against a stream 200 ppm the other way, a loop at its bound gains 566 ppm, 147 symbols a
field, which is inside the correlator's window of 255 symbols either side. A branch whose loop walked
on data to the bound is therefore still found at the next window, realigned and pulled in. Without the
bounds the loop walked past 2,000 ppm in fade-1 and was never found again.

The bounds are loaded with the nominal step and applied a cycle after the update (Loop filter and
step). In the prototype the update, a 25-bit saturating add, fed a 25-bit comparison with bounds formed
from the live ``TIMING_RATE`` register and the select into the integrator, the timing loop's latest
path in its trial synthesis with 0.02 to 0.04 ns to spare. Registered bounds alone do not shorten that
chain, since the bound adders ran beside the update's own adder. With the clamp a cycle late, the
update path ends at the saturation, and the comparison runs from the integrator register to its select
(run fade-5 gives the slack).

Wait after a fade
~~~~~~~~~~~~~~~~~

``faded`` is set by the flag's fall. It is cleared by an alignment that comes with the flag high
through the last 32 blocks (2,048 inputs, 683 symbols), which covers a window from its opening to its
result (about 516 symbols) and the flag's delay. Such a window opened after the antenna came back. Any
other alignment leaves ``faded`` set. For example, a fade that begins at lag 300 of a window comes after
the peak at lag 256 was found at full gain, and the window's alignment follows at about lag 516, in the
fade. Had that alignment cleared ``faded``, a fade over the next window would bring the branch back on
data with no wait.

While ``faded`` is set, the detector also stops (``waiting``) if, since the last alignment, any of the
following came:

- a window without a peak or an acquisition start (``pull_in_wait`` of the gear, Gear shifting);
- 384 blocks of 64 inputs in a row with the flag low (a fade of 0.75 ms, 8,192 symbols);
- a block with the flag low while the integrator is not yet trusted, which is while the gear holds
  the acquisition gains and until 64 errors (32 segments) have reached the filter on the tracking
  gains.

The first two count from reset, the third only once the counter has been aligned.

Coasting for a field or more moves the labels by several symbols at 25 ppm. Back on signal the
detector would then see data instead of the segment sync, and the loop would walk, on the acquisition
gains after a missed window, to its bound. The first condition covers a branch that lost its lock in
the fade, since the lock falls only on the third missed window, and a fade over one or two field syncs
that keeps the lock. The second covers a fade between two windows, which misses none. A fade shorter
than 384 blocks moves the labels by at most 0.2 symbol at 25 ppm, which the detector takes up, so the
loop runs again from the return unless the fade covered a window. The third covers a fade during or
right after a pull-in, when the integrator can still be tens of ppm off. It also covers a write of
``TIMING_RATE_HI`` or a re-close of the loop during a fade. Both load the integrator with the nominal
step, up to 200 ppm from the stream, and put the gear on the acquisition gains, so the branch waits
for the next alignment instead of coasting on the nominal step. Every alignment ends a wait, because
its peak puts the labels back on the stream.

While the detector waits, the step coasts on the integrator as during the fade, and the gear holds the
acquisition gains. The wait ends with the next found window, whose alignment puts the labels back on
the stream, exactly as the first alignment after reset does, and the loop pulls in from there. The
correlator finds that window because the labels moved by the coasting drift alone. Before the first
alignment the detector does not run anyway, so a branch whose stream starts with noise acquires as in
release 1.3. A branch that loses its lock while its signal is present does not wait.

Settling
~~~~~~~~

A branch that comes back must not be combined on a peak found before its loops settled. The peak's
magnitude ignores the carrier phase, so a window that opens right after the return still finds the
field sync while the pilot loop is far from its phase. ``settled`` tells the correlator, which gives
each window result a qualifier ``peak_settled`` (correlator chapter, Windows).

A 5-bit count, 16 after reset, counts segments (on-time outputs labelled with position 0) up to 16.
It is cleared in every cycle in which the counter is aligned and either the flag is low or the
detector waits, and ``settled`` is 1 while it holds 16. The count thus runs from the return, or from
the alignment that ends a wait, and a branch without a fade keeps it full.

An alignment that moves the labels (a found window whose peak lies away from lag 256) also clears the
count and holds the gear on the acquisition gains for the next 32 errors, unless a pull-in was already
pending. A step in the antenna's delay of a symbol or more, with the flag high throughout, is such a
case. Until the next window the detector runs on data and the loop can walk, and that window's peak
was found on a loop at an arbitrary sampling phase. Its result stays unsettled (the correlator clears
its qualifier itself, correlator chapter, Windows), the loop pulls in from the corrected labels on the
wide gains, and the first window 16 segments after the alignment is the first settled one. The first
alignment after reset is not counted as a move, so a first acquisition reports as in release 1.3.

That window's lag is 256 plus the step plus what the loop walked while the detector ran on data for
up to a field. The integrator stays within 366 ppm of the nominal step, so against a stream 200 ppm
off the walk is at most 566 ppm of a field, 148 symbols, and the window holds a step of up to 107
symbols. The peak is taken at whatever sampling phase the walk left, so its gain can be low by up to a
third, as for the first window after a wait, and its phase is arbitrary. Run field-6 saw lag 268
where the step gives 260, with 0.70 of the ideal gain, and lag 251 where it gives 252, with 0.83. The
result is never used for weights, so these bounds only decide that it is found.

The 16 segments hold after a fade, where the loop starts within a quarter symbol. After a moved
alignment it can start up to half a symbol off, because the detector ran on data. Run field-6 saw
branch 3 of receiver 1 within 0.1 symbol only 18 segments after such a window. We keep the count at
16, because after a moved alignment it guards no window. The moved window's own result is already
unsettled, and the next window opens about 312 segments later, long after any pull-in. The field
runs bound the pull-in after a delay step at 24 segments instead: the acquisition gains take 8
segments from a quarter symbol, so about 16 from half a symbol, and 8 more are margin.

Sixteen segments cover both loops' pull-in after a fade with margin:

- the timing loop pulls in within 8 segments from a quarter symbol on the acquisition gains (Rate
  range and pull-in), and a wait puts it on them. After a fade without a wait its start error is at
  most 0.2 symbol and the rate is already held, so the tracking gains, whose transient falls to 20%
  in 16 segments at the lowest level, bring it under 0.05 symbol;
- the pilot loop keeps its integrator, so only the phase pulls in, within 3,000 symbols (4 segments)
  from any phase at the worst level (pilot loop chapter, Loop design and reset gains);
- after the fades of run fade-2 the timing loop was back within 2 to 14 segments and the pilot loop
  within 1 to 7.

Sixteen segments are also the gear's acquisition span of 32 errors. A window opens 256 symbols before
its predicted field sync, so a branch that returns within about 16.3 segments of a field sync gives
that window's result with ``peak_settled`` low, and the next window's high.

Peak lag and labels after a fade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator measures the lag against its prediction, which counts on-time samples from the last
found window, so the first window after a wait finds the field sync at 256 plus the coasting drift
since that window's reference, and its alignment puts the labels right. The table gives the figures
for antenna B faded from field position 2.5 in a locked branch, with the drift at 25 ppm (6.5 symbols
a field).

.. list-table:: The branch after a fade
   :header-rows: 1

   * - fade
     - windows missed, lock
     - detector
     - first found window, lag
     - labels, settled
   * - under 0.75 ms, between two windows
     - none, held
     - runs from the return
     - the next, 256
     - off by at most 0.2 symbol until the loop has pulled in; settled 16 segments after the
       return
   * - one field (2.5 to 3.5)
     - window 3, held
     - waits from window 3 to window 4
     - 4, 256 +- 10 (1.5 fields of drift)
     - off by the drift until window 4 aligns them; settled at window 5
   * - two fields, the lock held (2.5 to 4.5)
     - windows 3 and 4, held
     - waits to window 5
     - 5, 256 +- 17 (2.5 fields)
     - off until window 5; settled at window 6
   * - two fields, the lock falling (from inside window 3 to inside window 5)
     - windows 3 to 5, falls at 5
     - waits to window 7
     - 7, 256 +- 7 (1 field, from the search on field sync 6)
     - off until window 7; locked and settled at window 8
   * - three fields (2.5 to 5.5)
     - windows 3 to 5, falls at 5
     - waits to window 7
     - 7, 256 +- 7 (1 field, from the search on field sync 6)
     - off by up to 29 symbols (4.5 fields) until window 7; locked and settled at window 8

After the lock falls, the correlator searches again and predicts the next field sync from the first
one it finds after the return, so only the drift of the field between that search and the next window
shows in the lag. While the lock holds, the prediction still counts from window 2, and the drift of
the whole time since the fade began shows. Every lag in the table lies well inside the window, and the
alignment of that window ends the wait. The peak of that window is found while both loops coast,
so its gain can be up to about a third low and its phase is arbitrary (16 to 156 degrees off in the
field runs of run field-5), and ``peak_settled`` is low on it. No weight is taken from it.

That alignment moves the branch's field sync in its delay buffer by the drift, so the top must align
the branch's read pointer again before it combines the branch (receiver chapter). In the one-field fade
of ``field_fast.fade`` on release 1.3's top, which does not, the faded branches came back one symbol
off (lag 255) and were combined so through field 4 (run fade-3).

The field runs of release 1.3 expect lag 256 on that window (field sync 4 after the short fade, 7 after
the long one). From revision 2.0 on it is 256 plus the coasting drift, which depends on where the
integrator stood when the antenna went. The expectation follows this section: the reference model
gives the exact lag for the locked bench's cases, and for the field runs the lag of the first window
after a wait is 256 +- 10, +- 17 or +- 7 by the rows above, with gain and phase taken as coasting.

Status and cost
~~~~~~~~~~~~~~~

``signal_present``, ``faded``, ``waiting`` and ``settled`` are read in ``FADE_STATUS`` (interface page).
The flag rides with every symbol in the delay buffer word, where the lock was stored, so the top sees it
at the read point with its samples (branch chapter, Delay buffer).

The measurement, the wait, the count and the bounds add 87 flops and about 750 cells to the timing loop
(9,100 cells with 1,253 flops before, 9,854 with 1,340 after, in a trial synthesis of the unit alone,
run fade-3). None of them lies on the loop's path from the completing input to the step, so the step
still follows that input by 10 cycles (limit 15), and the detector's added conditions are settled
from registers when a sample is issued. In the same trial synthesis the integrator's update is no
longer among the unit's four latest paths, which end in the interpolator's multipliers and the
filter's proportional step with 0.10 to 0.15 ns to spare, while the prototype's bounds from the live
register put it second (0.16 ns).

The rules of the review (the steady count, the trust count, the untrusted fade and the moved
alignment) add 15 flops, and the clamp a cycle late moves no flop. In the partition's trial synthesis
of run fade-5 the integrator's latest input arrives at 5.06 ns with ideal clocks and wires (5.36 ns
in run fade-3), 2.47 ns before it is needed at the slow corner.

Verification
------------

``python3 model/timing.py --selftest`` checks the interpolator's DC gain, its exactness on a cubic and its
saturation, and closes the loop on a synthetic 8-VSB stream (segment sync, levels 1 to 7, pilot 1.25,
raised-cosine pulse with 11.52% roll-off and its quadrature component, three samples per symbol) at +100
and -100 ppm. A stand-in for the correlator aligns the counter 400 symbols after each field-sync segment
starts. The test fails unless the loop settles within 20 segments, the last 10 segments have a mean error
below 0.02 and an rms error below 0.06 symbol, the step is within 15 ppm of the offset, and every on-time
sample carries its true position. It also runs the loop with the gains at 15 and fails if that counts as
locked. ``--write-case`` writes a cycle-by-cycle stimulus, and ``--run`` writes the outputs that the
testbench compares with the RTL. With ``--fade FIRST LAST`` the stimulus carries noise alone from input
FIRST to input LAST, and ``--run`` also writes the presence flag, ``faded``, ``waiting`` and ``settled``
whenever one of them changes.

The RTL is checked against the model on the same stimulus file, output for output and cycle for cycle
(every T/2 sample with its labels and ``tracking``, every change of ``rate_now``, and the cycle of every
detector sample). The runs below all match exactly.

.. list-table::
   :header-rows: 1

   * - stimulus
     - cycles
     - outputs
     - errors
   * - closed loop, +100 ppm, 20 segments
     - 199,677
     - 33,280
     - 35
   * - closed loop, -100 ppm, 40 segments
     - 399,357
     - 66,552
     - 74
   * - four stress runs: input spacing 4 cycles, 4 to 8 at random and in runs, steps from 0x400000 to
       0xFFFFFF (every input completes an output at the largest), alignments at random distances,
       5-segment fields, the loop opened and closed, step reloads, gains from 0 to 15, inputs at full
       scale
     - 40,000 once, 300,000 three times
     - 5,399 and about 40,000 each
     - 3, then 18 to 30

The closed-loop stimuli are written by ``--write-case`` and the expected outputs by ``--run``. All runs
pass in Verilator, and the +100 ppm run and one stress run also pass in the four-state simulator with a
check that no output is unknown after reset. In every run the step changes exactly 10 cycles after each
completing input. The assertions were seen to fail on copies with the latency constant set to 9, with m2
or m3 never taken straight from the product register, and with ``m2`` loaded one cycle early, and on a
stimulus with two inputs 3 cycles apart.

