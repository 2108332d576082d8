Carob-VFE interface
===================

This page specifies what is seen at the ports and registers of both levels, ``vfe_top`` and the branch
partition ``vfe_branch``. It is the reference for the testbench. All numbers are two's complement unless
called unsigned, and all core-domain timing is in cycles of ``core_clk`` (7.742 ns).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 129.15 MHz, east edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - control clock, 50 MHz, asynchronous to ``core_clk``, north edge
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``dcK_i``, ``dcK_q`` (K = 0 to 3)
     - in
     - 10 each
     - core
     - down-converter sample of antenna stream K
   * - ``dcK_valid``
     - in
     - 1
     - core
     - sample strobe of stream K
   * - ``eqR_i``, ``eqR_q`` (R = 0, 1)
     - out
     - 12 each
     - core
     - combined T/2 sample of receiver R
   * - ``eqR_valid``
     - out
     - 1
     - core
     - sample strobe of receiver R
   * - ``eqR_seg_sync``
     - out
     - 1
     - core
     - first sample of a segment
   * - ``eqR_field_sync``
     - out
     - 1
     - core
     - first sample of a field-sync segment
   * - ``eqR_phase_err``
     - in
     - 10
     - core
     - phase error from the equalizer
   * - ``eqR_phase_valid``
     - in
     - 1
     - core
     - phase error strobe
   * - ``cfg_data``, ``cfg_valid``
     - in
     - 16, 1
     - ctrl
     - configuration request words
   * - ``cfg_ready``
     - out
     - 1
     - ctrl
     - request word accepted
   * - ``sts_data``, ``sts_valid``
     - out
     - 16, 1
     - ctrl
     - status response words
   * - ``sts_ready``
     - in
     - 1
     - ctrl
     - response word accepted
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     -
     - scan chains: four groups of ``BRANCH_SCAN_CHAINS`` for the partitions, then the top's own

Stream K feeds branch ``u_branchK``. Receiver 0 combines streams 0 (antenna A) and 1 (antenna B), and
receiver 1 combines streams 2 (A) and 3 (B).

Down-converter streams
~~~~~~~~~~~~~~~~~~~~~~

A sample is transferred in each cycle in which ``dcK_valid`` is high. There is no ready. The down-converter
takes three samples per transmitted symbol on a clock of its own and hands them to ``core_clk``,
nominally in exactly every fourth cycle. The loops and the correlator advance once per sample, not per
cycle, so the samples may arrive irregularly within these limits:

.. list-table::
   :header-rows: 1

   * - property
     - limit
   * - spacing of two samples
     - 4 cycles or more
   * - longest run of cycles without ``dcK_valid``
     - 7 cycles, so a spacing of at most 8
   * - jitter
     - every sample arrives 0 to 3 cycles after its place on a regular grid at the stream's mean spacing
   * - long-term rate
     - a mean spacing of 4 to 4.3 cycles, and three samples per transmitted symbol within the timing
       loop's range (timing loop chapter, Rate range and pull-in)

Because no spacing may be shorter than 4 cycles, a stream whose mean spacing is exactly 4 cycles has no
room for jitter: one late sample delays every later one, and the grid moves with it. Jitter therefore
needs a down-converter clock a little slower than a quarter of ``core_clk``. For example, at a mean
spacing of 4.02 cycles (a clock 0.5% slow) a sample held back by 3 cycles is followed by samples 4
cycles apart until the grid has caught up, about 150 samples later. The receivers then deliver two
samples per transmitted symbol at the stream's pace, here 0.5% below 21.525 MS/s, and the time base
stretches one output spacing to 7 cycles about every 17 symbols.

The pilot lies near 0 Hz. The nominal level is 40 input units per 8-VSB level unit, so the symbol levels
+-1, 3, 5 and 7 lie at +-40, 120, 200 and 280 and the pilot at 50. The loops and the correlator are
specified for 28 to 48 units per level unit.

A sample that arrives while the core domain is in reset is dropped. From the first ``core_clk`` edge after
the reset synchronizer's release, the third after ``core_rst_n`` rises, every sample is taken.

Each branch tells a faded antenna from a present one by the absolute level of its stream (timing loop
chapter, Fades). The down-converter's gain must therefore not follow a fade. While an antenna is out,
its stream must carry noise of at most 13 input units rms in each of I and Q (a mean ``|I| + |Q|`` of
at most 21 units), 23 dB under the data at the nominal level. A gain control ahead of the block may
raise its gain in a fade by no more than 6 dB where the noise lies 28 dB under the signal at 48 units
per level unit. A down-converter whose gain control brings the noise up to the nominal level is not
supported, because every branch would then stay present through a fade and be combined on noise.

Equalizer streams
~~~~~~~~~~~~~~~~~

