Configuration path, resets and top integration
==============================================

The configuration path lets the host read and write every register of the design over the 16-bit
``cfg_`` and ``sts_`` links on ``ctrl_clk``. The packet handler ``cfg_handler`` parses one request at a
time in the ``ctrl_clk`` domain. A request that needs the core crosses to ``core_clk`` through one
four-phase handshake, and the register bus master ``regbus_master`` performs exactly one access on the
register bus, to the top's registers ``top_regs`` or to one of the four branches. The answer comes back
through the same handshake and leaves on ``sts_`` as a two-word response. The packet format, the
response format and the register maps are in the interface page. This chapter gives the timing, the
crossing, the reset behaviour and the way ``vfe_top`` is put together.

Cycles are counted at rising edges. Edge ``e`` is the ``ctrl_clk`` edge at which the last word of a
request is taken (``cfg_valid`` and ``cfg_ready`` both high just before it), and ``e + k`` is the k-th
``ctrl_clk`` edge after it.

Packet handler
--------------

The handler has six states. It waits for a header (``cfg_ready`` high), for the data word of a write
(``cfg_ready`` high), checks the request, serves it through the crossing, and sends the status word and
then the data word of the response.

.. list-table::
   :header-rows: 1

   * - state
     - ``cfg_ready``
     - ``sts_valid``
     - leaves when
   * - header
     - 1
     - 0
     - a word is taken: to data if its bit 15 is 1, else to check
   * - data
     - 1
     - 0
     - a word is taken: to check
   * - check
     - 0
     - 0
     - the request is bad or the core is seen in reset (to status, error), or the crossing is free
       (to request, the request is launched)
   * - request
     - 0
     - 0
     - the core is seen in reset (to status, error), or the acknowledge is seen (to status, answer
       captured)
   * - status
     - 0
     - 1
     - the status word is taken: to answer
   * - answer
     - 0
     - 1
     - the data word is taken: to header

``cfg_ready``, ``sts_valid`` and ``sts_data`` are registers that drive their pins directly. A word on
``cfg_data`` is loaded into the handler's header or write-data register at the edge that takes it, so
the link pins see one register each. ``cfg_ready`` has to fall at the very edge that takes a request's
last word, so its next value looks at the ``cfg_valid`` pin and at bit 15 of the ``cfg_data`` pin through
two gates. Likewise ``sts_valid`` and ``sts_data`` step to the next word at the edge where the
``sts_ready`` pin is high. Both paths sit in the 10 ns that the link budget leaves inside the block.

Whether a request has a data word depends on bit 15 of its header alone, so a bad write is still two
words long. A request is bad when its target is 5, 6 or 7 or when its reserved bit 11 is set. It gets an
error status without touching the crossing.

.. list-table:: Timing of one request
   :header-rows: 1

   * - event
     - edge
   * - ``cfg_ready`` low
     - from ``e``
   * - status word of a bad request, or of one whose core is seen in reset at the check
     - ``sts_valid`` high from ``e + 1``
   * - request launched (the crossing is free and the core is up)
     - ``e + 1`` at the earliest
   * - status word of a core access launched at ``e + 1``, whose target answers k cycles after
       ``rb_req``
     - from ``e + 3 + ceil(x / 20 ns)``, where ``ack`` rises x after the launch edge and
       (k + 4) T < x <= (k + 5) T, T = 7.742 ns
   * - data word
     - from the edge that takes the status word
   * - ``sts_valid`` low and ``cfg_ready`` high
     - from the edge that takes the data word

For the top registers (k = 1) this gives ``e + 5`` or ``e + 6``, depending on the phase of the two
clocks. A branch answering in 7 cycles gives ``e + 8``, and one answering in 64 cycles ``e + 30``. A
metastable sample in a synchronizer can add one edge at each crossing. The launch happens at ``e + 1``
unless the previous request's return to zero is still under way. A new header can be taken one cycle
after the previous response's data word. The response
words are those of the interface page. The status word carries the error bit and bits 14:0 of the
header. The data word is the read data, the write data for a write, and 0 after an error. The write data
in a write response is the handler's own copy of the data word.

