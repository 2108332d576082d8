Receiver datapath
=================

Each receiver has one time base ``time_base``, one combiner ``combiner`` and one phase tracker
``phase_tracker``, and the two receivers share one weight unit ``comb_weight``. The time base reads the
delay buffers of the receiver's branch A and branch B with one common strobe, keeps the two read pointers on the same transmitted symbol, and follows the fill of the
reference buffer so that the output keeps the transmitter's rate. The combiner weights and co-phases the
two samples and adds them, with weights that the shared weight unit computes from the branches' peaks.
The phase tracker turns the sum by the phase that the equalizer reports and hands the result to the
``eqR_`` port. The model ``model/receiver.py`` implements this chapter cycle by cycle and bit for bit.

Each delay-buffer word carries the branch's signal-presence flag of the time it was written, so the
combiner sees at the read point whether the antenna was there for exactly the samples it takes. A branch
whose flag is low gets weight zero and the receiver runs on the other antenna alone. Section Antenna
fades describes what the output does while antennas are out and how they come back.

Cycles are counted at rising edges of ``core_clk``. A signal "in cycle t" is the value that a register
samples at the end of cycle t. All inputs named below are the values at the module pins, after the
registers that ``vfe_top`` adds (see Integration). Addresses are taken modulo 512 and fill readings
modulo 1024.

Time base
---------

Cadence
~~~~~~~

The time base runs a cadence of ticks from reset, one per T/2 sample. The ticks of one symbol alternate:
an on-time tick, then the midway tick 6 cycles later, then the next on-time tick 5, 6 or 7 cycles after
the midway tick. Only that spacing changes, so at most one spacing per symbol differs from 6. While
reading is enabled, every tick raises ``tb_rd_strobe`` for one cycle, to both branches of the receiver in
the same cycle. Reading is enabled and disabled only by a symbol decision (below), so strobes always come
in whole symbols and the first strobe after reset is an on-time strobe.

The time base keeps its own copy of each branch's read pointer, ``rd``, the symbol that the next on-time
strobe reads. It adds one at every midway strobe and takes the new value at every load. At each tick it
reads the fill of the reference buffer in T/2 samples,

``R = (2 * wr - (2 * rd + h)) mod 1024``,

where ``wr`` is the reference's ``buf_wr_addr`` in the tick's cycle and h is 0 for an on-time tick and
1 for a midway tick. Because the branch writes the two samples of a symbol at once, a single reading
moves in steps of two. The sum of the two readings of one symbol, ``S = R_on + R_mid``, rises or falls by
two for every sample by which the write grid drifts against the read grid.

The first symbol that is read entirely after the reference has been chosen or loaded sets the target
``T = S``. For every later symbol the spacing after its midway strobe is 5 if ``S > T``, 7 if ``S < T``
and 6 otherwise. The decision uses S of the same symbol, so the next reading already shows the effect and
the loop cannot overshoot. While the receiver has no reference every spacing is 6. ``RX_FILL`` reads
``floor(S / 2)`` of the last symbol.

Example: the reference writes one symbol every 12.0003 cycles on average. The write that is seen before
an on-time strobe slips behind it roughly every 3,300 symbols, S falls by two, and one spacing of 7 brings
the strobe back behind the write.

Words written since reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A delay buffer holds unknown words after reset until the branch writes them. The time base therefore
counts, per branch, the cycles in which ``buf_wr_addr`` differs from its value in the previous cycle,
from 0 at reset and saturating at 511. Each change is one written symbol, so a branch with count n has
written the n addresses below its write pointer. A branch that is read with a gap of at most n reads only
written words, and it keeps doing so, because the count grows with every write while the gap grows with
every write and shrinks with every read.

The output branch is the reference, or branch A while there is no reference. After every symbol
decision, reading is enabled if the output branch's count is at least its gap after the decision (the
home gap if the decision loads it), and disabled otherwise. After reset this holds the strobes, and so
``eqR_valid``, until branch A has written ``REF_GAP`` symbols: at the nominal rate the first strobe comes
about 3,100 cycles after reset. While the strobes are held, branch A is loaded at home again whenever its
write pointer has moved. A branch that becomes the reference later has lock, which it cannot have
before it has written more than a field, so its count is saturated and reading goes on. The other branch
is strobed with the output branch, whether or not its words are written, and the combiner gives its
samples weight zero until it is active (see Combiner).

Example: ``REF_GAP`` is 256 and branch A writes its first symbol in cycle 40 and one every 12 cycles.
The decision after the count reaches 256, near cycle 3,100, enables reading, and the first on-time
strobe reads the symbol written first.

A branch is "filled" from the cycle after its 512th write since reset, when every address of its buffer
has been written once (``a_filled``, ``b_filled``). The combiner reads a branch's presence marker only
while the branch is filled and takes it as low before, because a word that was never written has no
defined marker. A branch cannot lock before it is filled, so this never delays a branch that the time
base requests.

Symbol decision
~~~~~~~~~~~~~~~

Every symbol the time base takes one snapshot, in the cycle after the midway tick (``tm + 1``), of both
branches' ``buf_wr_addr``, ``peak_age`` and ``locked``, of the combiner's ``a_active``, ``b_active``,
``a_present`` and ``b_present``, and of ``combine_enable`` and ``ref_gap``. Its own pointer copies do not change until the outputs of the
decision. Every rule below uses only this snapshot, and the write counts in cycle ``tm + 2``, which count
every change up to the snapshot's write pointers. The results (loads, acquisition strobes, the combine
requests, the reference and the read enable) appear in cycle ``tm + 4``, and the next on-time tick comes
no earlier than ``tm + 5``, so a load always precedes the strobe that reads its symbol.

.. list-table:: Quantities of the symbol decision
   :header-rows: 1

   * - name
     - value
   * - ``gap_X``
     - ``(wr_X - rd_X) mod 512``, for X = A, B
   * - in bounds
     - ``2 <= gap <= 510``
   * - ``home``
     - ``ref_gap`` limited to 4 to 508
   * - ages fresh
     - ``peak_age`` of the reference and of the other branch both below 2048
   * - ``g``
     - ``gap_ref - (age_ref - age_other)``, signed, for the other branch
   * - ``since_X``
     - cycles since branch X's last write, 0 in the cycle of the write and saturating at 15, taken with
       the snapshot
   * - ``skew``
     - ``since_other - since_ref``, signed
   * - ``delta``
     - ``age_ref - age_other``, less 1 if ``skew >= 6``, plus 1 if ``skew <= -6``
   * - ``g_home``
     - ``home - delta``, signed, the gap that the other branch would have with the reference read
       exactly at home
   * - lock
     - ``locked`` and not waiting (a branch waits from its ``tb_acquire`` until its ``locked`` is seen low)
   * - present
     - the branch's presence marker on the last on-time sample that the combiner took (Combiner)
   * - moved
     - ages fresh and ``g mod 512`` differs from ``gap_other``

A load "at home" sets ``rd = (wr - home) mod 512``. An alignment load sets the other branch to
``rd_other = (wr_other - g) mod 512``. Both branches then read the same transmitted symbol, because
``wr - age`` is the address of the field-sync symbol in each buffer (up to one constant that both branches
share), so ``rd_other - (wr_other - age_other) = rd_ref - (wr_ref - age_ref)``. Ages of 2048 or more
are never used. A field holds at least 3,328 symbols and the two buffers of a receiver differ by at most
508 symbols, so two ages that belong to different field syncs differ by at least 2,820, more than any
two ages below 2048 can. Both ages then belong to the same field sync. ``peak_age`` is 12 bits and
saturates at 4095, so bit 11 alone decides.