Each receiver delivers one combined T/2 sample on ``eqR_i`` and ``eqR_q`` in each cycle in which
``eqR_valid`` is high. Samples are normally 6 cycles apart. Exactly one spacing becomes 5 or 7 cycles when
the reference buffer's fill drifts by one sample, so the output follows the transmitter's symbol rate. There
is no back-pressure. The first sample of every symbol is the on-time sample and the second the midway
sample. ``eqR_seg_sync`` is high with the on-time sample of the first segment-sync symbol of every
segment, and ``eqR_field_sync`` is high together with it on the first segment of every field. Both markers
stay low while no branch of the receiver is weighted, which is before the first lock and while the
antennas of every weighted branch are out.

The output is the co-phased, weighted sum of the receiver's branches, shifted right by 3 and saturated to
12 bits. A branch whose antenna is out has weight zero, so the output scale steps by a few percent where
a branch is dropped or taken back (receiver chapter, Antenna fades). At the single-branch scale an output unit equals two units of the down-converter input, so a
10-bit input of amplitude X gives an output of amplitude 2X.

``eqR_phase_err`` is a signed phase error in units of 2^-12 turn, taken in each cycle in which
``eqR_phase_valid`` is high. A positive error means the output lags, and the tracker turns the output
forward. Errors may arrive in any cycle. Every combined sample that leaves the port 3 or more cycles after
an error's cycle carries the error's proportional correction, so an error reaches the output at most 10
cycles after it arrives.

Configuration and status links
------------------------------

Both links are 16-bit valid/ready links on ``ctrl_clk``. A word moves in each cycle in which valid and
ready are both high. A sender keeps valid and the word unchanged until the word is taken.

Request packets on ``cfg_``:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - meaning
   * - header
     - 15
     - 1 for a write, 0 for a read
   * -
     - 14:12
     - target: 0 the top, 1 to 4 branches 0 to 3 (``u_branch0`` to ``u_branch3``), 5 to 7 invalid
   * -
     - 11
     - reserved, must be 0
   * -
     - 10:0
     - register address
   * - data (writes only)
     - 15:0
     - write data

Response packets on ``sts_`` always have two words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - meaning
   * - status
     - 15
     - 1 for an error, in which case the request had no effect
   * -
     - 14:0
     - bits 14:0 of the request header
   * - data
     - 15:0
     - read data; for a write, the data written; 0 after an error

An error is returned for an invalid target, a set reserved bit, and a request that needs the core while the
core domain is in reset. If the core domain is reset at any point between the acceptance of a request's
last word and the capture of its answer, the answer is an error too, and the request may or may not have
taken effect.

The handler serves one request at a time. ``cfg_ready`` is high while the handler waits for a header, and
for the data word of a write. It is low from the acceptance of a request's last word until the response's
data word has been taken. Two requests therefore never meet in the crossing, and responses come back in
request order. ``cfg_ready`` and ``sts_valid`` are low while the control domain is in reset.

A request crosses to ``core_clk`` through a four-phase request and acknowledge handshake with its data held
stable. The core side captures the request on the synchronized rising edge of the request, performs one
register bus access, and raises the acknowledge with the answer held stable. The control side captures the
answer on the synchronized rising edge of the acknowledge and then withdraws the request.

Register bus
------------

In the core domain a register bus master serves the top's registers and the four branches. Each branch sees
the bus on its ``rb_`` ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rb_req``
     - in
     - 1
     - one-cycle request strobe, for this branch only
   * - ``rb_we``
     - in
     - 1
     - 1 for a write
   * - ``rb_addr``
     - in
     - 11
     - register address
   * - ``rb_wdata``
     - in
     - 16
     - write data
   * - ``rb_ack``
     - out
     - 1
     - one-cycle answer strobe, for writes too
   * - ``rb_rdata``
     - out
     - 16
     - read data, valid with ``rb_ack``

A branch answers every request, at an unused address too, within 64 cycles. The master issues no new request
to a branch before its answer. ``rb_we``, ``rb_addr`` and ``rb_wdata`` hold from ``rb_req`` until
``rb_ack``. Unused addresses read 0 and ignore writes.

