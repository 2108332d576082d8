Carob-VFE integration notes
===========================

``vfe_top`` is delivered as a hard block. It holds the four branch partitions (``u_branch0`` to
``u_branch3``) with their twelve SRAMs and the top's own logic in the edge and east strips. The chip
places it, routes to its edge pins, connects its supply pins on TopMetal2, and routes its tuner buses
over it on the reserved Metal5 tracks. These notes give what the engineer who places the block needs.

Every figure below names its run. The hand-off views are written by ``make handoff`` from the final
databases of both levels, the results of each level's ECO stage (``build/flow/vfe_branch/eco`` and
``build/flow/vfe_top/eco``). The committed views under ``handoff/`` are those of handoff-8, the run on
the layouts of revision 2.0 (the partition of run layout26-1 and the top of run layout26-2). The
sections on earlier releases keep the figures of the hand-off runs that described them, handoff-2 to
handoff-6.

Changes in revision 2.0
-----------------------

Revision 2.0 handles the fade of a roof antenna in the RTL (timing loop, pilot loop and receiver
chapters, Fades and Antenna fades), and both levels are laid out again from synthesis. The block's
ports, their sides and their budgets stay as in release 1.3. What the chip sees change:

- The down-converter's gain must not follow a fade. While an antenna is out, its stream must carry
  noise of at most 13 input units rms in each of I and Q, and a gain control ahead of the block may
  raise its gain in a fade by no more than 6 dB (interface page, down-converter streams). A
  down-converter that brings the noise up to the nominal level in a fade is not supported.
- While one antenna of a receiver is out, the receiver runs on the other alone at its single-branch
  weight, and the output's scale steps by the ratio of the weights (+5.0% and -5.5% with
  ``field_fast``'s antenna gains). The equalizer should expect such a step at a fade edge. While both
  antennas of a receiver are out, the markers stay low until a branch is weighted again.
- ``RX_STATUS`` gains bits 5 and 6 (branch A and B present), and each branch gains ``FADE_STATUS`` at
  0x013 (interface page, registers).
- The partition's output ``out_locked`` is now ``out_present``, and the partition gains
  ``peak_settled``. Both are inside the block.

Both levels of revision 2.0 are laid out from synthesis. The partition comes from run layout26-1,
on a die of 1,647.36 x 786.24 um. The top was laid out again in run layout26-2, after a small change
of the time base inside the block (run tb-gap-2) that the chip does not see at the pins. The block
is 3,912.00 x 1,769.04 um (6,920,484 um2), against 4,034.88 x 1,577.52 um in release 1.3, so it is
122.88 um narrower and 191.52 um taller. Every pin keeps its side, layer and width but has moved with
the outline. The reserved tracks and the supply straps follow the new height, and the clock arrivals,
the scan chains and the timing models are new. The sections below give the new figures. Through the
hierarchy the layouts have +0.0844 ns of setup slack at the slow corner and +0.0508 ns of hold slack
at the fast corner in the functional mode (layout26-2). Note that ``scan_en`` now has a setup in the
models longer than a ``core_clk`` period (Scan, below), and that one figure of the typical model
misses the model check (Port budgets and clocks, below).

Changes in release 1.3
----------------------

Release 1.3 adds the pilot loop's gear shift to ECO 1 (pilot loop chapter, Level and gear shifting).
Each partition gains 117 more cells than in release 1.2 (266 against 149, no cell of release 1.1
moved), and the top's own layout is that of release 1.2. For the chip nothing changes at the pins.
The abstract, the pin table, both SDC files and the clock arrivals are those of release 1.2. What
changes:

.. list-table::
   :header-rows: 1

   * - view
     - change (handoff-6 against handoff-5)
   * - timing models
     - written again, within 1% or 0.5 ps of the block at every corner (``model_check.txt``). The
       setup of ``scan_en`` moves by up to 15 ps and the scan outputs by up to 3 ps
   * - scan
     - chain 7 of each partition holds 576 flops in place of 564, so top chains 7, 15, 23 and 31 are
       12 longer. Every chain stays at most 800 and the ports are unchanged
   * - power
     - 0.3 mW more on the workload (176.8 mW)
   * - rules reports
     - every rule still at zero at both levels
   * - software
     - ``PILOT_GAIN`` holds the acquisition shifts, and the loop tracks on one more in each term from
       2,048 errors after the lock. A driver that wrote its own narrower shifts after lock must stop
       doing so (interface page)

