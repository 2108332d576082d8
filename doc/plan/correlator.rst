Field-sync correlator
=====================

The correlator ``fs_correlator`` finds the field sync of its branch once per field. It quantizes the
on-time T/2 sample of every symbol to 4-bit I and Q and correlates it in a transposed complex correlator
against the first ``TAPS`` chips of the field sync's PN511. A window of 512 lags around the predicted field
sync is written to two ``sram_256x32`` and searched for its largest correlation. After the window closes,
the peak and its two neighbours are read back and vectored, and the branch learns the delay, phase and
gain of its field sync and the sequence number of its first symbol. A sign detector on the middle PN63
gives the field parity.

Symbols are counted by their on-time samples (``t2_valid`` with ``t2_ontime``). Everything below is given
per symbol except where cycles are named. All numbers are two's complement unless called unsigned, and
``>>`` is an arithmetic shift that rounds towards minus infinity.

Quantizer
---------

The field-sync symbols are at +5 and -5 in 8-VSB level units, and the down-converter amplitude is not
controlled. We therefore use a fixed shift and saturate:

.. code-block:: text

   q = min(7, max(-7, (t2 + 128) >> 8))

for I and Q alike, where ``t2`` is the 15-bit sample. The range is symmetric (-7 to 7), so a partial sum
of n terms never needs more than the bits of 7n. ``t2`` carries 16 units per down-converter input unit, so
one code step is 16 input units. A level unit of 16 input units puts the field sync at code 5 (the top
data level, 7, at 112 input units, about a fifth of full scale). The quantizer is linear up to about
17 input units per level unit (``|t2|`` below 1,920 at level 7) and saturates above, where it turns
into a sign detector with about 2 dB less correlation gain. At the weak end the field sync still reaches
code 1 at 1.6 input units per level unit. The correlation therefore works from about 1.6 input units per
level unit up to full scale.

PN511 and PN63
--------------

The field sync is specified in ATSC A/53 Part 2, RF/Transmission System Characteristics, in the section
on the data field sync. Chip 1 is sent at +5 and chip 0 at -5. PN511 comes from the generator polynomial
x^9 + x^7 + x^6 + x^4 + x^3 + x + 1 with the pre-load 010000000, and PN63 from x^6 + x + 1 with the
pre-load 100111. Both are Fibonacci registers whose cells hold the pre-load digits from left to right.
Each step outputs the rightmost cell, shifts right and feeds the exclusive or of the tapped cells into the
leftmost cell (taps at cells 2, 3, 5, 6, 8, 9 for PN511, 5 and 6 for PN63). The first chips must read:

.. list-table::
   :header-rows: 1

   * - sequence
     - first chips
   * - PN511
     - 0000 0001 0111 1111 1100 1010 1010 1110
   * - PN63
     - 1110 0100 1011 0111

The field-sync segment holds, from symbol 0 of the segment: 4 segment-sync symbols, PN511 (symbols 4 to
514), three PN63 (515 to 577, 578 to 640, 641 to 703), then the mode and reserved symbols. The middle
PN63 is inverted in every other field. The model and the RTL generate both sequences from the polynomials
and check the chips above.

Correlator
----------

With chip ``p[m]`` mapped to ``r[m] = +1`` for 1 and ``-1`` for 0, and ``T`` = ``TAPS``, the correlation
completed by symbol s is

.. code-block:: text

   c[s] = sum over m = 0 .. T-1 of r[m] * q[s - T + 1 + m]

for I and Q separately, with ``q`` = 0 for symbols before the first one after reset. It peaks on the
symbol that carries chip T - 1, segment position T + 3.

The correlator is transposed: stage k (k = 0 is the output, T - 1 the input end) holds an I and a Q partial
sum of T - k terms and loads ``S[k] = S[k+1] + r[T-1-k] * q``, with ``S[T] = 0``. A stage of n terms is
``ceil(log2(7n + 1)) + 1`` bits wide, so the widths grow from 4 bits at the input end to 12 bits at the
output from 147 taps up (7 x 256 = 1,792 at 256 taps). The chain has 1,140 flops at 64 taps, 3,262 at 160
and 5,566 at 256.
Every stage adds or subtracts one 4-bit code into at most 12 bits.

