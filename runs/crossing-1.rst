crossing-1: the configuration crossing under control and core resets
=====================================================================

A configuration request crosses from ``ctrl_clk`` to ``core_clk`` through one four-phase handshake
(Configuration path, resets and top integration, Crossing). The handler loads the request data and
lowers ``req_n`` at the launch edge, the master sees ``req_n`` through its two-flop synchronizer,
captures the data into its bus registers and raises one request strobe to the target. Neither side's
reset clears the request data, so a write that crosses is the write that was launched. Design review
row E9 leaves open whether a control reset during a write's crossing delivers the write. Delivery
matters because a write of ``PILOT_FREQ_HI`` or ``TIMING_RATE_HI`` loads a loop, so it must arrive whole
and once, or not at all. This run answers the row at the RTL with a unit bench of the two units and
shows where the boundary lies.

The bench
---------

``tests/unit/crossing_tb.sv`` joins ``cfg_handler`` and ``regbus_master`` as ``vfe_top`` does, with
both ``reset_sync`` instances, and drives the raw reset pins. ``ctrl_clk`` runs at 20 ns and
``core_clk`` at 7.742 ns. The core clock starts at an odd number of picoseconds, so its edges never
meet a control clock edge or a reset edge and the phase between the clocks walks through every value.
A stand-in for the top registers and the four branches answers each strobe after 1 to 64 cycles with
random read data.

Each trial sends a request on ``cfg_``, pulls one reset pin low at an offset after the request's last
word is taken, and then sends two more requests, the first of them from the first cycle after the
reset. The control reset falls 0 to 35 ``ctrl_clk`` periods after the last word and the core reset 0
to 95 ``core_clk`` periods after it, each at a random point inside its period. The reset is held for
the minimum length of the control chapter (40 ns and 60 ns) in half of the trials and for up to twice
that in the others. Each offset gets 50 trials a seed, four in five of them writes. ``sts_ready`` is high
always, 70% or 30% of the time. The 1,200 trials without a reset each seed include bad requests. The
unit notes list the bench's checks. In short, a request must reach the register bus at most once,
with its own target, address and data, at the fourth ``core_clk`` edge after the launch, and every
answer must be good or an error where the reset rules allow one.

``rb_we`` is a register that holds from one capture to the next, so it does not pulse. A write reaches
its target as the one-cycle ``top_req`` or ``branch_req`` with ``rb_we`` high, and the bench counts those
strobes as deliveries.

Where the write stops being delivered
-------------------------------------

The control reset raises ``req_n`` at once, through the handler's asynchronous reset. The master's
synchronizer samples ``req_n`` at every ``core_clk`` edge, and the first flop decides. If the first
``core_clk`` edge after the launch edge comes before the reset, that flop holds 0. The master then
captures the request at the third edge after the launch, the target takes the strobe at the fourth,
and the access is completed on the launched data, with the handler already in reset. If the reset
comes first, the master never sees the request. A write is therefore on its way from the first
``core_clk`` edge after the launch, which falls 0 to 7.742 ns after the launch edge. Because the launch
comes at the first ``ctrl_clk`` edge after the last word at the earliest, a control reset within the
next ``ctrl_clk`` period always stops the write, one in the period after that delivers it about four
times in five, and a later one always delivers it.

Under a core reset the write is delivered if the reset begins after the fourth ``core_clk`` edge after
the launch. The answer is an error if the reset begins before the ``ctrl_clk`` edge that first samples
``ack`` high. Between the two, the write has taken effect and the answer is an error, as the interface
page allows. A core reset that begins before the launch does not stop the launch, because the
handler's synchronized ``idle`` is still high for two edges. The handler then withdraws the request
when it sees ``core_down``, and the master, which waits after its reset to see ``req_n`` high, never
serves it.

.. list-table:: Writes under test by reset offset, seeds 1 to 3 together
   :header-rows: 1

   * - reset
     - offset after the last word
     - writes
     - delivered
     - good answers
     - error answers
     - no answer (cut by the reset)
   * - control
     - 0 ``ctrl_clk`` periods
     - 114
     - 0
     - 0
     - 0
     - 114
   * - control
     - 1
     - 121
     - 99
     - 0
     - 0
     - 121
   * - control
     - 2 and 3
     - 241
     - 241
     - 0
     - 0
     - 241
   * - control
     - 4 to 11
     - 954
     - 954
     - 264
     - 0
     - 690
   * - control
     - 12 to 35
     - 2,879
     - 2,879
     - 2,718
     - 0
     - 161
   * - core
     - 0 to 4 ``core_clk`` periods
     - 611
     - 0
     - 0
     - 611
     - 0
   * - core
     - 5
     - 123
     - 12
     - 0
     - 123
     - 0
   * - core
     - 6
     - 117
     - 101
     - 0
     - 117
     - 0
   * - core
     - 7 and 8
     - 235
     - 235
     - 4
     - 231
     - 0
   * - core
     - 9 to 67
     - 7,110
     - 7,110
     - 6,413
     - 697
     - 0
   * - core
     - 68 to 95
     - 3,371
     - 3,371
     - 3,371
     - 0
     - 0

