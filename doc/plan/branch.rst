Branch partition
================

The branch partition ``vfe_branch`` takes one down-converter stream and hands its T/2 samples to the
top's time base through a delay buffer. The pilot loop moves the pilot to 0 Hz, the timing loop
resamples to two samples per symbol and labels every symbol, and the field-sync correlator finds the
field sync once per field and reports where it was written in the delay buffer. The time base reads
the delay buffers of both branches of a receiver so that they deliver the same transmitted symbol in
the same cycle. A register file on the register bus holds the branch's configuration and collects its
status. The model ``model/branch.py`` follows the delay buffer, the peak age and the register file of
this chapter cycle for cycle.

Cycles are counted at rising edges. "In cycle c" means held in a register, or on a port, between edge c
and edge c + 1.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - takes
     - gives
   * - ``u_pilot``
     - ``pilot_loop``
     - the registered ``in_`` stream
     - rotated samples at twice the input scale
   * - ``u_timing``
     - ``timing_loop``
     - rotated samples, alignments from the correlator
     - T/2 samples with ``sym_seq``, ``sym_pos``, ``seg_pos`` and ``tracking``, the presence flag for
       both loops, the settling state for the correlator
   * - ``u_corr``
     - ``fs_correlator``
     - on-time samples and their ``sym_seq``
     - window results, alignments, lock, parity, window readback
   * - ``u_dbuf``
     - ``delay_buffer``
     - T/2 samples, markers, the registered ``tb_`` controls
     - the samples read back, the write sequence and the read pointer
   * - ``u_regs``
     - ``branch_regs``
     - the registered ``rb_`` bus, status
     - configuration, bus answers, window reads

The T/2 samples leave the timing loop at 8 times the input scale, so the delay buffer holds them at 16
units of the down-converter input. Their 15 bits are stored and read back unchanged.

Port registers
--------------

Every port except ``core_clk``, ``core_rst_n`` and the scan ports passes exactly one register, placed
beside its pin. Input registers hold ``in_``, ``rb_`` and ``tb_``. Output registers drive ``out_``,
``buf_``, ``peak_``, ``rb_ack``, ``rb_rdata`` and ``locked``. The valid and strobe bits and every output
register are reset. ``out_i`` and ``out_q`` load only with a sample and hold between samples, and the four
markers are high only together with ``out_valid``. ``scan_out`` is driven low in the RTL, since the chains
are stitched in the layout.

The window result passes one more register than the correlator's other outputs. The correlator's
``peak_valid`` is delayed by one cycle, and ``peak_found``, ``peak_lag``, ``peak_phase``,
``peak_gain`` and ``peak_settled`` are captured with it, so all of them and ``peak_age`` change at the pins in the same cycle
as ``peak_valid``.

Delay buffer
------------

Word format
~~~~~~~~~~~