The core answers with an error too when the register bus times out (see below). That error means the
target did not answer in time, and a write may then have taken effect.

Crossing
--------

The crossing is one four-phase handshake. The request line is active low so that a synchronizer held in
reset shows a request that may still be pending. Two further core-domain flags tell the handler when the
crossing is free and when the core is in reset.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - reset value
     - meaning
   * - ``req_n``
     - handler
     - 1
     - 0 while a request is being served
   * - request data
     - handler
     - none
     - write bit, target, address and write data; loaded only at the launch, while the crossing is free
   * - ``ack``
     - master
     - 0
     - 1 from the answer until the master sees ``req_n`` high
   * - ``idle``
     - master
     - 0
     - 1 while the master waits for a request and holds no answer
   * - ``core_down``
     - master
     - 1
     - 1 while the core domain is in reset, 0 from the third ``core_clk`` edge after its release
   * - answer data
     - master
     - none
     - read data and error bit; loaded only before ``ack`` rises, held while it is high

Every single-bit signal passes a two-flop ``sync_bit`` in the receiving domain. The request and answer
data have no reset, so neither side's reset can change them while the other side may sample them.

The handler launches a request only when its synchronized ``idle`` is 1. It then loads the request data
and drives ``req_n`` low in the same edge. The master waits in its
idle state until its synchronized ``req_n`` is 0, captures the request data into its own bus registers at
that edge, and performs one access. When the access is answered it loads the answer data and raises
``ack`` one edge later. The handler captures the answer at the edge that sees the synchronized ``ack``
high and raises ``req_n`` at that edge. The master drops ``ack`` and returns to idle at the edge that sees
the synchronized ``req_n`` high. The handler does not wait for the return to zero before it sends the
response. Its next launch waits for ``idle`` instead.

The master drops ``ack`` and raises ``idle`` at the same edge, and a metastable sample can make the
handler see the new ``idle`` one edge before the old ``ack`` has left its synchronizer. The handler
looks at ``ack`` only from the edge after the launch, by which time that synchronizer holds the new
value, so a stale acknowledge is never taken for the next request's answer.

After its own reset the master does not go idle until it has seen ``req_n`` high through its
synchronizer. Its synchronizer resets to 0, which reads as a pending request, so a request that was
raised before a core reset is never served after it. The handler's synchronizers reset to 0 too, which
reads as "not idle" and "core up". The handler therefore waits after its own reset until the two flops
have sampled the real ``idle``, and by then the ``core_down`` flag is real as well.

Register bus master
-------------------

The master decodes target 0 to ``top_regs`` and targets 1 to 4 to ``u_branch0`` to ``u_branch3``.
Targets 5 to 7 never reach it. At the capture edge it loads ``rb_we``, ``rb_addr`` and ``rb_wdata``,
which are shared by all five targets and held until the next capture, and raises the one-cycle
``rb_req`` of the selected target. Answers pass one register in the master. Only the selected target's
``rb_ack`` and ``rb_rdata`` are let through, as an AND-OR mux in front of that register, because the
branches' answers arrive over runs of up to about 2 mm.

.. list-table:: Register bus timing, in ``core_clk`` cycles after the capture edge
   :header-rows: 1

   * - event
     - top registers
     - branch answering k cycles after ``rb_req``
   * - ``rb_req`` high
     - cycle 0
     - cycle 0
   * - ``rb_ack`` high at the target
     - cycle 1
     - cycle k (1 to 64)
   * - answer in the master's input register
     - cycle 2
     - cycle k + 1
   * - ``ack`` high
     - cycle 3
     - cycle k + 2

The master gives up when its input register has not shown an answer by cycle 65, which is the latest
that a branch keeping its 64-cycle limit can reach. It then answers with the error bit set and read data
0, and ``ack`` rises in cycle 66. The time-out is a safety net for a broken target. An answer that
arrives after it is ignored unless it comes in a later access to the same target, which it would then
end early, so the master's rule of one open request per branch holds only for targets that keep their
limit.