Error answers under a core reset last to offset 67, where the stand-in took up to 64 cycles. Answers
cut by a control reset last to offset 31, where ``sts_ready`` was high 30% of the time. Every delivered
write came at the predicted edge with its own target, address and data, and no write was delivered
twice, after its withdrawal or without a launch. The closest resets on either side of the deciding
edge were as close as 11 ps, so the boundary is exact in the simulation:

.. list-table:: Results by seed
   :header-rows: 1

   * - seed
     - trials
     - ``ctrl_clk`` cycles
     - control reset: writes delivered, lost
     - closest delivered and lost (ps from the first ``core_clk`` edge after the launch)
     - core reset: writes delivered, lost
     - closest delivered and lost (ps from the fourth ``core_clk`` edge)
     - next request 1 to 3 periods after the core reset: good, error
   * - 1
     - 7,800
     - 460,056
     - 1,405, 43
     - +43, -399
     - 3,592, 241
     - +259, -11
     - 675, 889
   * - 2
     - 7,800
     - 459,131
     - 1,395, 45
     - +183, -267
     - 3,617, 253
     - +57, -129
     - 720, 922
   * - 3
     - 7,800
     - 459,223
     - 1,373, 48
     - +315, -507
     - 3,620, 244
     - +83, -93
     - 685, 910

The lost writes under a control reset include those whose reset came before the launch (38, 37 and
39). In the window from the first ``ctrl_clk`` edge after ``core_rst_n`` rises to 3 periods after it,
the next request got either answer, and every error there had no effect. Every request from 3 periods
on, and every request after a control reset, was delivered once and answered correctly. cfg_ready rose
at the third edge after every control reset.

The runs were made on commit 537e57f::

    make unit-tests           # the seven benches at seed 1
    make unit-seeds           # seeds 1 to 3
    make unit-negative
    make eco1-unit-tests      # from ECO 1's patched copy, whose crossing is unchanged
    make eco1-unit-negative

The bench's log, with the table by offset, and its list of trials are build/unit/crossing.log and
build/unit/crossing.trials, and build/unit/seed-N holds those of each seed.

.. list-table:: Run times, one run at a time
   :header-rows: 1

   * - target
     - time
   * - ``make unit-crossing``
     - 6 to 7 s (vectors, compile and simulation)
   * - ``make unit-tests``
     - 67 s, the seven benches
   * - ``make unit-negative``
     - 95 s, 12 breaks
   * - ``make unit-seeds``
     - 161 s, 21 runs
   * - ``make eco1-unit-tests``
     - 131 s, the eight benches of the copy
   * - ``make eco1-unit-negative``
     - 803 s, 30 breaks, the crossing's as crossing-25 to crossing-29

Negative runs
-------------

``negative.py`` breaks the crossing five ways, and the bench failed on each. The first complaint of
each run::

    crossing-7  the master idle straight after a core reset, without first seeing the request withdrawn
      crossing: cycle 120: trial 1: request 3 reached the register bus twice
    crossing-8  a launched request held through the control reset rather than withdrawn
      crossing: cycle 44: trial 0: request not withdrawn by the control reset
    crossing-9  the request withdrawn one cycle after the launch, without waiting for the acknowledge
      crossing: cycle 21: trial 0: request 0 withdrawn before its acknowledge
    crossing-10  the acknowledge dropped after one cycle, without waiting to see the request withdrawn
      crossing: cycle 45: trial 0: request 0 reached the register bus twice
    crossing-11  the request data loaded in every cycle rather than at the launch
      crossing: cycle 20: trial 0: request data changed away from a launch

The last break changes nothing that a zero-delay simulation can see at the master. The handler's
header register changes only while it waits for a header, and by then the master has captured the
previous request. The bench catches it only through its check of the control chapter's rule that the
request data is loaded at the launch alone. The first version of that check looked for ``req_n``
falling between two edges and failed the unbroken RTL on 50 trials of seed 1, those whose control
reset came in the period after the launch edge and raised ``req_n`` again. It now counts launches.

What is not checked
-------------------

The simulation has no metastability, so the deciding edge is exact. In silicon a ``req_n`` edge within
the setup and hold window of the synchronizer's first flop can be taken at that edge or the next one,
and a control reset near it may or may not stop the write. The data is held from the launch, so the
write is still whole or absent. The bench leaves out both resets together, a control reset while a
request is being received, test mode, the master's time-out and the real top registers and branches.
Design review row E9 still reads "not covered".
