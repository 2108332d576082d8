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
phase tracker removes the residual phase that the equalizer reports. A branch whose antenna has faded
gets weight zero, known from the presence flag that each delay-buffer word carries, and the receiver
runs on the other antenna until it is back. The configuration handler parses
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
files of route-branch-9 and route-top-9, the layouts of release 1.1 (``runs/route-9.rst``). The
planned figures are those of the architecture plan. Release 1.0's tables (route-branch-6 and
route-top-6) are in the specification of commit 80c2c9f.

.. list-table:: Cells by unit (route-branch-9)
   :header-rows: 1

   * - unit
     - flops
     - cells as synthesized
     - area (um2)
     - cells as placed
     - area (um2)
   * - ``u_pilot.u_sincos`` sine/cosine generator
     - 236
     - 2,367
     - 33,572
     - 2,284
     - 36,322
   * - ``u_pilot.u_rotator`` rotator
     - 226
     - 1,635
     - 24,790
     - 1,515
     - 27,045
   * - ``u_pilot`` pilot loop, the rest
     - 194
     - 1,243
     - 20,218
     - 1,164
     - 22,303
   * - ``u_timing.u_interpolator`` interpolator
     - 709
     - 6,190
     - 87,563
     - 5,880
     - 95,320
   * - ``u_timing.u_weights`` Farrow weights
     - 101
     - 370
     - 7,359
     - 354
     - 8,687
   * - ``u_timing`` timing loop, the rest
     - 436
     - 2,618
     - 41,428
     - 2,477
     - 46,554
   * - ``u_corr.u_chain`` correlator chain
     - 1,140
     - 4,986
     - 98,402
     - 4,709
     - 112,484
   * - ``u_corr.u_vector`` vectoring unit
     - 124
     - 1,627
     - 20,080
     - 1,554
     - 21,332
   * - ``u_corr.u_parity`` parity detector
     - 154
     - 1,294
     - 18,322
     - 1,236
     - 20,033
   * - ``u_corr`` correlator, the rest
     - 606
     - 2,626
     - 47,697
     - 2,474
     - 55,140
   * - ``u_dbuf`` delay buffer
     - 219
     - 582
     - 13,904
     - 544
     - 16,776
   * - ``u_regs`` registers
     - 114
     - 601
     - 10,023
     - 564
     - 11,385
   * - port registers and glue at the level's top
     - 246
     - 595
     - 15,406
     - 549
     - 18,335
   * - tie cells
     -
     -
     -
     - 700
     - 5,080
   * - hold cells
     -
     -
     -
     - 401
     - 4,534
   * - clock tree
     -
     -
     -
     - 1,242
     - 13,720
   * - port buffers
     -
     -
     -
     - 207
     - 1,629
   * - repair buffers
     -
     -
     -
     - 2,986
     - 20,826
   * - logic rebuilt by repair
     -
     -
     -
     - 69
     - 666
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
     - 38,995
     - 284,121
   * - antenna diodes
     -
     -
     -
     - 2
     - 11
   * - standard cells in all
     - 4,505
     - 26,734
     - 438,764
     - 30,909
     - 538,171
   * - planned, as placed
     -
     -
     -
     - 29,000
     -