The chain runs on its own gated clock. The gate is enabled in the cycle after the quantized sample is
loaded, so the chain shifts on every symbol, in and out of windows, and every lag's sum is complete. All
chain flops are reset to zero, so the first T - 1 sums after reset hold fewer terms.

Approximate magnitude
---------------------

The window search and the acquisition use

.. code-block:: text

   a = 16 * max(|I|, |Q|) + 6 * min(|I|, |Q|)

which is 16 times max + 3/8 min, between 1.0 and 1.068 times 16 |c|. The factor 16 puts ``a`` at the scale
of ``PEAK_GAIN`` and ``PEAK_THRESHOLD``. ``a`` is at most 39,424.

Acquisition
-----------

After reset and after ``acquire`` the correlator is in acquisition (``acquiring`` high) and writes no SRAM.
The first symbol with ``a >= PEAK_THRESHOLD`` starts a search of 32 symbols, that symbol and the 31 after
it. The search keeps the first symbol of largest ``a`` (a later symbol replaces the best only when its
``a`` is strictly larger). At the end of the search the best symbol becomes the reference, and the next
field's field sync is predicted one field later, at the reference plus F symbols, where
F = ``FIELD_SEGMENTS`` x 832. Acquisition then ends and the correlator runs windows. Acquisition reports
nothing on ``peak_valid``.

Windows
-------

A position counter (symbol 0 to 831 within a segment, and a segment counter) runs on every symbol. The
predicted peak has position (segment 0, symbol 0), so the reference gets that position at the end of
acquisition. The segment counter returns to 0 after segment ``FIELD_SEGMENTS`` - 1 (or any higher segment,
should the register shrink). The window opens on the symbol at symbol 576 of the last segment, the one
after which the counter returns to 0, and covers 512 symbols, lags 0 to 511, so lag 256 is the
prediction.

During a window, the correlation of lag l is written to SRAM ``l[0]`` (even lags in the first, odd lags in
the second) at address ``l[8:1]``. The running maximum starts with lag 0 and takes a lag whose ``a`` is
strictly larger than the best so far. It yields the window's candidate lag ``lc``.

After lag 511 the correlator reads lags ``lc``, ``lc - 1`` and ``lc + 1`` (neighbours outside the window
are not used) and vectors all three. The refined peak ``lp`` is the one with the largest exact magnitude,
taken in the order ``lc``, ``lc - 1``, ``lc + 1`` with a strictly larger magnitude needed to replace the one
before. This corrects the approximate magnitude where two neighbouring lags are nearly equal, as they are
before the timing loop tracks. The window's result is

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``peak_found``
     - 1 when ``lc`` and ``lp`` both lie in 1 to 510 and the magnitude of ``lp`` is at least
       ``PEAK_THRESHOLD``
   * - ``peak_lag``
     - ``lp``
   * - ``peak_phase``
     - angle of ``lp``'s correlation, 2^-16 turn
   * - ``peak_gain``
     - magnitude of ``lp``'s correlation times 16, unsigned (at most 40,558 at 256 taps)
   * - ``peak_seq``
     - ``sym_seq`` of lag ``lp``'s symbol minus T + 3, modulo 4096: the sequence number of the first symbol
       of that field-sync segment
   * - ``peak_settled``
     - 1 when the window opened with the timing loop's ``settled`` high and it stayed high until the
       result, and the result does not move the labels while the branch tracks

A peak at lag 0 or 511 has a neighbour outside the window and counts as not found. Every window reports
once, found or not. ``align_valid`` pulses together with a found result, with ``align_seq`` equal to
``peak_seq`` and ``align_moved`` high when ``lp`` is not 256. The timing loop takes a moved alignment
as the start of a new pull-in (timing loop chapter, Fades). A found result moves the position counter back by ``lp - 256``, so the next window is centred
on the peak one field later. A result that is not found keeps the prediction. ``field_count`` counts found
results and wraps at 2^16.

``peak_settled`` qualifies a result for the top's weight unit, which takes a branch back after a fade
only on a settled peak (timing loop chapter, Fades). A register takes ``settled`` on the symbol that
opens the window and is cleared in any later cycle in which ``settled`` is low, and the result carries
it. The register is 1 after reset and is not touched by ``acquire``, so a branch that never faded
reports every result as settled, as release 1.3 would. A fade that begins inside a window marks its
result as not settled, because the flag's fall clears the count.