Changes in release 1.2
----------------------

Release 1.2 is ECO 1 on the routed databases of release 1.1. Each partition gains the timing loop's
gear shift (149 cells, no cell of release 1.1 moved), and the top's equalizer output-port registers
are clocked at the hierarchy's mean arrival (26 cells), which closes hold through the hierarchy at
the fast corner (+0.034 ns, 2.4 ps short before). For the chip nothing changes at the pins. The
abstract, the pin table and both SDC files are byte for byte those of release 1.1, and the outline,
supply pins and reserved tracks stay. What changes:

.. list-table::
   :header-rows: 1

   * - view
     - change (handoff-5 against handoff-4)
   * - timing models
     - written again, within 1% or 0.5 ps of the block at every corner (``model_check.txt``); the mean
       clock arrival at the port registers moves by 2 to 4 ps (``vfe_top_clocks.csv``)
   * - scan
     - chain 7 of each partition holds 564 flops in place of 557, so top chains 7, 15, 23 and 31 are
       7 longer; every chain stays at most 800 and the ports are unchanged
   * - power
     - unchanged within 0.1 mW on the workload
   * - rules reports
     - every rule still at zero at both levels

The equalizer ports' hold at the fast corner is now 0.124 ns or more through the hierarchy, so the
chip's own margin on them grows.

Changes from release 1.0
------------------------

Release 1.1 rebuilt the RTL for area, with an iterative vectoring unit, a timing loop of two
multipliers, folded sine and cosine generators and one weight unit shared by both receivers. Its layout
has smaller partitions (1,647.36 x 690.48 um) and the top's strips at 30%. The ports, their sides and
budgets, the clocks and the modes stay as they were. What changes for the chip:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (handoff-4)
   * - outline
     - 3,804.96 x 1,811.04 um (handoff-2)
     - 4,034.88 x 1,577.52 um
   * - reserved Metal5 tracks
     - 1,079 (handoff-2)
     - 940
   * - ``core_clk`` pin centre
     - y = 904.68 um, above track 538 (handoff-2)
     - y = 787.08 um, above track 468
   * - model figures over the tolerance, slow / typical / fast
     - 17 / 17 / 15 (handoff-2), 1 / 1 / 0 with the mends of handoff-3
     - 0 / 0 / 0
   * - insertion delay of ``core_clk``, slow / typical / fast
     - 2.961 / 1.942 / 1.368 ns (handoff-2)
     - 2.661 / 1.749 / 1.229 ns
   * - insertion delay of ``ctrl_clk``, slow / typical / fast
     - 0.318 / 0.219 / 0.164 ns (handoff-2)
     - 0.361 / 0.255 / 0.194 ns
   * - scan flops in all, a partition chain, a top chain on ``core_clk``
     - 28,109, 716, 726 or 727 (handoff-2)
     - 22,585, 557 or 564, 634 or 637
   * - power on the workload, block / partition
     - 216.2 / 43.1 mW (release-1)
     - 176.3 / 33.68 mW (sign-off on route-9)
   * - static IR drop, top / partition
     - 0.120% / 0.084% (release-1)
     - 0.131% / 0.086% (sign-off on route-9)

The new outline is still 939 steps of 1.68 um high with its origin on a reserved track, so the block
can be placed R0 or MX on the chip's 1.68 um pattern as before. Every pin keeps its side, layer and
width but has moved with the outline. ``core_clk`` now sits at y = 787.08 um, halfway between reserved
tracks 468 and 469. The chip must balance the equalizer to the new insertion delays.