Top registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``TOP_ID``
     - RO
     - 0x5654
     - identification
   * - 0x001
     - ``TOP_CTRL``
     - RW
     - 0x000F
     - [0] receiver 0 combines two branches, [1] receiver 1 likewise, [2] receiver 0 phase tracker on,
       [3] receiver 1 phase tracker on
   * - 0x002
     - ``PT_GAIN``
     - RW
     - 0x0084
     - phase tracker: [3:0] proportional gain shift, [7:4] integral gain shift
   * - 0x003
     - ``REF_GAP``
     - RW
     - 256
     - [8:0] gap in symbols between write and read pointer given to a reference branch when it is first
       read. The other branch is combined while its field sync arrives between 508 - REF_GAP symbols
       before and REF_GAP - 4 symbols after the reference's. With no reference the first branch to lock
       becomes the reference (A if both lock at once), so only 256 gives the same range, 252 symbols
       either way, whichever antenna locks first
   * - 0x010 + 0x10 R
     - ``RX_STATUS``
     - RO
     - 0
     - [0] receiver locked, [1] reference is branch B, [2] branch A weighted, [3] branch B weighted,
       [4] field parity of the last field, [5] branch A present, [6] branch B present. Bits 0, 2, 3, 5
       and 6 describe the last on-time sample. A branch is present when the presence flag stored with
       that sample was high, and never before the branch has written its whole delay buffer since
       reset
   * - 0x011 + 0x10 R
     - ``RX_WEIGHT_A``
     - RO
     - 0
     - weight of branch A, unsigned, 1.0 = 0x4000
   * - 0x012 + 0x10 R
     - ``RX_WEIGHT_B``
     - RO
     - 0
     - weight of branch B, unsigned, 1.0 = 0x4000
   * - 0x013 + 0x10 R
     - ``RX_DELAY``
     - RO
     - 0
     - signed delay of branch B against branch A in symbols, valid while both are weighted
   * - 0x014 + 0x10 R
     - ``RX_PHASE``
     - RO
     - 0
     - phase tracker angle, 2^-16 turn
   * - 0x015 + 0x10 R
     - ``RX_FILL``
     - RO
     - 0
     - reference buffer fill in T/2 samples