The limit is 2048 rather than 1024 because the reference's age grows while the other branch waits for its
own peak. At 256 taps, ``REF_GAP`` 508 and branch B 504 symbols after A, ``age_A`` is 1,023 at the
decision that aligns B when the peaks are reported 520 symbols after the field sync, and 1,028 at 525
(receiver self-test). The iterative vectoring unit reports the window 17 cycles later than the pipelined
one (52 against 35 cycles after lag 511's on-time sample, 54 at the branch's pins), up to two symbols
more at the fastest input spacing, which would push the age over 1,024 and leave B never aligned.

A branch is "output" while the time base requests it (``combine_X``). The time base never loads the read
pointer of an output branch.

The reference is chosen as follows. With no reference, branch A is read at home and passed through with
the markers low, once it has written its home gap.

.. list-table:: Reference rules, in order
   :header-rows: 1

   * - state
     - condition
     - action
   * - none
     - ``gap_A`` differs from ``home``
     - load A at home
   * - none
     - A has lock
     - reference A, request A, A keeps its pointer (after the load above if there was one)
   * - none
     - else B has lock
     - reference B, request B, load B at home
   * - reference X
     - X has no lock or is not in bounds
     - stop requesting X (its weight is zero at once), and strobe ``tb_acquire`` of X if X has lock. Then
       the other branch Y becomes the reference if it is requested, has lock and is in bounds (it keeps
       its pointer), or if it is not requested and has lock (it is requested and loaded at home).
       Otherwise there is no reference, Y is no longer requested and gets ``tb_acquire`` if it has lock,
       and A is loaded at home in the same decision if it is not in bounds
   * - reference X
     - X not present, and the other branch Y is requested, active, in bounds and has lock
     - reference Y, which keeps its pointer. X stays requested, so it is treated as the other branch
   * - reference B
     - A has lock, is requested, ``a_active`` and present
     - reference A (both branches are then combined and aligned)

When the reference is unchanged, the other branch Y is treated by these rules.

.. list-table:: Rules for the other branch, in order
   :header-rows: 1

   * - Y requested
     - condition
     - action
   * - yes
     - Y has no lock or ``combine_enable`` is 0
     - stop requesting Y
   * - yes
     - Y not in bounds
     - stop requesting Y, strobe ``tb_acquire`` of Y
   * - yes
     - Y moved
     - stop requesting Y (it is aligned again by the next decision)
   * - no
     - Y has lock, ``combine_enable`` is 1 and ages fresh, with ``4 <= g_home <= 508`` and g in bounds
     - alignment load of Y, request Y
   * - no
     - Y has lock, ``combine_enable`` is 1 and ages fresh, otherwise
     - strobe ``tb_acquire`` of Y
   * - no
     - otherwise, Y not in bounds
     - load Y at home

With no reference, B is loaded at home when it is not in bounds. Branch A thus has exactly the home gap
whenever it locks first, unless its writes moved in the last symbol. A new reference or a load of the
reference clears the fill target. ``RX_DELAY`` is ``gap_A - gap_B`` (B later than A is positive), taken at
each decision at which both ``a_active`` and ``b_active`` are 1, and held otherwise.

Home and the alignment place a branch at 4 to 508, and a placed branch is kept at 2 to 510. The margin
is needed because a gap read at the snapshot depends on the timing of the branch's write against cycle
``tm + 1``. A write that falls just after the snapshot rather than before it leaves ``wr`` one lower,
and samples may arrive up to 3 cycles late. A branch therefore reads one symbol off the gap it was
placed at whenever its write moves across the snapshot, and it may settle one symbol off for good if
the snapshot of its load caught its write on the unusual side. The alignment is judged on ``g_home``
for the same reason, since the reference's own reading would otherwise move the bounds of the other
branch. Example: ``REF_GAP`` is 508 and A was loaded at home while its write came after the snapshot.
A then reads 509 from the next symbol on, and B at A's delay reads 509 as well, with ``g_home = 508``.
B is aligned at 509, and both stay requested when late samples make them read 510.

The bounds of the alignment cannot take such a margin, because 253 symbols must never be combined, so
``g_home`` uses the difference of the ages rounded to the timing of the two writes. An age moves with
its branch's write, so when the snapshot falls between the reference's write of a symbol and the
other branch's, the raw difference is one symbol off. The cycles since each write tell which way.
The symbol period is 12 to 12.9 cycles, so a skew of 6 cycles or more means that the other branch's
latest write is a symbol older than the reference's, and its age one short. Example: B is 252 symbols
after A and writes 2 cycles after it. A snapshot 1 cycle after A's write reads ``age_A - age_B = 253``
with ``since_A = 1`` and ``since_B = 11``, so ``skew = 10``, ``delta = 252`` and ``g_home = 4``. With a
fractional delay under a quarter of a symbol (3 cycles) and samples up to 3 cycles late, the two
writes of a symbol are less than 6 cycles apart, so ``delta`` is always the rounded delay. The
alignment's address and the moved rule need no such rounding, because in both the other branch's write
pointer cancels against its age.

The range of 2 to 510 is safe for the 512-word buffer. A gap of at least 1 at the snapshot means
that the next word to be read is written. The snapshot counts the writes issued up to 3 cycles
before it, and the next on-time strobe reaches the SRAM at most 9 cycles after it (a strobe in
``tm + 7`` at the latest, two register stages and the slot). Writes issued in those 10 cycles are not
counted. Words leave the timing loop at least 8 cycles apart and the write register holds one for at
most 2 cycles, so at most two writes fall in that window. At a gap of 510 the word is therefore read
before the writer comes back to its address, which would take a third write.

Example: REF_GAP is 256, A is read with ``gap_A = 256`` and locks first. B's field sync arrives 252
symbols after A's, so ``age_A - age_B = 252`` and ``g = g_home = 4``. B is loaded and combined. At 253
symbols ``g_home = 3``, so B gets ``tb_acquire`` instead and stays at weight zero.

A requested branch keeps its read pointer, so the time base has to notice when the field sync of the
other branch moves against the reference's. That happens when the branch's labels slip by whole symbols
(after a fade, for instance) or when its antenna's delay changes, as multipath does in a moving car.
Every decision with fresh ages compares the alignment gap ``g`` with the present gap of the other
branch, and a difference stops the request at once, so the branch's weight drops to zero. The next
decision finds the branch not requested and aligns it again by the ordinary rule. The withdrawal also
strobes ``recentre_X``, on which the weight unit clears the branch's settled and ready bits, as on a
fade, unless its pending weights come from its latest found window (section Weight unit). The combiner
takes it back at a field boundary once a settled peak taken after the move has gone through a run.
Example: B is combined at ``gap_B = 203`` and its antenna's delay
grows by 3 symbols. B's next found peak is reported 3 symbols later against the stream, so
``age_B`` is 3 smaller than before at the same read position and ``g = 200``. The decision that sees the
new age stops requesting B, and the next one moves ``rd_B`` 3 addresses forward and requests B again.
The window that found the moved field sync is not settled, so B is weighted again only from a
boundary after its next settled window. When the reference's delay changes, the other branch is the one
aligned again. Its latest window then came after the move and was settled, so it keeps its weights and
returns at the next field boundary.

Combiner
--------

Samples and markers
~~~~~~~~~~~~~~~~~~~

