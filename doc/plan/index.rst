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
     - 10, given in the timing loop chapter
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

The RTL of release 1.1 is frozen at commit 6d921cb, the last of the area recovery's changes (below,
Size), once the testbench, coverage and mutants passed on it at both levels. Release 1.0's RTL was
frozen at commit ef8115a. Every later change to ``rtl/`` needs a reason from a sign-off or layout
report, a review finding or a failing test, stated in its commit message and in the run record under
``runs/`` that shows it.

Size
----

Both levels are counted here from their synthesized netlists and from their final layouts after
the ECO stage, the partition at the minimum of 64 correlator taps. The flat netlist names only the
registers by unit, so every gate is counted with the unit of the nearest registers that it feeds.
Cells that the layout adds are counted apart by kind, and fill and antenna diodes stay out of the
totals. The two tables are generated by ``scripts/size_table.py`` from the netlists and final DEF
files of route-branch-6 and route-top-6. The planned figures are those of the architecture plan.

.. list-table:: Cells by unit (route-branch-6)
   :header-rows: 1

   * - unit
     - flops
     - cells as synthesized
     - area (um2)
     - cells as placed
     - area (um2)
   * - ``u_pilot.u_sincos`` sine/cosine generator
     - 398
     - 3,641
     - 53,269
     - 3,517
     - 58,130
   * - ``u_pilot.u_rotator`` rotator
     - 226
     - 1,645
     - 24,689
     - 1,531
     - 26,987
   * - ``u_pilot`` pilot loop, the rest
     - 194
     - 1,239
     - 20,096
     - 1,156
     - 22,179
   * - ``u_timing.u_interpolator`` interpolator
     - 752
     - 7,199
     - 99,476
     - 6,919
     - 108,051
   * - ``u_timing.u_weights`` Farrow weights
     - 243
     - 2,128
     - 29,774
     - 2,033
     - 32,588
   * - ``u_timing`` timing loop, the rest
     - 436
     - 2,651
     - 41,778
     - 2,492
     - 46,786
   * - ``u_corr.u_chain`` correlator chain
     - 1,140
     - 4,986
     - 98,041
     - 4,720
     - 112,464
   * - ``u_corr.u_vector`` vectoring unit
     - 1,050
     - 4,719
     - 88,445
     - 4,552
     - 102,338
   * - ``u_corr.u_parity`` parity detector
     - 154
     - 1,336
     - 18,712
     - 1,274
     - 20,408
   * - ``u_corr`` correlator, the rest
     - 556
     - 2,360
     - 43,422
     - 2,239
     - 50,409
   * - ``u_dbuf`` delay buffer
     - 219
     - 581
     - 13,975
     - 539
     - 16,761
   * - ``u_regs`` registers
     - 114
     - 603
     - 9,979
     - 567
     - 11,336
   * - port registers and glue at the level's top
     - 246
     - 588
     - 15,382
     - 548
     - 18,324
   * - tie cells
     -
     -
     -
     - 904
     - 6,561
   * - hold cells
     -
     -
     -
     - 1,347
     - 12,225
   * - clock tree
     -
     -
     -
     - 1,107
     - 21,602
   * - port buffers
     -
     -
     -
     - 207
     - 1,834
   * - repair buffers
     -
     -
     -
     - 3,411
     - 23,847
   * - logic rebuilt by repair
     -
     -
     -
     - 184
     - 1,686
   * - SRAMs or partitions
     -
     - 3
     - 249,079
     - 3
     - 249,079
   * - fill
     -
     -
     -
     - 45,458
     - 319,697
   * - standard cells in all
     - 5,728
     - 33,676
     - 557,039
     - 39,247
     - 694,518
   * - planned, as placed
     -
     -
     -
     - 29,000
     -

.. list-table:: Cells by unit (route-top-6)
   :header-rows: 1

   * - unit
     - flops
     - cells as synthesized
     - area (um2)
     - cells as placed
     - area (um2)
   * - ``u_rx0_tb`` time base, receiver 0
     - 275
     - 1,736
     - 27,192
     - 1,680
     - 30,603
   * - ``u_rx1_tb`` time base, receiver 1
     - 275
     - 1,728
     - 26,962
     - 1,661
     - 30,424
   * - ``u_rx0_comb`` combiner, receiver 0
     - 1,107
     - 7,394
     - 112,480
     - 6,969
     - 124,769
   * - ``u_rx1_comb`` combiner, receiver 1
     - 1,107
     - 7,299
     - 112,017
     - 6,611
     - 121,581
   * - ``u_rx0_pt`` phase tracker, receiver 0
     - 816
     - 7,584
     - 106,445
     - 6,722
     - 110,873
   * - ``u_rx1_pt`` phase tracker, receiver 1
     - 816
     - 7,485
     - 105,796
     - 6,848
     - 112,509
   * - ``u_cfg`` configuration handler
     - 107
     - 416
     - 7,865
     - 392
     - 9,192
   * - ``u_regbus`` register bus master
     - 86
     - 366
     - 6,623
     - 334
     - 7,548
   * - ``u_top_regs`` top registers
     - 38
     - 366
     - 4,852
     - 313
     - 4,990
   * - ``u_core_reset_sync`` core reset synchronizer
     - 2
     - 2
     - 98
     - 2
     - 127
   * - ``u_ctrl_reset_sync`` control reset synchronizer
     - 2
     - 2
     - 98
     - 2
     - 131
   * - port registers and glue at the level's top
     - 566
     - 2,573
     - 46,746
     - 2,306
     - 52,549
   * - tie cells
     -
     -
     -
     - 592
     - 4,296
   * - hold cells
     -
     -
     -
     - 806
     - 9,342
   * - clock tree
     -
     -
     -
     - 945
     - 16,433
   * - port buffers
     -
     -
     -
     - 247
     - 2,673
   * - repair buffers
     -
     -
     -
     - 5,491
     - 45,756
   * - logic rebuilt by repair
     -
     -
     -
     - 3,492
     - 34,241
   * - SRAMs or partitions
     -
     - 4
     - 5,324,795
     - 4
     - 5,324,795
   * - fill
     -
     -
     -
     - 69,399
     - 616,649
   * - antenna diodes
     -
     -
     -
     - 838
     - 4,561
   * - standard cells in all
     - 5,197
     - 36,951
     - 557,175
     - 45,413
     - 718,036
   * - planned, as placed
     -
     -
     -
     - 22,000
     -