The top registers answer every request in cycle 1. A write changes the register at the edge that ends
cycle 0, so it is in effect from cycle 1. A read returns the register or status value present in cycle 0.

Top registers
-------------

``top_regs`` decodes all 11 address bits. ``TOP_CTRL``, ``PT_GAIN`` and ``REF_GAP`` keep only their
defined bits and read 0 elsewhere. The per-receiver status registers read the time base, combiner and
phase tracker outputs of their receiver directly. ``RX_DELAY`` is sign-extended to 16 bits. Writes to a
read-only or unused address are acknowledged and ignored, and unused addresses read 0.

.. list-table::
   :header-rows: 1

   * - register
     - drives
   * - ``TOP_CTRL`` [0], [1]
     - combine enable of the receiver 0 and receiver 1 combiner
   * - ``TOP_CTRL`` [2], [3]
     - phase tracker enable of receiver 0 and receiver 1
   * - ``PT_GAIN``
     - proportional and integral gain shifts of both phase trackers
   * - ``REF_GAP``
     - the read gap that both time bases give a reference branch when they first read it

Resets
------

Each domain has one reset synchronizer ``reset_sync``. It asserts its output as soon as the reset pin
goes low and releases it at the second rising edge of its clock after the pin goes high. In test mode it
passes the pin. The synchronized core reset goes to every core-domain register of the top and to the
``core_rst_n`` pin of the four branches. The synchronized control reset goes to the handler and its
synchronizers only.

Core reset alone
~~~~~~~~~~~~~~~~

The whole core domain, the four branches included, returns to its reset state, and every register returns
to its default. The handler stays up. ``core_down`` is set at once, and the handler sees it two or three
``ctrl_clk`` edges later. From then on a request in the check state and a request in flight are answered
with an error. For a request in flight the handler raises ``req_n`` at once, without waiting for an
acknowledge, and the master waits after its reset until it has seen that. A request whose last word is
taken at the first ``ctrl_clk`` edge after ``core_rst_n`` rises, or earlier, is answered with an error
for certain. A request whose last word is taken 3 ``ctrl_clk`` periods or more after ``core_rst_n`` rises
reaches the core. A request in between may get either answer.

The answer counts as captured at the ``ctrl_clk`` edge at which the handler's ``ack`` synchronizer
first samples ``ack`` high. A core reset that begins before that edge clears ``ack`` before it can be
sampled, and the answer is an error. A core reset that begins after it leaves the answer good, since the
answer data has no reset and is already on its way. This is how the interface page's rule that a reset
between a request and the capture of its answer makes the answer an error is implemented.

Control reset alone
~~~~~~~~~~~~~~~~~~~

The handler, its link registers and its synchronizers are cleared. ``cfg_ready`` and ``sts_valid`` are
low from the moment ``ctrl_rst_n`` falls until the third ``ctrl_clk`` edge after it rises, at which
``cfg_ready`` goes high. A request being received or served and its answer are dropped. ``req_n`` goes
high at once. A master that had not yet captured the request may still capture it from a synchronizer
sample taken before the reset. The request data has no reset and is still the launched request, so a
request in flight is either performed exactly as sent or not at all, and the host learns which only by
reading back. The master completes an access in flight on the data it captured, raises ``ack`` for one
cycle and returns to idle. The handler does not launch a new request until it has seen ``idle``, which
the master raises only after that access.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each domain clears as above, in any order of assertion and release. If the control domain is released
first, its requests are answered with an error until ``core_down`` falls. If the core domain is released
first, the master goes idle as soon as it samples ``req_n``, which is high while the handler is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length, pin low
     - set by
   * - ``core_rst_n``
     - 3 ``ctrl_clk`` periods (60 ns, 8 ``core_clk`` periods), with ``core_clk`` running
     - the handler's ``core_down`` synchronizer
   * - ``ctrl_rst_n``
     - 2 ``ctrl_clk`` periods (40 ns), with ``ctrl_clk`` running
     - the reset synchronizer