The combiner takes the branch samples in each cycle in which ``a_out_valid`` is high. Both branches get
the same strobes and deliver in the same cycle. A toggle counts the samples from reset, so the first,
third and every odd sample is an on-time sample. The marker bits come from the reference branch
(``reference_b`` selects B). A field boundary is an on-time sample with the reference's field-sync marker
while the time base has a reference.

The presence marker ``p_X`` of a sample is the branch's ``out_present`` while the branch is filled, and 0
before. The weight unit tells for each branch whether the pending set holds weights from a settled peak
taken since the branch last faded or was re-centred (``ready_X``, section Weight unit).

Weights change only on on-time samples, so both samples of a symbol get the same weights. On an on-time
sample the active flags become

- at a field boundary: ``active_X = combine_X and p_X and (ready_X or active_X)``,
- otherwise: ``active_X = active_X and combine_X and p_X``,

and the weights of the sample and of the symbol follow from the new flags. A branch is thus added only at
a field boundary, and dropped at once, when the time base stops requesting it or on the first sample of
its that was written while its antenna was out.

If these rules leave no branch active, a restart takes a branch that is requested, present and held:
``active_X = combine_X and p_X and held_X``, and if both qualify only the reference (A without a
reference). ``held_X`` says that the branch's weights can be used at once. It is set on an on-time
sample at which X is active, or requested and ready while the other branch is active, and it is cleared
in every cycle in which the branch's ``locked`` pin is low. A branch whose lock held through a fade thus
restarts the output on its first present sample, and so does a branch that is ready and waits for its
field boundary when the only weighted branch goes. A restarted branch that is ready takes the pending
set, which is copied to the field set on the same sample as at a boundary. A restarted branch that is
not ready keeps the field set, whose single-branch weight is from before its fade. The restart does not
wait for a field boundary, because the output has no weighted branch that a change in mid-field could
disturb. Branches that never had weight since they locked are not held, so after reset, and after a
fade in which both locks fell, the first branch is weighted at a field boundary.

On an on-time sample the combiner also takes the pass-through branch: B while the time base has
reference B, else A, and it registers ``a_present = p_A`` and ``a_absent = filled_A and not
out_present_A``, and the same for B. ``eqR_seg_sync`` and ``eqR_field_sync`` are the reference's markers on
on-time samples while some branch is active, and 0 otherwise.

Weights
~~~~~~~

The weight unit keeps, per receiver and branch, the gain and phase of the last found and settled peak
(``peak_valid``, ``peak_found`` and ``peak_settled``). A found peak that is not settled comes from a window
that opened too soon after the branch's antenna came back, while the branch's pilot loop may still be
turning, so the unit ignores it and keeps the peak from before the fade. Each new peak marks its receiver
as due, and the unit computes for that receiver

- ``wA = floor(16384 * gA / (gA + gB))`` (8192 if both gains are 0) and ``wB = 16384 - wA``,
- the cosine and sine of each phase from the receiver's own tracker generator (``cos_X``, ``sin_X``),
- the single-branch complex weight ``u_X = (cos_X, -sin_X)``,
- the two-branch complex weight ``d_X = (floor(w_X * cos_X / 16384), floor(-w_X * sin_X / 16384))``,

and writes them all as the receiver's pending set in one cycle. The combiner copies the pending set to its
field set at a field boundary. The weight of a sample follows from its active flags:

.. list-table::
   :header-rows: 1

   * - active
     - complex weight A
     - complex weight B
     - ``RX_WEIGHT_A``, ``RX_WEIGHT_B``
   * - A and B
     - ``d_A``
     - ``d_B``
     - ``wA``, ``wB``
   * - A only
     - ``u_A``
     - 0
     - 0x4000, 0
   * - B only
     - 0
     - ``u_B``
     - 0, 0x4000
   * - none, pass-through A
     - (16384, 0)
     - 0
     - 0x4000, 0
   * - none, pass-through B
     - 0
     - (16384, 0)
     - 0, 0x4000

The last two rows are the pass-through while no branch is active: of branch A while there is no
reference, and of the reference branch from its choice until it becomes active at the next field
boundary, so the output comes from the branch whose reading the time base has enabled. ``RX_STATUS``
[2] and [3] and the weight registers report it as a weight of 0x4000 on that branch, and ``RX_STATUS`` [0]
stays 0. A branch of weight zero enters the products as a zero sample, because its buffer may return
words that were never written. The status bits and
weights change with the on-time sample that takes the new weights, and read 0 from reset until the
first sample. At a field boundary the
weights come from the pending set, and otherwise from the field set (but for the restart of a ready
branch), so a drop within a field gives the remaining branch its single-branch weight of the present
field on the same sample.

Weight unit
~~~~~~~~~~~

One ``comb_weight`` is placed in ``vfe_top`` between the two receivers. It runs one step per cycle, for
one receiver at a time, the owner. In a start cycle the idle unit takes a due receiver as owner, clears its
due flag and latches its two gains and phases. If both receivers are due, the one not served last goes
first (receiver 1 after a reset). A run then takes, counted from the start cycle c:

.. list-table:: Run of the weight unit
   :header-rows: 1

   * - cycles
     - step
   * - c
     - start: owner, gains and phases latched, ``gA + gB`` formed
   * - c + 1 to c + 15
     - restoring division, one quotient bit a cycle
   * - c + 16 to c + 16 + kA
     - sine/cosine request for A's phase to the owner's tracker, held until granted (kA cycles of wait)
   * - next 8 cycles
     - the generator's latency, the result is taken in the eighth
   * - next 30 cycles
     - ``wA * cos_A`` and then ``-wA * sin_A`` by shift and add, 15 cycles each
   * - next 39 + kB cycles
     - the same for B
   * - c + 94 + kA + kB
     - the owner's pending set is written

A run therefore takes 95 + kA + kB cycles, and each wait is at most 3 cycles (see Rotation), so at most
101. The tracker of the other receiver sees no request. A peak that arrives during a run marks its
receiver due again, and only the latest peak of each branch is kept, so a receiver whose peak arrives while
its own run is under way gets a second run with the new values.

The new weights of a peak at the unit's pins in cycle p are in the pending set

- from cycle p + 96 + kA + kB when the unit is idle (at most p + 102),
- from at most p + 203 when the other receiver's run starts first,
- from at most p + 303 in the worst case: the peak comes in the start cycle of its own receiver's run,
  which takes the old values, the other receiver is due, and its own second run comes third.

The deadline is the next field boundary of the receiver's reference, where the combiner copies the
pending set. Weights written after it are used a field later. At ``REF_GAP`` 256 the reference's field
boundary comes before the peak of the same field sync (810 cycles before it for receiver 0 in the
workload case, from ``model/vfe.py``), so the weights of a field's peaks are used from the next field's
boundary, more than 39,000 cycles after even the latest commit. The wait decides the field only where a
commit falls close to a boundary, which a unit of its own also meets, and sharing moves that edge by at
most one run of the other receiver, 101 cycles or under 9 symbols. In the workload case receiver 0's
second peak and receiver 1's first come one cycle apart, so the two receivers do ask at once in normal
operation. The unit's load is at most four runs a field, two per receiver, about 400 cycles in a field of
at least 3,328 symbols (about 40,000 cycles).

The unit has no configuration. A core reset returns it to idle with both receivers not due and both
pending sets zero, and ``tracker_enable``, ``combine_enable`` or a reference change in mid-run have no
effect on the run, because the generator serves requests whether or not the tracker is on.