The model check now passes at all three corners, with the mends of handoff-3 for the ``cfg_data`` hold
figures and the raw resets' removal checks, and ``make handoff`` ends with ``handoff: PASS, the checks
of the views read zero``. Even with those mends, release 1.0's models missed the tolerance on two setup
figures, ``dc0_i[6]`` at the slow corner and ``dc0_q[3]`` at the typical corner, the second 0.5 ps on
the unsafe side. Both now agree within it.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff``. It builds no stage of the flow, and stops
when a final database is missing. The small views are committed under ``handoff/``, each with its
generator in its first line, and the sign-off command holds each committed copy to a freshly built one
(``[[rebuilt]]`` in ``signoff/vfe_top.toml``). The large views are rebuilt by the target and never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size in handoff-8
   * - GDS, the four partitions and the SRAMs merged, fill included (a link to the final GDS of the top's ECO stage)
     - ``vfe_top.gds``
     - 91,299,766 bytes
   * - abstract
     - ``vfe_top.lef``
     - 183 kB
   * - timing model, one a corner
     - ``vfe_top_slow.lib``, ``vfe_top_typ.lib``, ``vfe_top_fast.lib``
     - 0.97 MB each
   * - netlist, antenna diodes included, fill and decap cells left out
     - ``vfe_top.v``
     - 4.9 MB
   * - extracted parasitics, one a corner
     - ``vfe_top_slow.spef``, ``vfe_top_typ.spef``, ``vfe_top_fast.spef``
     - 71 MB each
   * - SDC of each mode
     - ``vfe_top_func.sdc``, ``vfe_top_shift.sdc``
     - 4.5 kB, 3.2 kB
   * - pin table, scan description, insertion delay
     - ``vfe_top_pins.csv`` and ``.rst``, ``vfe_top_scan.csv`` and ``.rst``, ``vfe_top_clocks.csv``
     - 21 kB and 41 kB, 2.6 kB and 4.7 kB, 0.2 kB
   * - reports: rules check of both levels, abstract check, model check
     - ``rules_vfe_branch.txt``, ``rules_vfe_top.txt``, ``check_abstract.txt``, ``model_check.txt``
     - 1.8 kB, 3.0 kB, 3.0 kB, 3.8 kB

The sizes of a run are listed in ``build/handoff/sizes.txt``. A check that fails stops the target
only once every view is written. In handoff-8 the rules check reads zero on every rule at both levels
and the abstract check passes, but the model check misses one figure at the typical corner (Port
budgets and clocks, below), so the target ends with ``handoff: FAILED: model_check``. The views
committed under ``handoff/`` are those of that run, as it wrote them.

The SDC files are the committed constraints of each mode with the helper that finds the budgets'
reference register replaced by the register it found at the slow corner, so they stand without it.
Both hold ``scan_en`` constant, at 0 in the functional mode and at 1 in the shift mode, unless the
session that reads them sets ``FLOW_SCAN_EN_FREE`` in its environment (Scan, below). Each timing
model is written in a session of its own at its corner, on the parasitics extracted as sign-off
extracts them, from the functional SDC without its ``set_driving_cell`` lines. The model counts from
the clock ports, since the chip adds its own tree in front of them.

Outline and orientation
-----------------------

The block is a rectangle of 3,912.00 x 1,769.04 um (handoff-8) with its origin at the lower left. It
is meant to be placed R0 or MX. Its height is a whole number of 1.68 um steps (1,053), and its origin
lies on a reserved Metal5 track, so either orientation keeps the reserved tracks on the chip's pattern
when the block's origin is placed on a reserved track of the chip. MX turns north into south, and the
pin sides below are for R0.

Pins
----

Signal pins lie on the edges, 0.2 um wide, on Metal3 on the west and east edges and on Metal4 on the
north and south edges. ``core_clk`` is the one exception. It is a Metal5 pin in the middle of the east
edge, centred at y = 882.84 um, 0.84 um above reserved track 525 and so halfway to the next one
(handoff-8), because every clock net above the leaf level keeps to Metal4 and Metal5. ``ctrl_clk`` is a
Metal4 pin on the north edge like its neighbours.

.. list-table::
   :header-rows: 1

   * - side
     - ports (handoff-8)
   * - west, 84 pins
     - ``dc0_*`` and ``dc1_*`` beside the north strip, ``dc2_*`` and ``dc3_*`` beside the south strip
   * - east, 78 pins
     - ``eq0_*`` in the north half, ``core_clk`` and ``core_rst_n`` in the middle, ``eq1_*`` in the south half
   * - north, 88 pins
     - ``ctrl_clk``, ``ctrl_rst_n``, ``cfg_*``, ``sts_*``, ``scan_en``, ``test_mode``, the top's own scan
       chains over the east strip, and the scan bits of ``u_branch0`` and ``u_branch1`` over them
   * - south, 32 pins
     - the scan bits of ``u_branch2`` and ``u_branch3``

Every port, with its layer, side, centre, width, clock and budget, is in the pin table
(``handoff/vfe_top_pins.csv``, and the same table at the end of these notes).

Port budgets and clocks
-----------------------

Every port budget counts from the mean clock arrival at the block's port registers, which the SDC
names by a reference register. The figure is the time outside the block, given as the SDC's
``-max`` input or output delay. Every ``-min`` delay is 0, so the block never leans on the chip for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, max
   * - ``dcK_i``, ``dcK_q``, ``dcK_valid``
     - ``core_clk``
     - 3.1 ns
   * - ``eqR_i``, ``eqR_q``, ``eqR_valid``, ``eqR_seg_sync``, ``eqR_field_sync`` (out), ``eqR_phase_err``, ``eqR_phase_valid`` (in)
     - ``core_clk``
     - 5.0 ns
   * - ``cfg_data``, ``cfg_valid``, ``sts_ready`` (in), ``cfg_ready``, ``sts_data``, ``sts_valid`` (out)
     - ``ctrl_clk``
     - 10.0 ns
   * - ``scan_in``, ``scan_out`` in the functional mode (the last chain on ``ctrl_clk``)
     - ``core_clk``
     - 3.1 ns
   * - ``scan_en`` (held at 0 in the functional mode, see Scan)
     - ``core_clk``
     - 1.0 ns, not timed
   * - ``core_rst_n``, ``ctrl_rst_n``
     - none (asynchronous)
     - 5.0 ns of wire to the reset synchronizers, no hold

The chip balances the equalizer to this block. It needs the insertion delay from each clock port to the
port registers, which the budgets count from:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``core_clk``, mean arrival at the port registers
     - 2.679 ns
     - 1.757 ns
     - 1.224 ns
   * - ``ctrl_clk``, mean arrival at the port registers
     - 0.369 ns
     - 0.254 ns
     - 0.190 ns

These are from handoff-8 (``handoff/vfe_top_clocks.csv``), with the block's 5% OCV derates. The timing
models carry the whole insertion delay in their arcs, which count from the clock port. Over every
flop and SRAM of the hierarchy, ``core_clk`` arrives at most 3.4190 ns after its port at the slow
corner with a skew of 0.6206 ns, and ``ctrl_clk`` at most 0.6132 ns with a skew of 0.0338 ns
(layout26-2).

The models were checked against the block's own timing at each corner, port by port, with each clock
ideal at its port, every other port at 0 ns from the clock and no uncertainty (``model_check.txt``).
A figure that differs by more than 1% or 0.5 ps, the tolerance that sign-off applies to rebuilt
Liberty, fails ``make handoff``. In handoff-8 one figure misses, the setup of ``dc1_q[6]`` at the
typical corner. The block needs -0.0282 ns there and the model asks -0.0291 ns, so the model is
0.9 ps optimistic where 0.5 ps is allowed. The cause has not been traced. The same figure agrees at
the slow corner (-0.1660 ns in the block, -0.1675 ns in the model, within 1% though on the same
side) and at the fast corner (0.0306 and 0.0305 ns). Until the miss is mended, a chip that times
``dc1_q[6]`` with the typical model should keep 1 ps more setup margin on it than the model shows.

Every other figure agrees at all three corners. The largest difference is 6.1 ps, on the setup
of ``sts_ready`` at the slow corner (2.2853 ns in the block, 2.2914 ns in the model), within 1% of it.
The worst figures of handoff-8:

.. list-table::
   :header-rows: 1

   * - figure, worst port
     - corner
     - block
     - model
   * - port to register, setup (``scan_en``, ``core_clk``)
     - slow / typ / fast
     - 8.7567 / 5.1193 / 3.0268 ns
     - 8.7591 / 5.1197 / 3.0266 ns
   * - port to register, hold (``dc3_q[8]``, ``core_clk``)
     - slow / typ / fast
     - 2.4059 / 1.5683 / 1.0705 ns
     - 2.4065 / 1.5689 / 1.0707 ns
   * - register to port, latest (``scan_out[27]``, ``scan_out[27]``, ``scan_out[28]``, ``core_clk``)
     - slow / typ / fast
     - 4.5141 / 2.8985 / 1.9983 ns
     - 4.5195 / 2.9018 / 2.0005 ns
   * - register to port, earliest (``sts_valid``, ``sts_valid``, ``scan_out[39]``, ``ctrl_clk``)
     - slow / typ / fast
     - 1.5954 / 0.9821 / 0.6451 ns
     - 1.5955 / 0.9828 / 0.6452 ns

The models carry the removal checks of both raw resets, because they are written without the SDC's
hold exception on them. The chip must waive these checks in its own constraints, as the hand-off SDC
does.

The model's setup and hold checks already carry the block's 5% derates, and its delay arcs carry none, so
the chip's own cell derate applies to the model's output arcs as it does to any cell.

Reserved Metal5 tracks
----------------------

One Metal5 track in four belongs to the chip: the tracks at y = k x 1.68 um from the block's origin,
k = 0 to 1,053, across the whole width. Metal5 runs horizontally at a 0.42 um pitch from the origin.
A reserved track is free of every Metal5 shape of the block within 0.31 um of its centre line (half
the 0.2 um minimum width plus the 0.21 um minimum spacing), partitions and SRAMs included. The chip may
route minimum-width signal wires on them, such as its tuner buses, and nothing else: a wider wire or a
via pad there would break spacing to the block's own shapes.

The abstract obstructs Metal1 to Metal4 and TopMetal1 over the whole outline and Metal5 between the
reserved bands. Each Metal5 obstruction carries ``DESIGNRULEWIDTH 0.2``, so that the router keeps the
spacing of a minimum-width wire to it, as the block's own shapes do. ``scripts/check_abstract.tcl``
compares the abstract's open Metal5 tracks with the free ones of the routed layout (the final DEF of the
top with each partition's own DEF in place). In handoff-8 all 1,054 reserved tracks were free in the
layout and open in the abstract over the whole outline, and no track was open in the abstract over the
layout's metal (``check_abstract.txt``).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top's TopMetal2 straps, 3.0 um wide, one pair every 60 um
across the whole die, each joined to every TopMetal1 strap that it crosses and through them to the
partitions' grids. The chip connects them from above. The block uses nothing above TopMetal2.

The static IR drop of 3% per rail is shared as 2.0% inside a partition and 1.0% in the top. The drop of
the chip's own grid up to the block's pins is not part of that budget. Sign-off read 0.093% (1.11 mV)
in a partition (layout26-1) and 0.138% (1.66 mV) in the top (layout26-2), and the block drew 182.5 mW
on the sign-off workload at the typical corner, 35.1 mW of it in each partition.

Clocks and resets
-----------------

``core_clk`` (129.15 MHz, 7.742 ns) enters on the east edge and ``ctrl_clk`` (50 MHz, 20 ns) on the north
edge. They are asynchronous to each other, and every path between them crosses through a
synchronizer or a handshake inside the block.

``core_rst_n`` and ``ctrl_rst_n`` are active low and may be asserted at any time. Each is released
through a reset synchronizer of its own domain, at the second rising edge of the clock after the pin
rises, so the chip needs no synchronizer of its own. Both clocks must run during a reset. The minimum
lengths and the behaviour of one domain's reset alone are in the control chapter of the specification
(Configuration path, resets and top integration, section Resets): ``core_rst_n`` low for at least 3
``ctrl_clk`` periods (60 ns) and ``ctrl_rst_n`` for at least 2 (40 ns). The resets may be released in any
order. The first down-converter sample taken after a core reset is given on the interface page
(Down-converter streams).

Scan
----

The block has 40 scan chains, 23,203 flops in all (handoff-8). Chains 0 to 31 are the partitions' own,
eight for each of ``u_branch0`` to ``u_branch3`` in that order, 4,631 flops a partition in seven chains
of 579 and one of 578. Chains 32 to 38 hold 653 flops of the top on ``core_clk`` (652 in chain 38), and
chain 39 the top's 109 flops on ``ctrl_clk``. No chain is inverted. Each chain's ports, length and
clock are in the scan description (``handoff/vfe_top_scan.csv``).

In the shift mode the tester drives one 25 MHz clock into both ``core_clk`` and ``ctrl_clk``, and
``scan_en`` and ``test_mode`` are high. ``scan_en`` selects the scan inputs of every flop, opens every
clock gate and keeps every SRAM from being enabled. ``test_mode`` takes the raw reset ports around the
reset synchronizers, so that the resets are controllable in test. In the functional mode both must be
held low. The shift SDC gives every port 16 ns outside the block at the 40 ns period.

The timing models give the scan ports as the functional mode times them (``scan_en`` free), because the
writer takes one mode. Their scan arcs were compared with the block's own timing in the shift mode
(``model_check.txt``, the comparisons named shift), and all 162 scan figures of each corner, those of
``scan_en`` included, agree within 1% or 0.5 ps (handoff-8).

``scan_en`` is static in the functional mode, and its tree is built for the 40 ns scan clock. Its setup
in the models is therefore 8.7591 ns at the slow corner (5.1197 ns typical, 3.0266 ns fast), longer
than a ``core_clk`` period, where release 1.3's was 3.1054 ns (handoff-6). The chip must hold
``scan_en`` low in the functional mode and must not time it against ``core_clk``. Both hand-off SDC
files hold it constant, as sign-off does. To time its tree in the shift mode, read the shift SDC with
``FLOW_SCAN_EN_FREE`` set, which leaves ``scan_en`` free with 16 ns outside the block like the other
ports.

Configuration, status and registers
-----------------------------------

The block is configured and read through two 16-bit valid/ready links on ``ctrl_clk``: request packets
on ``cfg_`` and two-word response packets on ``sts_``. The packet formats, the ordering and error rules
and the register map of the top (target 0) and of each branch (targets 1 to 4) are specified in the
interface specification (sections Configuration and status links, Register bus, Top registers and
Branch registers). The chip's host must follow one request with its response before it sends the next,
since ``cfg_ready`` stays low until then.

SRAMs and memory test
---------------------

Each partition holds three single-port SRAMs, twelve in the block: a RM_IHPSG13_1P_512x64_c2_bm_bist
for the delay buffer and two RM_IHPSG13_1P_256x32_c2_bm_bist for the correlator. Their wrappers tie every
BIST pin inactive (BIST enable, clock, controls, address, data and mask at 0), A_DLY to 1 and A_BM to all
ones. No BIST port reaches the block's edge, and scan does not reach the arrays, since ``scan_en`` keeps
every SRAM disabled.

The block therefore has no structural memory test. The chip must test the memories through the
function: the delay buffers by streams on the ``dcK_`` ports checked at the ``eqR_`` outputs, and the
correlator SRAMs by reading back their windows through the ``CORR_WINDOW`` registers of each branch
once the correlator has written its first window. The correlator alone writes them, so the chip
cannot choose their data. How much of the arrays such a test covers has not been measured.

What is open
------------

- The timing model of the typical corner misses the model check on one figure, the setup of
  ``dc1_q[6]``, which it gives 0.9 ps optimistic (handoff-8). The cause has not been traced, and
  ``make handoff`` fails until it is mended.
- The views were not read by a chip-level flow, and the GDS was not streamed into one.
- There is no structural test of the SRAM arrays, and the coverage of a functional memory test is
  unknown.
- The drop of the chip's grid up to the block's supply pins is the chip's to bound.

Pin table
---------

.. include:: ../handoff/vfe_top_pins.rst
