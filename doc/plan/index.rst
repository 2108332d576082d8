Carob-VFE specification
=======================

Carob-VFE is the synchronization and diversity-combining front end of a dual-receiver ATSC 8-VSB
demodulator for a car TV. Receiver 0 serves the viewed channel and receiver 1 the second seat. Each
receiver takes two roof-antenna streams from the down-converter, recovers the carrier and the symbol
timing of each stream, finds each stream's field sync, aligns the two streams in delay, phase and gain,
combines them and hands 12-bit I/Q at T/2 to the equalizer. The design is built on IHP SG13G2 and runs
at 129.15 MHz, twelve times the symbol rate.

The ports and registers are specified in the interface page. This specification describes what lies
behind them, unit by unit, with the arithmetic exact enough for the bit-exact reference model in
``model/``.

.. toctree::
   :maxdepth: 1

   branch
   pilot_loop
   timing_loop
   correlator
   receiver
   control
   physical
   model

Levels
------

The design is hardened at two levels. The branch partition ``vfe_branch`` handles one antenna stream.
It is hardened once and placed four times in the top ``vfe_top``, which also holds the logic of its own.

.. list-table::
   :header-rows: 1

   * - instance
     - receiver
     - antenna
     - orientation
   * - ``u_branch0``
     - 0
     - A
     - R0
   * - ``u_branch1``
     - 0
     - B
     - R0
   * - ``u_branch2``
     - 1
     - A
     - MX
   * - ``u_branch3``
     - 1
     - B
     - MX

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - SDC period
     - use
   * - ``core_clk``
     - 129.15 MHz
     - 7.742 ns
     - every datapath, the register bus master and the top's registers
   * - ``ctrl_clk``
     - 50 MHz
     - 20 ns
     - the configuration packet handler, asynchronous to ``core_clk``
   * - scan clock
     - 25 MHz
     - 40 ns
     - both clock ports in the shift mode

The SDC period is rounded down from 1/129.15 MHz = 7.7429 ns so that the clock is never slower than the
target. The symbol rate is ``core_clk``/12 = 10.7625 MS/s. Each down-converter stream delivers three
samples per symbol, nominally one in every fourth cycle (32.29 MS/s). The branch resamples to T/2, two
samples per symbol, locked to the transmitter, so each receiver delivers one combined sample every 6
cycles on average (21.525 MS/s at a transmitter exactly at ``core_clk``/12). The requirement is at least
21.52 MS/s.

Data flow
---------

In each branch a sample passes, in order, the input registers, the pilot loop (NCO, sine/cosine
generator, complex rotator, phase detector and PI filter), the timing loop (cubic Farrow interpolator,
timing NCO, segment-sync error detector, PI filter and symbol counter) and then, in parallel, the
field-sync correlator and the delay buffer. The correlator finds the field sync once per field and reports
its lag, phase and gain, and the delay-buffer address of the field-sync symbol. The delay buffer holds 512
symbols.

In the top, the time base of each receiver reads both delay buffers of the receiver so that they deliver
the same transmitted symbol in the same cycle. The combiner co-phases and weights the two samples, and the
phase tracker removes the residual phase that the equalizer reports. The configuration handler parses
packets on the ``cfg_`` link in ``ctrl_clk`` and serves every register through a four-phase handshake and
a register bus master in ``core_clk``.

Latency budgets
---------------

.. list-table::
   :header-rows: 1

   * - path
     - requirement
     - design
   * - interpolator input to the timing NCO update it causes
     - at most 15 cycles
     - given in the timing loop chapter
   * - interpolator input to the pilot NCO update it causes
     - at most 15 cycles
     - given in the pilot loop chapter
   * - equalizer phase error at the port to the combined output
     - at most 10 cycles
     - 10 in the worst case, given in the receiver chapter

A cubic interpolator's four taps span 12 cycles of input, so the loop bounds count from the input sample
that completes an error. The testbench checks each bound with an assertion.

Memories
--------

The twelve SRAMs are the kit's single-port memories behind the wrappers ``sram_512x64``
(RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um, the delay buffer) and ``sram_256x32``
(RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um, the even and odd lags of the correlation window).
At the slow corner the 512x64 gives read data 6.4 to 6.6 ns after its clock, which leaves too little of the
cycle after OCV and uncertainty. Read data is therefore captured at the second clock edge after the read,
under a multicycle path of 2, and each wrapper asserts that no access follows a read in the next cycle.
BIST pins are tied inactive and A_DLY is tied to 1. ``scan_en`` blocks A_MEN, so shifting never writes a
memory.

RTL freeze
----------

The RTL is frozen at commit ef8115a, the last change that a report called for (three table reads
that synthesis saw could pass the end of their tables). Every later change to ``rtl/`` needs a
reason from a sign-off or layout report, a review finding or a failing test, stated in its commit
message and in the run record under ``runs/`` that shows it.