A result whose ``lp`` is not 256 is not settled either, unless it ends a pull-in. The timing loop
clears its count only when it takes that alignment, which is after the result was qualified, so the
correlator keeps a copy of the loop's pull-in state. A register ``realign`` is set by reset, by
``acquire`` and by a window without a peak, and cleared by a found result. While it is set, the next
found result ends a pull-in and keeps the window's qualifier, which leaves a first acquisition as in
release 1.3. While it is clear, a result away from lag 256 (a step in the antenna's delay, say) reports
``peak_settled`` low, so the weight unit keeps the peak from before the step.

Lock
----

.. list-table::
   :header-rows: 1

   * - state
     - event
     - next
   * - acquisition
     - search ends
     - windows, not locked
   * - windows, not locked
     - found result, the second in a row
     - windows, ``locked`` high
   * - windows, not locked
     - result not found
     - acquisition
   * - windows, locked
     - result not found, the third in a row
     - acquisition, ``locked`` low
   * - any
     - ``acquire``
     - acquisition, ``locked`` low

A found result clears the count of misses and a miss clears the count of found results. ``acquire`` also
closes an open window and drops a result or parity still being worked out. ``locked`` changes in the cycle
in which ``peak_valid`` reports the window that changes it.

Field parity
------------

The parity detector follows the window's candidate. Let d be the number of symbols since the candidate
symbol (0 on the candidate itself, restarted whenever the running maximum changes). The detector keeps,
for each offset e of -1, 0 and +1 and for I and Q, two sums of 63 terms:

.. code-block:: text

   j = d - e - (512 - T)
   A1[e] += r63[j] * q       for 0 <= j < 63     (first PN63)
   A2[e] += r63[j - 63] * q  for 63 <= j < 126   (middle PN63)

where ``r63`` is PN63 mapped to +1 and -1. The sums are at most 441 and have 10 bits. They are complete on
the symbol with d = 638 - T. For each offset the decision is made on the larger axis of A1: if
``|A1.I| >= |A1.Q|`` the field is inverted when ``A1.I`` and ``A2.I`` have opposite signs, else when
``A1.Q`` and ``A2.Q`` have (a sum of 0 counts as positive). Because the middle PN63 is compared with the
first PN63, which never inverts, the decision holds at any carrier phase. The offset ``e = lp - lc``
selects the decision that matches the refined peak.

After a found result, ``parity_valid`` pulses once the decision is ready (in the cycle after
``peak_valid`` when it was ready before), with ``parity`` 1 when the middle PN63 is inverted against the
first. A window that is not found gives no parity.

Vectoring
---------

``vector_cordic`` takes signed 16-bit x and y and gives an unsigned 17-bit magnitude and a 16-bit angle in
2^-16 turn. It is a CORDIC in vectoring mode, with the shift-and-add iteration and arctangent table of the
reference article on CORDIC sine and cosine (基於CORDIC算法的32位浮點三角超越函數之正餘弦函數的FPGA實現,
section CORDIC內部結構), driven so that y goes to zero. The correlator needs three vectors a field, so one
iteration stage does all eleven iterations of a vector, one a cycle. The unit takes a vector every 12
cycles and gives its result ``VECTOR_LATENCY`` = 14 cycles after the input.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``in_valid``
     - in
     - ``x`` and ``y`` hold a vector in this cycle, allowed only while ``in_ready`` is high
   * - ``x``, ``y``
     - in
     - signed 16-bit vector
   * - ``in_ready``
     - out
     - the iteration stage is free, low for the 11 cycles after each ``in_valid``
   * - ``out_valid``
     - out
     - one-cycle pulse exactly ``VECTOR_LATENCY`` cycles after its ``in_valid``
   * - ``magnitude``
     - out
     - unsigned 17 bits, valid with ``out_valid`` and held for at least 11 more cycles
   * - ``angle``
     - out
     - 2^-16 turn, valid with ``out_valid`` and held for at least 10 more cycles

Function
~~~~~~~~

The result is defined by the following steps, which the model follows literally.

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - fold
     - ``ax = |x|``, ``ay = |y|`` (16 bits unsigned), signs ``sx = x < 0``, ``sy = y < 0``
   * - normalize
     - ``n`` = number of left shifts that sets bit 15 of ``ax | ay`` (0 for a zero input),
       ``X = ax << n``, ``Y = ay << n``, ``Z = 0``
   * - iterate
     - for i = 0 to 10: if ``Y >= 0`` then ``X += Y >> i``, ``Y -= X >> i``, ``Z += t[i]``, else
       ``X -= Y >> i``, ``Y += X >> i``, ``Z -= t[i]`` (both updates from the old X and Y)
   * - gain
     - ``M = (X >> 1) + (X >> 3) - (X >> 6) - (X >> 9) - (X >> 13) - (X >> 15)``, and
       ``h = ((Z + 2) >> 2) mod 2^16``
   * - unfold
     - magnitude ``M`` for n = 0, else ``((M >> (n - 1)) + 1) >> 1``; angle ``h``, ``2^15 - h``,
       ``2^15 + h`` or ``2^16 - h`` for quadrants (sx, sy) = (0, 0), (1, 0), (1, 1), (0, 1), modulo 2^16

``t[i]`` is ``round(atan(2^-i) / 2 pi x 2^18)``, the arctangent in 2^-18 turn. The sum of the six shifts
is 0.6072693 against 1/K = 0.6072530 for eleven iterations. X needs 18 bits, Y 17 bits plus sign and Z
18 bits, so every adder has at most 19 bits. A zero input gives magnitude 0 and angle 0.

The normalization gives every input the same relative precision. Over the whole input range the magnitude
is within 2^-11 of the true magnitude plus half an output unit for the final rounding, and the angle is
within 2^-11 turn. The model checks this on every input with ``|x|, |y| <= 64`` and on four million others
spread over all magnitudes and angles. The worst errors seen are 0.45 x 2^-11 for the magnitude and
0.35 x 2^-11 turn for the angle.

Schedule
~~~~~~~~

Cycles are counted from the cycle t of ``in_valid``.

.. list-table::
   :header-rows: 1

   * - cycle
     - registers loaded at the end of the cycle
   * - t
     - fold and normalize into X, Y, with n, ``sx`` and the angle start value below
   * - t + 1 to t + 11
     - iteration i = 0 to 10 in X, Y and Z, i from a 4-bit step counter
   * - t + 12
     - M and n into the gain register, the unfolded angle into ``angle``; ``in_ready`` is high, so the
       next vector can be loaded in this cycle
   * - t + 13
     - the shifted and rounded M into ``magnitude``
   * - t + 14
     - ``out_valid``

While ``in_ready`` is high, X, Y, Z, n and the signs load from ``x`` and ``y`` in every cycle, so a vector
needs no enable and the stage keeps nothing between uses. The gain register loads only in cycle t + 12,
and ``magnitude`` follows it, so both hold the last result. The same holds for ``angle``.

The angle's rounding and its negation are folded into Z, so the unfold step is a single flip of bit 15.
When x and y have different signs (quadrants (1, 0) and (0, 1)), Z starts at 1 and each iteration
subtracts where the steps above add. Otherwise Z starts at 2. Because
``-((s + 2) >> 2) = (1 - s) >> 2`` for any sum s of arctangents, bits 17:2 of the final Z are ``h`` or
``-h``, and bit 15 is then inverted when ``sx`` is set. This gives exactly the four quadrant cases above.
A nonzero input leaves X at 2^15 or more from the first iteration on, so a final X of zero marks a zero
input and forces the angle to 0.

The unit asserts that ``in_valid`` comes only with ``in_ready`` and that every ``out_valid`` follows
its ``in_valid`` by exactly ``VECTOR_LATENCY`` cycles. The core reset clears the step counter and the
valid flags at once, so a vector in progress gives no result.

The correlator vectors (16 I, 16 Q), which is exact in 16 bits for sums up to 1,792.

Peak vectoring schedule
~~~~~~~~~~~~~~~~~~~~~~~

The correlator feeds the unit as follows, in cycles after lag 511's on-time sample. The schedule is the
same at every sample spacing that the interface allows, because nothing in it waits for a symbol. The
window is closed, so no SRAM write can meet it.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 7
     - lag 511 at the level stage, the window closes and ``lc`` is final
   * - 9
     - SRAM reads of ``lc`` (its bank) and ``lc - 1`` (the other bank)
   * - 11
     - SRAM read of ``lc + 1`` (the bank of ``lc - 1``)
   * - 12
     - ``lc`` to the unit straight from its bank's read register
   * - 13
     - ``lc - 1`` held in the correlator
   * - 14
     - ``lc + 1`` held in the correlator, after it replaced ``lc - 1`` in the read register
   * - 24 and 36
     - ``lc - 1`` and then ``lc + 1`` to the unit from the held operands
   * - 26, 38 and 50
     - results of ``lc``, ``lc - 1`` and ``lc + 1``
   * - 51
     - the window's result is decided
   * - 52
     - ``peak_valid`` and ``align_valid``

Each held operand is 24 bits (bits 27:16 and 11:0 of its SRAM word), 48 flops for the two. A
``CORR_WINDOW`` read can be issued from cycle 12 on, and its data reaches the read register from cycle 16
on, so both neighbours are held before any read-back can replace them. Read-backs are therefore never held
off for the vectoring and keep the latency given under Latencies. Assertions check that the peak is offered
to an idle unit, that no read-back data lands in cycles 11 to 13 (the edges before each word is taken),
that a held operand does not change until the unit takes it, and that the unit is idle with nothing held
when the next window closes.

A test of the hold needs a window whose refined peak is ``lc - 1`` or ``lc + 1``, so that a lost
operand changes the result. It issues a ``CORR_WINDOW`` read of another lag in the neighbours' bank (for
example ``lc + 3``) so that it is issued in cycle 12, the first cycle in which it can be, and further reads
while the unit iterates (cycles 13 to 47). The window result and every read-back value must match the
model. A read-back of ``lc - 1`` or ``lc + 1`` itself would return the same word and show nothing.