Branch registers (targets 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``BR_ID``
     - RO
     - 0x5642
     - identification
   * - 0x001
     - ``BR_CTRL``
     - RW
     - 0x0003
     - [0] pilot loop closed, [1] timing loop closed, [2] write 1 to restart acquisition (reads 0)
   * - 0x002
     - ``PILOT_FREQ_LO``
     - RW
     - 0
     - [15:0] of the 24-bit signed pilot NCO start frequency, 2^-24 turn per input sample
   * - 0x003
     - ``PILOT_FREQ_HI``
     - RW
     - 0
     - [7:0] its bits 23:16. Writing this register loads the start frequency into the loop
   * - 0x004
     - ``PILOT_GAIN``
     - RW
     - see plan
     - [3:0] proportional gain shift, [7:4] integral gain shift, the acquisition gains. From release
       1.3 on, the loop tracks on these shifts plus 1 and plus 1 (at most 15) from 2,048 errors after
       the lock (pilot loop chapter, Level and gear shifting); the register reads as written
   * - 0x005
     - ``TIMING_RATE_LO``
     - RW
     - 0xAAAB
     - [15:0] of the 24-bit unsigned nominal timing NCO step, 2^-24 of an output interval per input
       sample (2/3 is 0xAAAAAB)
   * - 0x006
     - ``TIMING_RATE_HI``
     - RW
     - 0x00AA
     - [7:0] its bits 23:16. Writing this register loads the nominal step into the loop and sets the
       integrator's bounds 4,096 (366 ppm) either side of it
   * - 0x007
     - ``TIMING_GAIN``
     - RW
     - see plan
     - [3:0] proportional gain shift, [7:4] integral gain shift, the acquisition gains. From ECO 1 on,
       the loop tracks on these shifts plus 1 and plus 3 (at most 15) once it has pulled in (timing
       loop chapter, Gear shifting); the register reads as written
   * - 0x008
     - ``FIELD_SEGMENTS``
     - RW
     - 313
     - [9:0] field length in segments (at least 4); taken at the next field boundary
   * - 0x009
     - ``PEAK_THRESHOLD``
     - RW
     - see plan
     - [15:0] least peak magnitude that counts as found
   * - 0x00A
     - ``BR_STATUS``
     - RO
     - 0x0008
     - [0] locked, [1] peak found in the last window, [2] field parity of the last field,
       [3] acquisition, [4] timing loop tracking
   * - 0x00B
     - ``PEAK_LAG``
     - RO
     - 0
     - [8:0] lag of the last peak in the window
   * - 0x00C
     - ``PEAK_PHASE``
     - RO
     - 0
     - phase of the last peak, 2^-16 turn
   * - 0x00D
     - ``PEAK_GAIN``
     - RO
     - 0
     - magnitude of the last peak, unsigned
   * - 0x00E
     - ``PEAK_ADDR``
     - RO
     - 0
     - [8:0] delay-buffer address of the last peak's field-sync symbol
   * - 0x00F
     - ``FIELD_COUNT``
     - RO
     - 0
     - peaks found since reset, wrapping
   * - 0x010
     - ``PILOT_FREQ_NOW``
     - RO
     - 0
     - bits 23:8 of the pilot loop's present frequency
   * - 0x011
     - ``TIMING_RATE_NOW``
     - RO
     - 0xAAAA
     - bits 23:8 of the timing loop's present step
   * - 0x013
     - ``FADE_STATUS``
     - RO
     - 0x0009
     - [0] signal present, [1] faded since the last alignment that followed 32 blocks of signal,
       [2] timing detector waiting for the next alignment, [3] loops settled, so that the next
       window's result will count as settled (timing loop chapter, Fades)
   * - 0x400 to 0x7FF
     - ``CORR_WINDOW``
     - RO
     - \-
     - correlation of lag (address - 0x400) / 2 in the window: even addresses its I, odd its Q (16 bits)

Where a configuration write meets the datapath, the write takes effect in the cycle after the branch
takes it. A gain or control bit is used from the next loop update on, with the loop's tracking
offsets where its gear has switched. ``FIELD_SEGMENTS`` is taken at the next field boundary. A start frequency or nominal step replaces the loop's integrator in one cycle, so the
loop continues from the new value. Address 0x012 stays unused and reads 0.

A readback of ``CORR_WINDOW`` meets the correlator's own use of the same SRAM. The correlator's writes and
its peak read-back always go first. A readback waits for a free SRAM cycle and then returns the SRAM's
content at that time. If a readback and a correlator write to the same lag are due in the same cycle, the
readback returns the new value. During an open window a readback may return either the previous field's or
the present field's value of a lag, depending on whether the correlator has reached that lag. After the
window closes and until the next one opens, every readback returns the present field's value.

Branch partition ports
----------------------

``vfe_branch`` is hardened once and placed four times. Every port except clock, reset and scan is
registered inside the partition next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock, and the top's synchronized core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``BRANCH_SCAN_CHAINS`` each
     - scan
   * - ``in_i``, ``in_q``, ``in_valid``
     - in
     - 10, 10, 1
     - down-converter stream
   * - ``rb_*``
     - in, out
     -
     - register bus, above
   * - ``tb_rd_strobe``
     - in
     - 1
     - read one T/2 sample from the delay buffer
   * - ``tb_rd_load``, ``tb_rd_addr``
     - in
     - 1, 9
     - load the read pointer with a symbol address; the next strobe reads that symbol's on-time sample
   * - ``tb_acquire``
     - in
     - 1
     - return the correlator to acquisition and drop lock
   * - ``out_valid``, ``out_i``, ``out_q``
     - out
     - 1, 15, 15
     - T/2 sample read from the delay buffer, a fixed number of cycles after its strobe (given in the plan), the same in every branch
   * - ``out_seg_sync``, ``out_field_sync``, ``out_parity``, ``out_present``
     - out
     - 1 each
     - the symbol's markers, high with both samples of the marked symbol
   * - ``buf_wr_addr``, ``buf_rd_addr``, ``buf_rd_half``
     - out
     - 9, 9, 1
     - delay-buffer write pointer (next symbol to write), read pointer, and 1 when the next strobe reads a
       midway sample
   * - ``peak_valid``
     - out
     - 1
     - one-cycle strobe when a window's result is ready, 54 cycles after the on-time sample of the
       window's last lag (lag 511)
   * - ``peak_found``, ``peak_lag``, ``peak_phase``, ``peak_gain``
     - out
     - 1, 9, 16, 16
     - the last window's result, held until the next ``peak_valid``
   * - ``peak_settled``
     - out
     - 1
     - the last window opened after the branch's loops had run on signal for 16 segments since its last
       fade, and nothing cleared that before the result; held with the result, 1 after reset
   * - ``peak_age``
     - out
     - 12
     - symbols written since the last found peak's field-sync symbol, saturating at 4095; 0 in the cycle
       in which that symbol's word is written
   * - ``locked``
     - out
     - 1
     - the branch has confirmed lock

The markers in a delay-buffer word are: segment sync (the symbol is the first of the 4 segment-sync
symbols, at the branch's own segment counter), field sync (the symbol is the first of a field-sync segment),
field parity (parity of the field that the symbol belongs to) and signal present (the branch's
presence flag as the symbol was written). Up to release 1.3 the last marker was ``out_locked``, the
lock, which the top did not use. One down-converter input unit
is 16 units of ``out_i`` and ``out_q``, a factor of 2 in the rotator and 8 in the interpolator, whose
response is otherwise 1 at DC.

Scan and test
-------------

In the shift mode both clock ports carry the 25 MHz scan clock and ``scan_en`` and ``test_mode`` are 1.
``test_mode`` takes the raw reset ports around the reset synchronizers. ``scan_en`` keeps every SRAM
from being enabled, so shifting never writes a memory. In the RTL the scan outputs are driven low; the
chains are stitched in the layout.