A 512x64 SRAM holds 512 symbols, one word per symbol at address ``sym_seq[8:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 63
     - segment sync
   * - 62
     - field sync
   * - 61
     - field parity
   * - 60
     - signal present
   * - 59:45
     - on-time I
   * - 44:30
     - on-time Q
   * - 29:15
     - midway I
   * - 14:0
     - midway Q

The markers are taken with the on-time sample. Segment sync is set when ``sym_pos`` is 0, and field sync
when ``sym_pos`` and ``seg_pos`` are both 0 and the timing loop is tracking. Field parity is the
``parity`` of the correlator's last ``parity_valid`` (0 after reset), and signal present is the timing
loop's ``signal_present`` (timing loop chapter, Fades). Note that the parity of a field is decided
during its field-sync segment, so the first symbols of a field still carry the parity of the field
before.

Up to release 1.3 bit 60 held the correlator's ``locked``, which the top never used. From revision 2.0
on it holds the presence flag, so that the flag reaches the top's read point with the symbol that it
was measured on, 256 to 508 symbols after the write, where the top needs it to weight the sample. A
separate port would run that far ahead of the samples. The flag lags the antenna by 21 to 43 symbols
(one or two blocks of 64 inputs), so the samples of a fade's first symbols still carry a high flag.

Writing
~~~~~~~

The on-time sample and its markers are held until the midway sample of the same symbol arrives. The
complete word then goes to the write register, with the symbol's 12-bit ``sym_seq``. A midway sample that
does not follow an on-time sample is dropped. The write register drives the SRAM's data pins directly.

Reading
~~~~~~~

The read pointer ``rd`` names the symbol that the next on-time strobe reads, and ``h`` is 1 when the next
strobe reads a midway sample. ``rd_load`` sets ``rd`` to ``rd_addr`` and ``h`` to 0. A strobe with
``h`` = 0 reads the word at ``rd`` from the SRAM, delivers its on-time half and sets ``h``. A strobe
with ``h`` = 1 delivers the midway half of the same word from the SRAM wrapper's capture register, which
holds until the next read is captured, then adds one to ``rd`` and clears ``h``. A strobe in the same
cycle as a load reads the loaded symbol's on-time sample. The SRAM therefore sees one read per symbol.

SRAM access order
~~~~~~~~~~~~~~~~~

The SRAM's request, write enable and address come from registers, so each cycle's access (its slot) is
chosen in the cycle before. The wrapper forbids any access in the slot after a read.

1. An on-time strobe takes the next slot for its read.
2. Otherwise a word in the write register takes the next slot, unless the present slot is a read.
3. Otherwise the next slot is idle.

A word is ready in the cycle after its midway sample and is written in the slot after that, or up to
two slots later when a read takes that slot or the one before it. It cannot wait longer, because on-time
strobes are at least 10 cycles apart. The next word needs two more T/2 samples, and the timing loop emits
at most one T/2 sample per input sample, which arrive at least 4 cycles apart, so words are at least 8
cycles apart. The one-word register therefore never holds a word when the next one arrives. This holds
at one write and one read per 12 cycles with reads 10 to 14 cycles apart and writes on a 4-cycle grid,
and an assertion checks it. A new word arriving while one waits would also change the data of a slot
already granted, so the same assertion covers that hazard.

Pointers
~~~~~~~~

``written_seq`` is the ``sym_seq`` of the last word given a slot, 4095 after reset, and updates at the
edge that starts the slot. ``buf_wr_addr`` is ``written_seq[8:0] + 1``, the next symbol to write, and
is 0 after reset. ``buf_rd_addr`` and ``buf_rd_half`` show ``rd`` and ``h``. A word is in the SRAM by
the first cycle in which ``buf_wr_addr`` shows the address after it at the pin, and a strobe at the pin
in that cycle or later reads the new word.

Peak age
--------

``peak_age`` counts the symbols written since the last found peak's field-sync symbol, whose
delay-buffer address is ``peak_seq[8:0]``. It is ``written_seq - found_seq`` modulo 4096, where
``found_seq`` is the ``peak_seq`` of the last result with ``peak_found``, so it is 0 from the write of
that symbol on and rises by one with every later write. It stays at 4095 once it reaches 4095, and from
reset until the first found result. Because the age is computed from the same ``written_seq`` as
``buf_wr_addr``, ``buf_wr_addr - peak_age`` is always ``found_seq[8:0] + 1``, in every cycle. The
correlator reports a window well under 4,096 symbols after its field-sync symbol is written, so the
difference never wraps.

Register file
-------------

The register map is in the interface page. ``branch_regs`` answers a register access in the cycle after
it sees the request, and a ``CORR_WINDOW`` read in the cycle after the correlator's ``rd_ack``. The read
data of a write's answer is 0. Writes to read-only and unused addresses, ``CORR_WINDOW`` included, are
answered and ignored, and bits that a register does not hold read 0.

.. list-table::
   :header-rows: 1

   * - register
     - drives
     - reset
   * - ``BR_CTRL`` [0], [1]
     - ``loop_closed`` of the pilot loop and of the timing loop
     - 1, 1
   * - ``BR_CTRL`` [2]
     - a one-cycle ``acquire`` to the correlator when written as 1, together with ``tb_acquire``
     - reads 0
   * - ``PILOT_FREQ_LO``, ``PILOT_FREQ_HI``
     - ``freq_start`` = {``PILOT_FREQ_HI`` [7:0], ``PILOT_FREQ_LO``}, and a one-cycle ``freq_load``
       when ``PILOT_FREQ_HI`` is written
     - 0
   * - ``PILOT_GAIN``
     - ``gain_p`` [3:0] and ``gain_i`` [7:4] of the pilot loop
     - 0x00D6
   * - ``TIMING_RATE_LO``, ``TIMING_RATE_HI``
     - ``rate_nominal`` = {``TIMING_RATE_HI`` [7:0], ``TIMING_RATE_LO``}, and a one-cycle ``rate_load``
       when ``TIMING_RATE_HI`` is written
     - 0xAAAAAB
   * - ``TIMING_GAIN``
     - ``gain_p`` [3:0] and ``gain_i`` [7:4] of the timing loop
     - 0x00B9
   * - ``FIELD_SEGMENTS``
     - ``field_segments`` of the timing loop and the correlator
     - 313
   * - ``PEAK_THRESHOLD``
     - ``threshold`` of the correlator
     - 60 x ``TAPS`` (3,840 at 64 taps)

A written value reaches these outputs in the cycle after ``branch_regs`` sees the request, and the load
and acquisition strobes are high in that cycle. The reset values of the gains and the threshold are
those chosen in the loop and correlator chapters.

.. list-table::
   :header-rows: 1

   * - register
     - source
   * - ``BR_STATUS`` [0], [3], [4]
     - the correlator's ``locked`` and ``acquiring``, the timing loop's ``tracking``, as they are
   * - ``BR_STATUS`` [1], ``PEAK_LAG``, ``PEAK_PHASE``, ``PEAK_GAIN``
     - the last window's result, as on the ``peak_`` ports
   * - ``BR_STATUS`` [2]
     - the last parity decision, as written into the delay buffer
   * - ``PEAK_ADDR``
     - ``found_seq[8:0]``, the last found result's field-sync symbol
   * - ``FIELD_COUNT``
     - the correlator's ``field_count``
   * - ``PILOT_FREQ_NOW``, ``TIMING_RATE_NOW``
     - bits 23:8 of ``freq_now`` and ``rate_now``
   * - ``FADE_STATUS`` [0], [1], [2], [3]
     - the timing loop's ``signal_present``, ``faded``, ``waiting`` and ``settled``, as they are

A ``CORR_WINDOW`` read raises ``rd_req`` for one cycle with ``rd_addr`` = ``rb_addr[9:0]``, which holds
until the answer because the bus holds its address. The correlator answers within 17 cycles, and the
ordering against its own SRAM accesses is given in the correlator chapter.

Latencies
---------

Each figure counts from the cycle in which the cause is on the branch's pins to the cycle in which the
effect is on them, or where stated, on the port of a unit inside.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``tb_rd_strobe`` to ``out_valid`` with the sample, in every branch
     - 6
   * - ``tb_rd_strobe`` or ``tb_rd_load`` to ``buf_rd_addr`` and ``buf_rd_half``
     - 3
   * - midway sample on the timing loop's ``t2_`` outputs to ``buf_wr_addr`` and ``peak_age``
     - 3, or 4 or 5 after a read
   * - ``rb_req`` to ``rb_ack`` for a register
     - 3
   * - ``rb_req`` to ``rb_ack`` for ``CORR_WINDOW``
     - 4 plus the correlator's ``rd_ack`` delay, 10 to 21
   * - ``rb_req`` of a write to the new value on a unit's port
     - 2
   * - ``tb_acquire`` to the correlator's ``acquire``
     - 1
   * - correlator's ``peak_valid`` to ``peak_valid`` and ``peak_age`` at the pins
     - 2
   * - correlator's ``locked`` to ``locked``
     - 1

Inside the delay buffer an on-time strobe in cycle n takes slot n + 1, the SRAM reads at the edge that
ends it, the wrapper captures the word at the edge that ends cycle n + 3, and the sample is on the delay
buffer's outputs in cycle n + 4. A midway strobe in cycle n uses the capture register in cycle n + 4 as
well, so both samples have the same latency.

SRAM wrappers
-------------

``sram_512x64`` and ``sram_256x32`` wrap RM_IHPSG13_1P_512x64_c2_bm_bist and
RM_IHPSG13_1P_256x32_c2_bm_bist. A_MEN is ``req`` and not ``scan_en``, so shifting never enables a
memory. A_WEN is ``we`` and A_REN is its inverse, so a write never drives A_DOUT. A_DLY is 1, A_BM is all
ones, and the BIST pins are tied inactive.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - k
     - ``req`` high, the macro samples it at the edge that ends cycle k
   * - k + 1
     - A_DOUT settles, 6.4 to 6.6 ns after the edge at the slow corner
   * - k + 2
     - the capture clock is enabled
   * - k + 3 on
     - ``rdata`` holds the word, until the next read's capture

The capture register loads A_DOUT at the second edge after the macro's read edge, so the path from A_CLK
to it is a multicycle path of 2. Nothing lies between A_DOUT and that register, because it is clocked
through a ``clock_gate`` enabled two cycles after the read instead of through a load multiplexer. Any
access in cycle k + 1 would change A_DOUT before the capture, and each wrapper asserts that there is none.
An access in cycle k + 2 is allowed. The read tracking flops have no reset, since they are loaded in every
cycle and ``req`` is low in reset.

The delay buffer drives every SRAM input straight from a register (A_BM is tied), so the hold delay of
about 1.0 to 1.4 ns that the slow corner needs on the address and data pins is added on register-to-pin
paths without logic, and the delay cells are placed beside the SRAM pins.

``clock_gate`` is the kit's ``sg13g2_slgcp_1`` with SCE on ``scan_en``, so every gated flop is clocked
during shift. ``sync_bit`` is two flops reset to 0. ``reset_sync`` asserts its output with
``rst_n_raw``, releases it at the second ``clk`` edge after ``rst_n_raw`` rises, and passes
``rst_n_raw`` straight through while ``test_mode`` is 1.