Besides the weights, the unit tells the combiner whether a branch's weights can be trusted after a
fade. It keeps one flag per receiver and branch, ``settled_X``, and one bit of the pending set,
``ready_X``:

.. list-table:: Ready bits of the weight unit, per receiver and branch
   :header-rows: 1

   * - event
     - ``settled_X``
     - ``ready_X``
   * - core reset
     - 0
     - 0
   * - the combiner's ``absent_X`` is high (an on-time sample of the filled branch written while its
       antenna was out)
     - 0, in every such cycle
     - 0, in every such cycle
   * - the time base's ``recentre_X`` is high and X's latest found peak was not settled
     - 0
     - 0
   * - a found and settled peak of X, and ``absent_X`` low
     - 1
     - unchanged
   * - the owner's pending set is written, and ``absent_X`` low
     - unchanged
     - ``settled_X`` latched at the run's start, and ``settled_X`` now

A run latches both ``settled`` flags with the gains, so the pending set is ready for a branch only when
the peak that its weights come from was settled and no fade was seen during the run. A fade clears
``ready_X`` at once, and the combiner then keeps the branch out until a later settled peak has gone
through a whole run. The first settled peak after reset makes a branch ready, since ``peak_settled`` is
high from reset, so the start-up runs as before.

The receiver select acts only on the start cycle's loads (gains, phases, ``gA + gB``), on the request
and result of the owner's tracker, and on the write enable of the pending sets. The division's loop, from
the remainder through the compare and subtract with ``gA + gB`` back to the remainder, reads only the
unit's working registers, which hold the owner's values, so no select lies on it.

Arithmetic
~~~~~~~~~~

With branch samples ``sA``, ``sB`` (15 bits) and complex weights ``cA``, ``cB`` (16 bits per part),

``y = floor((cA * sA + cB * sB) / 16384)``

per real and imaginary part, where the four products of each part are added exactly first. The result
is 18 bits signed and cannot overflow. Because the weights are normalized and the sine and cosine are
within 2^-11 of the unit circle, its parts stay below 23,200 in magnitude, so the phase tracker takes
them in 16 bits and asserts that they fit. Two multipliers of two stages each form the eight products over
four cycles.

Antenna fades
-------------

In a car the roof antennas fade often, and riding through the fade of one antenna is what the second
antenna is for. The branch measures the level of its rotated input and lowers its presence flag 64 to
128 inputs (21 to 43 symbols) after its antenna goes, and raises it again as long after the antenna
comes back (timing loop chapter). The flag is stored with each sample in the delay buffer, so it reaches
the combiner together with the samples it describes, whatever the gap. A separate partition output would
run 256 to 508 symbols ahead of them. While the flag is low both loops of the branch coast, and its lock
holds until the third field sync in a row is missed. The correlator's ``peak_settled`` tells whether a
found peak came from a window that opened long enough after the flag rose for the branch's loops to have
settled (timing loop chapter).

Three rules of the receiver act on a fade:

- a branch is dropped on its first on-time sample with the flag low and the other branch keeps its
  single-branch weight of the present field (Combiner),
- a returning branch is taken back at a field boundary, only once the pending set holds weights from a
  settled peak taken since the fade (Weight unit), and
- when no branch has weight, a branch whose lock held is taken back at once at its single-branch weight,
  and the reference moves to a weighted branch when its own antenna goes (Symbol decision).

What the output carries
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Output of a receiver during and after a fade
   :header-rows: 1

   * - antennas out
     - output while out
     - after the return
   * - B, A weighted
     - A alone at ``u_A`` from B's first sample with the flag low, reference A (``RX_STATUS`` 0x25 with
       parity 0)
     - A alone until B is ready and requested, then both from the next field boundary
   * - A (the reference), B weighted
     - B alone at ``u_B`` from A's first sample with the flag low. The next decision makes B the reference
       and B keeps its read pointer (0x4B)
     - B alone until A is ready and requested, then both from the next field boundary, and the decision
       after it hands the reference back to A
   * - both, or the only weighted one
     - no branch weighted from the last flag that falls: the reference's samples pass through unweighted
       with the markers low, and ``RX_STATUS`` [0] is 0
     - the first branch back whose lock held is weighted at its single-branch weight from its first
       sample with the flag high, and becomes the reference by the rule for a reference whose antenna
       is out. The other follows at a field boundary once it is ready
   * - both, and both locks fell
     - as above
     - the receiver starts as after reset: the first branch to lock again becomes the reference and is
       weighted from the next field boundary

A branch that comes back with its lock held stays requested. If its labels slipped while it was out, its
next found peak moves its field sync against the reference's and the time base stops requesting it and
aligns it again, which costs nothing because it has no weight yet. A branch that lost its lock
acquires, locks and is aligned as after reset. Either way the pending set is ready for it only after a
settled peak, so its first weights come from a window in which its pilot loop had settled. Until then
the weight unit keeps the peak from before the fade, for the other branch's two-branch weights too.

The combined scale steps where a branch is dropped or added, because the single-branch weight of the
remaining branch replaces the two-branch ones. With ``field_fast``'s antenna gains the step is +5.0% in
receiver 0 and -5.5% in receiver 1 when B is dropped. We keep the step rather than normalize it away.
Keeping the scale would need the ratio of the two-branch sum to the remaining branch in the sample path,
and a step of 5% is small beside the fading that the equalizer's gain control follows in any case.

Example (``field_fast`` at 40 units, B of both receivers out from field position 2.5 to 3.5): both
branches are weighted from field 3 in the fault-free run. B's flag falls about 130,000 symbols into
field 2, and B is dropped in the same symbol at the read point. B misses field sync 3 and keeps its
lock, so its detector waits for the next alignment (timing loop chapter, Fades). Window 4 finds B's
field sync up to 4 symbols off, which realigns B's labels, and the time base re-centres B on the same
peak. That peak is not settled, because B's settling count of 16 segments starts at the alignment. The
peak of window 5 is, and its weights reach the pending set after the boundary of field 5 (66 to 92
symbols after it if both antennas' field syncs came together, 119 to 145 in receiver 0, where B is 53
symbols later than A, and 39 to 65 in receiver 1, where B is 27 earlier). B is weighted again from field
6. Fields 2 and 3 hold the fade's edges, A alone carries fields 4 and
5, and both carry field 6.

Blocks exempt at the edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output is judged in blocks of 256 symbols counted from each field's first symbol. Let t be the
transmitted symbol at which an antenna goes or comes back, at that antenna. The flag travels with the
samples, so the delay buffer, the combiner and the phase tracker add no exempt symbols, and the weight
change takes effect on the very sample whose flag changed. What is left is the flag's own delay and the
interpolator's reach of about one symbol before t.