Why the levels exceed the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture plan counts about 29,000 cells a partition and 22,000 for the top's own logic, as
placed. It took the correlator at 160 taps, where the partition synthesizes to 43,008 cells
(``runs/synth-branch-1.rst``), so the plan was a third short of what the units need, and the
minimum of 64 taps does not make up for that. Flops are half the partition's cell area and 46% of
the top's.

In the partition, three fully pipelined units give a result every cycle for data that come far
more slowly.
The vectoring unit (4,719 cells, 1,050 flops in 19 stages) serves the peak and its two neighbours
once per field. The sine/cosine generator (3,641 cells) gives one result a cycle for an input sample
every 4 cycles. The interpolator (7,199 cells) holds three 16 by 17 bit multipliers of about 1,650
cells each, which take the I and then the Q products in two of every six cycles, and the Farrow
weights hold a fourth. The correlator chain is 4,986 cells at 64 taps, 78 a tap. The layout adds
5,571 cells net: 3,411 repair buffers, of which 1,554 are the fanout trees of ``scan_en`` and
``core_rst_n`` under the kit's fanout limit of 8 (``runs/size-4.rst``), 1,347 hold cells, 1,107
clock tree cells, 904 tie cells and 207 port buffers, less 1,589 buffers and gates of the netlist
that placement and repair removed.

In the top, each receiver has a combiner of about 7,300 cells (the weight unit 2,383 and two
multipliers 2,930) and a phase tracker of about 7,500 (its own sine/cosine generator 3,719, fully
pipelined like the partition's). The plan's 22,000 is what the two combiners and one tracker take.
The layout adds 8,462 cells net, with 5,491 repair buffers on the long nets of the edge strips and
3,492 gates that timing repair rebuilt on the combiners' and trackers' paths.

Planned size
~~~~~~~~~~~~

With ``TAPS`` at 64, the planned size is what this microarchitecture needs for the specified
function, with nothing added and nothing left out:

.. list-table::
   :header-rows: 1

   * - level
     - architecture plan, as placed
     - as synthesized
     - as placed
   * - branch partition, each of 4
     - 29,000
     - 33,700
     - 38,300 (``runs/size-2.rst``)
   * - top, own logic
     - 22,000
     - 37,000
     - 42,700 (``runs/size-5.rst``)
   * - chip
     - 138,000
     - 171,700
     - 195,800

The layout recovered 962 cells a partition by holding hold repair to a margin of 0.05 ns and
leaving alone the paths that already meet it (``runs/size-2.rst``). The top built on that branch
is 42,704 cells (``runs/size-5.rst``). Sharing the tie cells further (``runs/size-1.rst``), taking
the SRAM clock pins ahead of their launching flops (``runs/size-3.rst``) and placing without the
early repair (``runs/size-4.rst``) gained little or nothing and were not kept.

Area recovery in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 replaces the units that gave a result every cycle where one is needed every 2, 4 or 12
cycles or three times a field. Each change keeps the function bit-exact, and the chapters named below
give its schedule at every spacing the interface allows, its latency, what it holds between uses and
how a reset ends it. The figures are from trial syntheses of the merged RTL (``make synth-branch`` and
``make synth-top``), counted by unit with ``scripts/size_table.py``.

.. list-table::
   :header-rows: 1

   * - change
     - unit
     - cells as synthesized, 1.0
     - cells as synthesized, 1.1
   * - An iterative vectoring CORDIC, one iteration stage for all eleven iterations, a vector every 12
       cycles, the neighbours held in 48 flops in the correlator (correlator chapter). The window result
       comes 52 cycles after lag 511's on-time sample in place of 35.
     - ``u_corr.u_vector``
     - 4,719
     - 1,627
   * - Two 18 by 17 bit multipliers for the six interpolation products and the Farrow weights' two, in
       the eight slots after each input (timing loop chapter). The loop latency rises from 9 to 10
       cycles, and the T/2 output leaves 8 cycles after the completing input in place of 6.
     - ``u_timing.u_interpolator``, ``u_timing.u_weights``
     - 9,327
     - 6,560
   * - The partition's sine/cosine generator folded in place, a start step and three stages that each
       hold a sample two cycles, latency 8 and a sample every 2 cycles at most (pilot loop chapter).
     - ``u_pilot.u_sincos``
     - 3,641
     - 2,367
   * - The same generator in each phase tracker, whose weight requests are granted only where no
       combined sample starts within a cycle, known from the read strobe 8 cycles ahead (receiver
       chapter).
     - ``u_rxR_pt.u_sincos``
     - 3,782 each
     - 2,438 each
   * - One weight unit for both receivers, between them in the top, the receiver not served last first
       (receiver chapter).
     - ``u_weight``
     - 2,404 + 2,385
     - 3,284

A partition goes from 33,676 to 26,734 cells as synthesized and the top's own logic from 36,951 to
32,813. The partition's correlator chain, the timing loop's remaining datapath and the top's two
combiners and phase trackers, at their specified widths, are what still lies above the architecture
plan.