.. list-table:: Cells by unit (route-top-9)
   :header-rows: 1

   * - unit
     - flops
     - cells as synthesized
     - area (um2)
     - cells as placed
     - area (um2)
   * - ``u_rx0_tb`` time base, receiver 0
     - 275
     - 1,740
     - 27,131
     - 1,709
     - 30,760
   * - ``u_rx1_tb`` time base, receiver 1
     - 275
     - 1,754
     - 27,229
     - 1,697
     - 30,741
   * - ``u_weight`` weight unit, both receivers
     - 772
     - 3,278
     - 59,828
     - 3,072
     - 69,245
   * - ``u_rx0_comb`` combiner, receiver 0
     - 559
     - 4,911
     - 68,354
     - 4,535
     - 74,062
   * - ``u_rx1_comb`` combiner, receiver 1
     - 559
     - 4,921
     - 68,423
     - 4,736
     - 75,642
   * - ``u_rx0_pt`` phase tracker, receiver 0
     - 662
     - 6,336
     - 87,585
     - 6,126
     - 97,018
   * - ``u_rx1_pt`` phase tracker, receiver 1
     - 662
     - 6,217
     - 86,509
     - 6,025
     - 96,561
   * - ``u_cfg`` configuration handler
     - 107
     - 413
     - 7,898
     - 394
     - 9,250
   * - ``u_regbus`` register bus master
     - 86
     - 365
     - 6,646
     - 324
     - 7,497
   * - ``u_top_regs`` top registers
     - 38
     - 348
     - 4,714
     - 339
     - 5,182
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
     - 2,526
     - 46,443
     - 2,411
     - 54,417
   * - tie cells
     -
     -
     -
     - 526
     - 3,817
   * - hold cells
     -
     -
     -
     - 600
     - 6,479
   * - clock tree
     -
     -
     -
     - 796
     - 14,138
   * - port buffers
     -
     -
     -
     - 279
     - 2,587
   * - repair buffers
     -
     -
     -
     - 5,553
     - 45,012
   * - logic rebuilt by repair
     -
     -
     -
     - 560
     - 6,058
   * - SRAMs or partitions
     -
     - 4
     - 4,549,877
     - 4
     - 4,549,877
   * - fill
     -
     -
     -
     - 91,694
     - 962,864
   * - antenna diodes
     -
     -
     -
     - 787
     - 4,284
   * - standard cells in all
     - 4,565
     - 32,813
     - 490,955
     - 39,686
     - 628,724
   * - planned, as placed
     -
     -
     -
     - 22,000
     -

Why the levels exceed the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture plan counts about 29,000 cells a partition and 22,000 for the top's own logic, as
placed, 138,000 for the chip. It took the correlator at 160 taps, where release 1.0's partition
synthesized to 43,008 cells (``runs/synth-branch-1.rst``), so the plan was short of what the units
need, and the minimum of 64 taps does not make up for that.

As synthesized, release 1.1 comes to 4 x 26,734 + 32,813 = 139,749 cells, within 1.3% of the
plan's chip. The layout adds the rest. A partition gains 4,175 cells net: 2,986 repair buffers (in
release 1.0 the fanout trees of ``scan_en`` and ``core_rst_n`` under the kit's fanout limit of 8 were
about half of them, ``runs/size-4.rst``), 1,242 clock tree cells, 700 tie cells, 401 hold cells and 207 port
buffers, less the buffers of the netlist that placement and repair removed. The top gains 6,873:
5,553 repair buffers, most of them on ``scan_en``, the core reset and the long nets of the edge
strips (``runs/repair-top-1.rst``), 796 clock tree cells, 600 hold cells, 560 gates rebuilt by repair
and 279 port buffers. What is left above the plan is the correlator chain (4,986 cells at 64 taps,
78 a tap), the interpolator's two multipliers and the top's two combiners and phase trackers at
their specified widths.

Planned size
~~~~~~~~~~~~

With ``TAPS`` at 64, the planned size is what this microarchitecture needs for the specified
function, with nothing added and nothing left out:

.. list-table::
   :header-rows: 1

   * - level
     - architecture plan, as placed
     - release 1.0, as placed
     - release 1.1, as synthesized
     - release 1.1, as placed
   * - branch partition, each of 4
     - 29,000
     - 38,285
     - 26,734
     - 30,909 (route-branch-9)
   * - top, own logic
     - 22,000
     - 42,704
     - 32,813
     - 39,686 (route-top-9)
   * - chip
     - 138,000
     - 195,844
     - 139,749
     - 163,322

Release 1.0 recovered 962 cells a partition in the layout by holding hold repair to a margin of
0.05 ns and leaving alone the paths that already meet it (``runs/size-2.rst``). Sharing the tie
cells further (``runs/size-1.rst``), taking the SRAM clock pins ahead of their launching flops
(``runs/size-3.rst``), placing without the early repair (``runs/size-4.rst``) and planned buffer
trees for ``scan_en`` and the core reset (``runs/repair-top-1.rst``) gained little or nothing and
were not kept.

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

A partition goes from 33,676 to 26,734 cells as synthesized and from 38,285 to 30,909 as placed, and
the top's own logic from 36,951 to 32,813 as synthesized and from 42,704 to 39,686 as placed. The
chip comes to 163,322 cells as placed, 32,522 fewer than release 1.0 and still 18% above the
requirements' 138,000.