.. list-table:: Exempt blocks at each edge of a fade
   :header-rows: 1

   * - edge
     - exempt symbols
     - blocks
     - why
   * - an antenna goes while the other is weighted
     - t - 1 to t + 44
     - the blocks that hold them, 1 or 2
     - up to 43 symbols of noise at two-branch weight before the flag falls, then the scale step
   * - the last weighted antenna goes
     - from t - 1 until a branch is weighted again
     - every block
     - no antenna is present, and the markers are low
   * - an antenna comes back while the other is weighted
     - none
     - 0
     - the branch has weight zero until a field boundary
   * - the only weighted antenna goes, the other branch held and present
     - t - 1 to t + 44
     - the blocks that hold them, 1 or 2
     - as for the first row, and the other branch then runs on its own settled weights
   * - an antenna comes back with no branch weighted, lock held
     - t - 1 to t + 3,543, and if the fade covered a window, up to ``TAPS`` + 260 + 6,656 symbols after
       the field sync of the first found window after the return
     - the blocks that hold them, 14 or 15, more if the fade covered a window
     - up to 43 symbols of pass-through before the flag rises, then the returning branch's pilot phase,
       which coasted through the fade. The pilot gear stays on the tracking gains while the flag is
       low, and on them the model pulls in from a phase step of 160 to 180 degrees at 28 units within
       3,119 symbols (worst of 160 steps), so we allow 3,500 after the flag's rise. A fade that covered
       a window may have moved the branch's labels by the coasting drift, so the markers that the
       branch gives the output can be off until the next found window realigns them. That window
       moves the labels and the markers again, by a symbol in run field-6, and the branch then pulls
       in on the acquisition gains for up to 8 segments (6,656 symbols)
   * - a branch is taken back at a field boundary
     - none
     - 0
     - the weights change with the field's first sample
   * - a weighted branch's antenna delay changes
     - from the change to the decision that stops the request, at most ``TAPS`` + 260 symbols after
       the next field sync
     - the blocks that hold them
     - the branch is read at its old gap until its next found peak moves its field sync

Modes of the field runs
~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench judges whole fields by the case's mode digit and checks the scale of every block
against the first block of the field, so a field in which a branch is dropped can never pass. The modes
therefore judge whole fields, and the field runs' own check judges the fields with edges block by block
with the exempt blocks above. A case generator computes the mode of output field f of a receiver (the
transmitted symbols from field sync f up to field sync f + 1) from the outages of both antennas:

- 0 if an outage of either antenna begins or ends in field f, if any exempt symbol of an edge falls in
  it, or if no branch is weighted at some symbol of it,
- otherwise 3 if both branches are weighted through the whole field, and 1 or 2 if only A or only B is.

A branch is weighted until its antenna goes. If it was the only weighted branch and the other branch is
held and present, the other branch is weighted from the same symbol, so the field holds only the edge's
exempt blocks. A branch is held from the first symbol at which it is weighted, or at which its weights
from a settled peak have landed (below) while it is requested and the other branch is weighted, until
the window at which its lock falls.

After its antenna comes back a branch is weighted again

- with the other branch weighted: from field k or k + 1 by the landing rule below, where k is the later
  of the first field sync after the return whose window gives a found and settled peak and, if the lock
  fell, the field sync whose window gives the lock back,
- with no branch weighted and the branch held (its lock held through the fade): from t + 43, so the
  field of the return is 0, and if the fade covered a window, every field up to the one after the
  first found window after the return is 0,
- with no branch weighted and its lock lost: from field j or j + 1 by the landing rule, where j is the
  later of the field sync whose window gives the lock back and the first one whose window gives a
  settled peak after the return. The branch is not held, so it is never weighted in mid-field.

The landing rule compares the time at which the weights of field sync k reach the pending set with the
reference's boundary of field k at the read point. Both are counted in transmitted symbols from field
sync k. Let ``d_X`` be the returning branch's antenna delay in symbols and ``d_H`` that of the home
branch, the one whose read pointer the time base loaded at home when the receiver last had no reference
(A, unless B locked first). Both branches are read at the home branch's delay plus ``REF_GAP``, so

- the weights land from ``d_X + TAPS + 258`` to ``d_X + TAPS + 284``,
- boundary k comes at ``d_H + REF_GAP``,
- the branch is weighted from field k if ``d_X + TAPS + 284 < d_H + REF_GAP``,
- it is weighted from field k + 1 if ``d_X + TAPS + 258 > d_H + REF_GAP``,
- and otherwise field k is 0 and the branch is weighted from field k + 1.

The 26 symbols of spread are the weight unit's run and its wait for the other receiver. With ``TAPS``
64, ``REF_GAP`` 256 and both delays equal the weights land 66 to 92 symbols after boundary k, so k + 1
holds. A branch that leads the home branch by 66 to 92 symbols lands on the boundary, and one that leads
it by more than 92 is weighted from field k. A case generator needs the antennas' delays for this, with
each antenna's fractional start rounded up for ``d_X`` and down for ``d_H``.

The field after that first found window is 0 even when its blocks are clean, because the window can
move the output's field marker by a symbol, and the locked testbench expects the marker of a judged
field one field after the marker before it. It counts from the marker again after a field of mode 0.

The locked testbench feeds the equalizer port no phase error in a field of mode 0, so the phase
tracker holds its frequency for that field and turns, and it pulls in once the testbench's phase
detector starts at symbol 515 of the next judged field. The equalizer of the chip keeps sending
errors, so this is a property of the testbench, not of the receiver. The block of symbols 512 to 767
of the first judged field after a field of mode 0 is therefore exempt, and the field runs take the
testbench's waveform error on that block alone. Run field-6 saw a step of 17 degrees there (0.481 of
a level rms), with the blocks on either side at 0.20.

Which windows find the field sync, which are settled and when the lock falls follow from the timing loop
chapter's table of the branch after a fade. A window gives a settled peak when it opens 16 segments or
more after the return, or after the alignment that ends the detector's wait. A case should keep its
edges clear of a window that the flag's 21 to 43 symbols could move into or out of the settled state,
since the mode cannot be predicted there.

Phase tracker
-------------

Loop
~~~~

The tracker keeps the phase ``theta`` (24 bits, 2^-24 turn) and turns the combined sample by
``e^(-j 2 pi theta)``. The error ``eqR_phase_err`` (2^-12 turn) is negated, so that a positive error turns
the output forward, and sign-extended to 12 bits for ``pi_filter`` (``ERR_W = 12``, ``OUT_W = 24``,
gains from ``PT_GAIN``). With these widths the proportional step is ``e * 2^-gain_p`` and the integral
step ``e * 2^-gain_i`` in turns, for an error e in turns.

The filter's own output comes two cycles after the error, which is too late for the next sample. The
tracker therefore computes the proportional step itself, with the filter's rounding,

``P = floor((floor(-err * 2^13 / 2^gain_p) + 1) / 2)``,

and uses the filter only for its integrator. For an error in cycle c, P is added to ``theta`` at the end
of cycle c, and the filter's integrator value before its update (the ``integ`` port in cycle c + 1) at
the end of cycle c + 1. Two errors in consecutive cycles add both terms in one cycle. The total step per
error equals the filter's output. ``RX_PHASE`` reads ``theta[23:8]``. While the tracker is off
(``tracker_enable`` 0), ``theta`` and the integrator are held at 0 and the rotation is bypassed.

Rotation
~~~~~~~~

The main rotation asks ``sincos_gen`` for the angle ``theta[23:8]`` in the cycle in which the combiner
takes the branch samples (``comb_start``), so the result arrives with the combined sample
``SINCOS_LATENCY`` cycles later. That angle is the sample's ``theta_used``. With the tracker off the
rotation uses (16384, 0). A change of ``tracker_enable`` acts on a sample's rotation from its
``comb_valid`` cycle and on D from the cycle before its final stage. The rotated sample is

``z = floor((y_i * cos + y_q * sin) / 16384) + j floor((y_q * cos - y_i * sin) / 16384)``