A reset in the middle of the schedule clears the held flags, the unit and the result logic, and no result
is given. An ``acquire`` drops the result as before, while the unit runs to its end and stays unused. The
threshold is compared in cycle 51, when the result is decided, so a ``PEAK_THRESHOLD`` write that reaches
the correlator by then counts for this window. The next window closes at least a field later, so the unit
is always idle by then.

The result now comes 52 cycles after lag 511's on-time sample in place of 35, and reaches the branch pins
(``peak_valid`` and ``peak_age``) in cycle 54. At the nominal symbol time of 12 cycles the fifth symbol
after lag 511 is the first to see the result (the third before), and at the shortest on-time spacing of 8
cycles the seventh. The next window must be re-centred by position 319, 64 symbols after the close, so
57 symbols of that margin remain. The peak ages that the receiver compares grow by the added 17 cycles,
one or two symbols at the nominal symbol time, and the freshness limit of the Receiver datapath chapter
(section Symbol decision) must cover them.

Size
~~~~

A trial synthesis of the partition (``make synth-branch``, counted by unit as in the size table of the
specification) gives the following.

.. list-table::
   :header-rows: 1

   * - unit
     - flops before
     - cells before
     - flops after
     - cells after
   * - ``u_corr.u_vector``
     - 1,050
     - 4,719
     - 124
     - 1,629
   * - ``u_corr``, the correlator's own logic
     - 556
     - 2,360
     - 606
     - 2,614
   * - both
     - 1,606
     - 7,079
     - 730
     - 4,243