``core_down`` stays high for the reset plus two to three ``core_clk`` periods of release. A high pulse is
certainly sampled by a two-flop synchronizer only if it covers a full ``ctrl_clk`` period with setup and
hold to spare. We ask for 3 periods, so that at least two ``ctrl_clk`` edges fall inside the pulse. A
shorter core reset still resets the core domain, but the handler may miss it, and a request in flight
would then wait for an acknowledge that the master, waiting for ``req_n`` high, never gives.

The control reset needs no time to let the handshake settle, because the handler waits for the master's
``idle`` after every reset. Its first sample of ``idle`` comes at least two ``ctrl_clk`` periods after
``ctrl_rst_n`` rises, and a master that captures a withdrawn request does so within three ``core_clk``
periods of the withdrawal, so it is already seen as busy. The minimum of 2 periods makes sure that at
least one ``ctrl_clk`` edge falls inside the reset at any phase.

The branches ask for no more. Which down-converter samples are taken around a core reset is stated on
the interface page (Down-converter streams).

Top integration
---------------

``vfe_top`` holds the four branch partitions, per receiver R the time base ``u_rxR_tb``, the combiner
``u_rxR_comb`` and the phase tracker ``u_rxR_pt``, the handler ``u_cfg``, the master ``u_regbus``, the top
registers ``u_top_regs``, the two reset synchronizers and the port and pipeline registers. Stream K feeds
``u_branchK``. Receiver 0 uses ``u_branch0`` (A) and ``u_branch1`` (B), and receiver 1 uses
``u_branch2`` (A) and ``u_branch3`` (B). The receivers' own logic is described in the receiver chapter.

Every top port except clocks, resets and scan goes through one register next to its pin. The
``core_clk`` ports use the synchronized core reset, and the link ports the synchronized control reset.
The far partition of each row sends its outputs about 1.7 mm along the north or south strip to the
east strip, so every branch output and every time-base control to a branch passes one more register in
the edge strip. The near partitions get the same stage, so both branches of a receiver are equally
delayed.

.. list-table:: Registers added by the top, in ``core_clk`` cycles
   :header-rows: 1

   * - path
     - top registers
     - notes
   * - ``dcK_*`` pin to ``in_*`` of ``u_branchK``
     - 1
     - the port register; the branch adds its own
   * - branch ``out_valid``, ``out_i``, ``out_q``, ``out_seg_sync``, ``out_field_sync``, ``out_parity``,
       ``buf_wr_addr``, ``peak_valid``, ``peak_found``, ``peak_phase``, ``peak_gain``, ``peak_age``,
       ``locked`` to the receiver
     - 1
     - the edge-strip register, the same for all four branches
   * - time base ``tb_rd_strobe``, ``tb_rd_load``, ``tb_rd_addr``, ``tb_acquire`` to a branch
     - 1
     - the edge-strip register, the same for all four branches
   * - phase tracker ``eq_*`` to the ``eqR_*`` pins
     - 1
     - the port register, which is the final stage's output register
   * - ``eqR_phase_err``, ``eqR_phase_valid`` pins to the phase tracker
     - 1
     - the port register
   * - ``rb_*`` between the master and a branch
     - 0
     - the master's own output and input registers
   * - ``cfg_*`` and ``sts_*`` pins
     - 1
     - the handler's own link registers

These are exactly the counts that the receiver chapter assumes, so its 10-cycle bound on the phase error
holds. The branch outputs that the receiver does not use (``buf_rd_addr``, ``buf_rd_half`` and
``peak_lag``) are left at the partition pins, where the testbench can read them.
Registers that carry strobes, markers, pointers and lock flags are reset, while the sample and peak data
registers are not.

The scan ports connect group K of ``BRANCH_SCAN_CHAINS`` chains to ``u_branchK``. The top's own group of
``TOP_SCAN_CHAINS`` is driven low, like the partitions' outputs, since the chains are stitched in the
layout.