(16 bits signed, below 23,300 in magnitude), from one two-stage multiplier over four cycles: the
products ``y_i * cos``, ``y_q * sin``, ``y_q * cos`` and ``y_i * sin`` are formed in the four cycles after
``comb_valid``, z_i is complete 4 cycles after ``comb_valid`` and z_q 6 cycles after it. The sample's
``theta_used`` moves to the final stage with z_i. Samples are at least 5 cycles apart, so the multiplier
is free for the next sample.

The generator also serves the weight unit's requests (``cophase_request``). Its stages hold a sample for
two cycles, so it must never take inputs in two consecutive cycles (Pilot loop chapter, section Input
spacing). A request is therefore granted only in a cycle in which no combined sample can claim the
generator: no ``comb_start`` in the cycle before, the cycle itself or the cycle after. The tracker knows ``comb_start``
ahead from the time base's read strobe (``read_strobe``), which ``comb_start`` follows by exactly 8
cycles, and keeps the strobes of the last 7 cycles, so that the cycle after is always known. With
combined samples in cycles s and s + n, the free cycles are

.. list-table:: Grant cycles between two combined samples
   :header-rows: 1

   * - spacing n
     - cycles in which a request can be granted
   * - 5
     - s + 2, s + 3
   * - 6
     - s + 2, s + 3, s + 4
   * - 7
     - s + 2, s + 3, s + 4, s + 5

The busy cycles s - 1, s and s + 1 are never more than 3 in a row, so a request waits at most 3 cycles.
While reading is disabled there are no combined samples, and a request is granted in the cycle it is
raised. The result comes 8 cycles after the grant with ``cophase_valid``. The main rotation's request
keeps its cycle, so the loop's latency is unchanged. Assertions check that ``comb_start`` comes exactly 8
cycles after ``read_strobe``, that no two inputs of the generator are less than 2 cycles apart, and that a
grant never meets a ``comb_start``.

The final stage applies what the main rotation has not caught up with. In the cycle before a sample's
final stage the tracker computes

``D = clamp(floor((theta + P) / 256) - theta_used, -255, 255)`` (2^-16 turn),

from ``theta`` and the proportional step P of an error in that same cycle, with the 16-bit difference
read as signed. To keep that cycle short, the tracker registers ``theta - 256 * theta_used`` (24 bits,
modulo 2^24) a cycle ahead from the next value of ``theta``, so the cycle itself adds only P and clamps.
With ``v_X = floor(z_X * 25736 / 2^20)`` (25736 is 2 pi times 4096, 11 bits signed), the final stage
gives

``out_i = sat12(floor((256 * z_i + v_q * D) / 2048))``,
``out_q = sat12(floor((256 * z_q - v_i * D) / 2048))``,

which is ``z * (1 - j 2 pi D / 65536)``, shifted right by 3 and saturated to -2048 to 2047. The clamp
keeps the angle within 2 pi * 255 / 65536 = 0.0244 rad, where the small-angle form is within 3.0e-4
(2^-11.7) of the exact rotation. A step above the clamp reaches the output in part at once and in full
with the next sample's main rotation. While the tracker is off D is 0.

Latency of an error
~~~~~~~~~~~~~~~~~~~

An error at the pin in cycle e is in the port register in cycle e + 1. In that cycle the tracker forms P
and the next D, and the final stage of cycle e + 2 uses them, so the port register of the output holds the
corrected sample in cycle e + 3. Samples are at most 7 cycles apart, so every error reaches the output
within 10 cycles. An assertion in ``phase_tracker`` checks, for every output sample that is not clamped,
that the angle applied (``theta_used + D``) equals ``floor((theta + P) / 256)`` of the cycle before the
final stage, which holds every error up to 3 cycles before the sample leaves the port.

Ports
-----

All four modules have ``core_clk`` and ``core_rst_n`` first. Names with ``a_`` and ``b_`` are per branch.
The weight unit's ports are packed arrays indexed by receiver R.

.. list-table:: ``time_base``
   :header-rows: 1

   * - port
     - dir
     - width
     - connects to
   * - ``combine_enable``
     - in
     - 1
     - ``TOP_CTRL`` [R]
   * - ``ref_gap``
     - in
     - 9
     - ``REF_GAP`` [8:0]
   * - ``a_buf_wr_addr``, ``b_buf_wr_addr``
     - in
     - 9
     - branch ``buf_wr_addr``
   * - ``a_peak_age``, ``b_peak_age``
     - in
     - 12
     - branch ``peak_age``
   * - ``a_locked``, ``b_locked``
     - in
     - 1
     - branch ``locked``
   * - ``a_active``, ``b_active``, ``a_present``, ``b_present``
     - in
     - 1
     - combiner
   * - ``tb_rd_strobe``
     - out
     - 1
     - ``tb_rd_strobe`` of both branches
   * - ``a_rd_load``, ``a_rd_addr``, ``b_rd_load``, ``b_rd_addr``
     - out
     - 1, 9
     - branch ``tb_rd_load``, ``tb_rd_addr``
   * - ``a_acquire``, ``b_acquire``
     - out
     - 1
     - branch ``tb_acquire``
   * - ``a_recentre``, ``b_recentre``
     - out
     - 1
     - weight unit, for one cycle when the moved rule stops requesting the branch
   * - ``a_combine``, ``b_combine``, ``reference_valid``, ``reference_b``
     - out
     - 1
     - combiner
   * - ``a_filled``, ``b_filled``
     - out
     - 1
     - combiner
   * - ``status_reference_b``
     - out
     - 1
     - ``RX_STATUS`` [1]
   * - ``status_delay``
     - out
     - 10
     - ``RX_DELAY``, signed, to be sign-extended
   * - ``status_fill``
     - out
     - 10
     - ``RX_FILL``

.. list-table:: ``combiner``
   :header-rows: 1

   * - port
     - dir
     - width
     - connects to
   * - ``a_out_valid``, ``a_out_i``, ``a_out_q``, and likewise ``b_``
     - in
     - 1, 15, 15
     - branch ``out_valid``, ``out_i``, ``out_q``
   * - ``a_out_seg_sync``, ``a_out_field_sync``, ``a_out_parity``, ``a_out_present``, and likewise ``b_``
     - in
     - 1 each
     - branch markers
   * - ``a_combine``, ``b_combine``, ``reference_valid``, ``reference_b``, ``a_filled``, ``b_filled``
     - in
     - 1
     - time base
   * - ``a_locked``, ``b_locked``
     - in
     - 1
     - the branches' ``locked``, as registered for the time base (clears ``held_X``)
   * - ``pending_single_a_re``, ``pending_single_a_im``, and likewise ``single_b``, ``double_a``, ``double_b``
     - in
     - 16 each, signed
     - the receiver's pending set in ``comb_weight``
   * - ``pending_weight_a``, ``pending_weight_b``
     - in
     - 15
     - the receiver's pending set in ``comb_weight``
   * - ``pending_ready_a``, ``pending_ready_b``
     - in
     - 1
     - the receiver's ready bits in ``comb_weight``
   * - ``a_active``, ``b_active``
     - out
     - 1
     - time base
   * - ``a_present``, ``b_present``
     - out
     - 1
     - time base, and ``RX_STATUS`` [5], [6]
   * - ``a_absent``, ``b_absent``
     - out
     - 1
     - ``comb_weight``, bit R
   * - ``comb_start``
     - out
     - 1
     - phase tracker
   * - ``comb_valid``, ``comb_i``, ``comb_q``, ``comb_seg_sync``, ``comb_field_sync``
     - out
     - 1, 18, 18, 1, 1
     - phase tracker
   * - ``status_locked``, ``status_a_weighted``, ``status_b_weighted``, ``status_parity``
     - out
     - 1 each
     - ``RX_STATUS`` [0], [2], [3], [4]
   * - ``status_weight_a``, ``status_weight_b``
     - out
     - 16
     - ``RX_WEIGHT_A``, ``RX_WEIGHT_B``