The unit saves 3,090 cells, and the held operands with their flags and the operand select cost 254 in
the correlator, so the partition saves about 2,840 cells as synthesized. The partition came to 31,132
cells against 33,679, where the other units differ by synthesis alone.

The iteration stage's latest path runs from the step counter through a variable shifter and an adder
into Y. Static timing of the trial netlist at the slow corner with ideal clocks and wires, under the
partition's functional constraints (``sta`` with ``report_checks``), puts its arrival at 5.50 ns, against
5.27 ns for the pipelined unit's worst stage and 5.89 ns for the pilot generator's stage, the partition's
worst. Paths through the operand select and the normalization arrive by 4.35 ns (from ``fetch[4]``).

SRAM words and read-back
------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:16
     - I of the lag's correlation, sign-extended
   * - 15:0
     - Q of the lag's correlation, sign-extended

A ``CORR_WINDOW`` read arrives on ``rd_req`` with ``rd_addr`` (the register address minus 0x400). Lag
``rd_addr[9:1]`` is read from SRAM ``rd_addr[1]`` at address ``rd_addr[9:2]``, and ``rd_data`` is its I
for ``rd_addr[0]`` = 0 and its Q for 1. The correlator's writes and its own peak read-back always go
first. A readback waits for a free SRAM cycle: it is issued only when the correlator has no access
planned in the next two cycles, so it neither meets a correlator access nor sits in the cycle before one.
A readback of a lag whose write is due in the same cycle is therefore served after the write and returns
the new value. Until the first window has been written the SRAM content is undefined.