.. list-table:: ``phase_tracker``
   :header-rows: 1

   * - port
     - dir
     - width
     - connects to
   * - ``tracker_enable``
     - in
     - 1
     - ``TOP_CTRL`` [2 + R]
   * - ``gain_p``, ``gain_i``
     - in
     - 4
     - ``PT_GAIN`` [3:0], [7:4]
   * - ``phase_valid``, ``phase_err``
     - in
     - 1, 10
     - ``eqR_phase_valid``, ``eqR_phase_err`` after their port register
   * - ``read_strobe``
     - in
     - 1
     - time base ``tb_rd_strobe``
   * - ``comb_start``, ``comb_valid``, ``comb_i``, ``comb_q``, ``comb_seg_sync``, ``comb_field_sync``
     - in
     -
     - combiner
   * - ``cophase_request``, ``cophase_angle``
     - in
     - 1, 16
     - weight unit, bit R of the request
   * - ``cophase_grant``, ``cophase_valid``, ``cophase_cos``, ``cophase_sin``
     - out
     - 1, 1, 16, 16
     - weight unit, index R
   * - ``eq_valid``, ``eq_i``, ``eq_q``, ``eq_seg_sync``, ``eq_field_sync``
     - out
     - 1, 12, 12, 1, 1
     - the ``eqR_`` port registers
   * - ``status_phase``
     - out
     - 16
     - ``RX_PHASE``

.. list-table:: ``comb_weight``
   :header-rows: 1

   * - port
     - dir
     - width
     - connects to
   * - ``a_peak_valid``, ``a_peak_found``, and likewise ``b_``
     - in
     - 2 (one bit per receiver)
     - peak results of branches 2R and 2R + 1
   * - ``a_peak_settled``, and likewise ``b_``
     - in
     - 2
     - ``peak_settled`` of branches 2R and 2R + 1
   * - ``a_peak_phase``, ``a_peak_gain``, and likewise ``b_``
     - in
     - 2 x 16
     - peak results of branches 2R and 2R + 1
   * - ``a_absent``, ``b_absent``
     - in
     - 2
     - combiner R
   * - ``a_recentre``, ``b_recentre``
     - in
     - 2
     - time base R
   * - ``cophase_request``
     - out
     - 2
     - bit R to phase tracker R, at most one bit set
   * - ``cophase_angle``
     - out
     - 16
     - both phase trackers
   * - ``cophase_grant``, ``cophase_valid``
     - in
     - 2
     - phase tracker R
   * - ``cophase_cos``, ``cophase_sin``
     - in
     - 2 x 16, signed
     - phase tracker R
   * - ``pending_single_a_re`` and the other pending parts
     - out
     - 2 x 16, signed
     - combiner R
   * - ``pending_weight_a``, ``pending_weight_b``
     - out
     - 2 x 15
     - combiner R
   * - ``pending_ready_a``, ``pending_ready_b``
     - out
     - 2
     - combiner R

The time base does not use ``buf_rd_addr`` or ``buf_rd_half``, since it keeps its own copy of the read
pointers. They stay available to the testbench.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``a_out_valid`` at the combiner to ``comb_valid``
     - 8
   * - ``comb_start`` to ``comb_valid`` (equal to ``SINCOS_LATENCY``)
     - 8
   * - ``tb_rd_strobe`` at the time base to ``comb_start``
     - 8
   * - ``cophase_request`` to ``cophase_grant``
     - 0 to 3
   * - ``cophase_grant`` to ``cophase_valid``
     - 8
   * - start of a weight run to the pending set, with grant waits kA and kB
     - 95 + kA + kB, at most 101
   * - peak at ``comb_weight`` to the pending set
     - at most 102 with the unit idle, at most 303
   * - ``comb_valid`` to ``eq_valid`` (the final stage, before the port register)
     - 8
   * - ``eqR_phase_err`` at the pin to the first output sample at the pin that carries it
     - 3 to 9, at most 10
   * - midway strobe to the loads of its symbol decision
     - 4
   * - on-time sample at the combiner to the weights that its presence marker sets
     - 0, the sample itself

The fade rules act only in the combiner's weight decision, the weight unit and the time base, so the
phase tracker's loop is unchanged and an equalizer error still reaches the output within 10 cycles.

Size
----

A trial synthesis of release 1.0's RTL (``make synth-top``) gives 2,404 and 2,385 cells for the two weight
units, 548 flops each. Of these, 223 flops per receiver (the last peaks, the due flag and the pending set)
must stay per receiver in the shared unit, which adds the receiver select of 64 gain and phase bits at
the start and of 34 result bits from the trackers, and the owner flag. Each tracker gains 8 flops for the
read strobes and the spacing check and a few gates for its grant.

.. list-table:: Cells as synthesized (``make synth-top``, generator still pipelined)
   :header-rows: 1

   * - unit
     - release 1.0
     - shared unit
   * - weight units (``u_rxR_comb.u_weight``, then ``u_weight``)
     - 4,789 (1,096 flops)
     - 3,284 (772 flops)
   * - combiners without their weight units
     - 9,743
     - 9,480
   * - phase trackers
     - 15,175
     - 15,184
   * - top, own cells
     - 36,909
     - 35,151

With the folded generator of the pilot loop chapter as well, the same synthesis gives 32,838 cells for
the top's own logic, with 2,438 and 2,432 cells in the trackers' generators.

The shared unit saves 1,505 cells and the top 1,758, the rest coming from the combiners' peak inputs and
the gates that synthesis attributes to their neighbours. Gates are counted by the registers they feed.
On both netlists, timed by OpenSTA at the slow corner without wires, the division's path to the
remainder arrives in 4.40 ns against 4.60 ns before, and the start's select reaches ``gA + gB`` in 4.46 ns,
still below the division.

The fade rules add 6 flops to each time base (the snapshot's presence flags and the filled flags), 6 to
each combiner (the sample's presence markers and the present and absent flags) and 10 to the weight unit
(the settled and ready bits and the run's two latched flags). Trial syntheses of the units alone at the
slow corner, with a 7.742 ns clock and no port constraints, and of the top's own logic with the branch
as a black box, give (run fade-4):

.. list-table:: Cells as synthesized, before and after the fade rules
   :header-rows: 1

   * - unit
     - before
     - with the fade rules
   * - ``time_base``
     - 1,609 (273 flops)
     - 1,652 (279 flops)
   * - ``combiner``
     - 4,373 (562 flops)
     - 4,435 (568 flops)
   * - ``comb_weight``
     - 3,104 (769 flops)
     - 3,125 (779 flops)
   * - top, own cells
     - 32,589 (4,565 flops)
     - 32,816 (4,607 flops)

The new logic lies off the units' latest paths, which remain the alignment gap in the time base, the
product sums in the combiner and the division in the weight unit.

Integration
-----------

The receiver relies on these properties of ``vfe_top``:

- every branch output that the receiver uses passes exactly one register, and both branches of a
  receiver are delayed alike, so ``a_out_valid`` and ``b_out_valid`` coincide. This holds for
  ``out_present`` with the other markers and for ``peak_settled`` with the other peak results;
- the time base's outputs pass one register to each branch, the same for both;
- ``eqR_phase_err`` and ``eqR_phase_valid`` pass exactly one port register before ``phase_tracker``;
- ``eq_valid``, ``eq_i``, ``eq_q`` and the markers pass exactly one port register to the pins, which is the
  output register of the final stage. Any further register breaks the 10-cycle bound;
- ``combiner`` and ``phase_tracker`` are wired to each other by the ``comb_`` ports, ``comb_weight`` to
  both trackers by the ``cophase_`` ports and to both combiners by the pending sets;
- the time base's ``tb_rd_strobe`` reaches the combiner as ``comb_start`` exactly 8 cycles later: one top
  register, the branch's input register, the delay buffer's 4-cycle read, the branch's port register and
  the edge-strip register. ``phase_tracker`` asserts it, because its grants rely on it.

The combiner's latency must equal ``SINCOS_LATENCY``; ``phase_tracker`` asserts it.

Verification
------------

``model/receiver.py --selftest`` runs the model against two stand-in branches built on the branch's
delay-buffer model, with the top's registers on both sides. It exits non-zero on any failed check.

.. list-table::
   :header-rows: 1

   * - case
     - check
   * - start-up from reset, B later by 100
     - the first output comes after branch A has written 256 symbols, every strobe spacing is 5, 6 or 7
   * - every case
     - no word that the stand-in's buffer has not written since reset is read from a branch of nonzero
       weight
   * - B later by 100 and earlier by 60 symbols, random errors in 20% of the cycles
     - both buffers deliver the same transmitted symbol whenever both are active; ``RX_DELAY``; weights
       12288 and 4096 for gains 3000 and 1000; every output sample carries every error up to 3 cycles
       before it leaves the port
   * - d = 252, 253, -252, -253 at ``REF_GAP`` 256
     - B is combined at plus and minus 252 and gets ``tb_acquire`` instead at plus and minus 253
   * - B loses lock in mid-field
     - B is dropped on an on-time sample and A keeps the single-branch scale on the same sample
   * - B drifts out of its gap bounds while combined
     - B is dropped and re-centred
   * - A dead, B 300 ppm slow
     - B becomes the reference, every spacing is 5, 6 or 7, and the output rate equals B's rate
   * - single errors every 37 cycles at the largest gains
     - every arrival phase against the sample grid, first carrying sample at the port 3 to 9 cycles
       after the error
   * - ``REF_GAP`` 508, B later by 504, peaks reported 525 symbols after their field sync
     - B is aligned and combined, with ``age_A`` between 1,024 and 2,047 at the aligning decision (1,028)
   * - two receivers on one weight unit with stand-in trackers, 40 peaks at random, two in one cycle and
       one in the start cycle of its own receiver's run
     - every pending set equals the formulas of Weights for the peaks its run took, and every peak's
       weights are written within the bounds of Weight unit (96 and 192 cycles for the two in one cycle,
       287 at worst)
   * - every case
     - no grant within one cycle of a ``comb_start``
   * - B's antenna out for two fields while combined, lock held, an unsettled peak after the return
     - B is dropped on its first sample with the flag low and A keeps the single-branch scale on the
       same sample; the unsettled peak changes no weight; B is weighted again at the first boundary
       after a settled peak's run, and not before
   * - A, the reference, out for two fields while B is combined, A's labels 4 symbols off at the return
     - B becomes the reference on the next decision and keeps its read pointer; A is re-centred, taken
       back after its settled peak and made the reference again
   * - both antennas out, lock held, A back before B
     - no branch weighted and the markers low while both are out; A weighted from its first sample with
       the flag high; B taken back at a field boundary after its settled peak
   * - B's antenna delay grows by 3 symbols while combined, the window that finds the moved field sync
       unsettled
     - B is dropped on the decision after that window's peak, aligned again 3 symbols later and taken
       back at a field boundary after the next window's settled peak, and not before
   * - A's antenna delay grows by 3 symbols while both are combined, A's moved window unsettled
     - A keeps its weight; B is aligned again and taken back at the next field boundary on the weights
       of its own settled window
   * - samples on a grid of 4.02 cycles, held back by up to 3 cycles: ``REF_GAP`` 4 and 508 with B at
       A's delay, and d = 252, -252, 253, -253 at ``REF_GAP`` 256, at start phases at which the reference
       reads its home gap one symbol off
     - once both branches are combined neither is dropped or sent back to acquisition; B is never
       combined at plus and minus 253
   * - samples at exactly 4 cycles, B 252 symbols after and before A with its writes 1 to 3 cycles
       after A's, at each of the 12 start phases of a symbol
     - B is aligned and combined in all 72 runs and never dropped or sent back to acquisition
   * - B out for a field, then A, the only weighted branch, out while B is ready and waits for its
       boundary
     - B is weighted on A's first sample with the flag low, on the pending set, and becomes the
       reference on the next decision
   * - both antennas out until both locks fall, A back before B
     - no branch weighted until A is ready, then A from a field boundary, never in mid-field

The RTL assertions cover the error bound, the latency match of the combiner and ``sincos_gen``, the
proportional step against ``pi_filter``, coinciding branch samples, loads that never meet a strobe or a
requested branch, ``comb_start`` 8 cycles after the read strobe, generator inputs at least 2 cycles apart,
grants away from ``comb_start``, and at most one request of the weight unit at a time. The RTL was
compared with the model cycle by cycle on traces of the same cases in Verilator, and the model was seen
to fail each check of the self-test once on a broken input (``--inject``; ``--inject unwritten`` reads
without the hold after reset). The four-state check of the top sees no unknown equalizer sample once the
hold is in place, and saw unknown samples from cycle 39 without it.

The new checks were seen to fail the same way. With ``--inject grant`` (the grant of release 1.0, which
looks only at the present cycle) 12 of the 13 self-test cases report a grant next to a combined sample,
with ``--inject fresh`` (the limit at 1024) B is never combined at the widest gap, and with
``--inject share`` (the owner's select broken at the commit) the shared unit's pending sets no longer match.
With ``--inject bounds`` (a placed branch kept only within 4 to 508) five of the eight late-sample cases
fail, and with ``--inject keep`` (the re-centring hidden from the weight unit) B's delay step fails, with
B taken back before its first settled peak after the move. With ``--inject skew`` (the age difference
not rounded) B 252 symbols after A is sent back to acquisition in 6 of the 36 write-lag runs.
With the release 1.0 grant in the RTL, the testbench's workload run stops on the tracker's assertion that
two inputs claim the generator, at 356,244 ns.

The locked testbench runs at the design's 64 taps and ``REF_GAP`` 256, so it cannot reach the ages of the
widest setting, and the self-test covers the freshness limit there.

The locked testbench has no fade. Only its dead antennas keep the presence flag low, and they never
lock, so the fade rules change none of its outputs. The fades are covered by the field runs of the
verification page: ``field_fast.fade`` and ``field_fast.long_fade`` (B of both receivers out for one and
three fields), ``field_fast.ref_fade`` (the reference's antenna), ``field_fast.both_fade`` (both antennas
of one receiver), ``field_fast.two_fade`` (two fields at +200 ppm), ``field_fast.fade48`` (48 units),
``field_fast.window_fade`` (a fade that begins inside a correlator window) and ``field_fast.delay_step``
(one antenna's delay steps by a few symbols while both are combined). Their modes follow section Modes
of the field runs, and their own check judges the fields with edges block by block.