Latencies
---------

Cycles are counted from the cycle in which the on-time sample is on the ``t2_`` inputs.

.. list-table::
   :header-rows: 1

   * - event
     - cycles
   * - quantized sample loaded
     - 1
   * - chain shifted (gated edge)
     - 2
   * - correlation of the symbol at the chain output
     - 3
   * - SRAM write of the symbol's lag
     - 4
   * - running maximum updated
     - 7
   * - peak read-back: ``lc`` and ``lc - 1``, then ``lc + 1``
     - 9 and 11 after lag 511's sample
   * - ``peak_valid`` (and ``align_valid``) after lag 511's on-time sample
     - 52
   * - ``rd_ack`` after ``rd_req``
     - 6 when the SRAM is free, at most 17 at the 12-cycle symbol cadence

The per-symbol pipeline needs 8 cycles between on-time samples, which the timing loop guarantees
because it emits at most one T/2 sample per input sample and input samples are at least 4 cycles apart.
An assertion checks it. With on-time samples 8 cycles apart a readback can wait up to 21 cycles.
``acquire``, ``threshold`` and ``field_segments`` are used from the cycle after
they change.

Threshold
---------

A field sync at code 5 gives a peak gain of 16 x 5 x ``TAPS``, 5,120 at 64 taps. Random 8-level data at
the same scale gives a noise magnitude of about 16 x 4.6 x sqrt(``TAPS``) per symbol, 590 at 64 taps, and
about five times that at most over a full field. The reset value of ``PEAK_THRESHOLD`` is therefore three
quarters of the nominal peak, 60 x ``TAPS`` (3,840 at 64 taps), which no field of data reaches. Weaker
signals need a lower value, in proportion to the amplitude.

Verification
------------

``python3 model/correlator.py --selftest`` checks the PN generators against the printed chips, the
vectoring bound above, and the detection, lock, loss of lock and parity of the model on synthetic streams
at 64, 160 and 256 taps. The RTL with the pipelined vectoring unit was compared with the model bit for
bit in the simulator (Verilator and the four-state simulator) on streams of 8-level data with a field of 4 segments, random carrier phase,
noise, delay jumps that put the peak at lags 156, 1, 0 and 511 and outside the window, three silent
fields, ``acquire`` inside a window and between a window and its result, and about 200 readbacks per run,
among them readbacks of a lag in the cycles around its write. Every window result, alignment, parity and
readback matched at 64, 160 and 256 taps and at level units of 40, 256 and 900 t2 units. The
correlator has not yet been synthesized on its own, so its timing rests on the adder widths given here.

The iterative vectoring unit passed the branch's testbench on the regenerated cases (``signoff run
signoff/vfe_branch.toml --only lock,design,bench``, 15 of 15 items) and the top's testbench the same
way (``signoff/vfe_top.toml``, 16 of 16 items). In the branch run the ``config`` test
issues read-backs in cycle 12 (lag 300, in the peak's bank) and cycle 46 (lag 511, in the neighbours'
bank) of its window. The ``parity`` test has windows whose refined peak is a neighbour of ``lc``. It
fails when the neighbours are taken from the SRAM read register as the unit frees up, without the hold
(``PEAK_LAG`` 255 where the model gives 257), and passes with it. Each new assertion was seen to fail on
a schedule broken on purpose in a copy of the RTL: a vector offered to the busy unit, a twelfth
iteration, ``lc - 1``'s operand loaded again in fetch[6], read-backs let out in fetch[2], and the peak
offered one cycle early with the unit never freed.
