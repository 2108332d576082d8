Project checks
==============

The sign-off command checks each level on its own. Five targets of the specification fall outside
it, or between the two levels, and the project checks them with short scripts of its own. Each runs
from the project root, prints one line per figure, and exits 0 when the figure is within its limit,
1 on a miss, and 2 when it cannot run (a missing file, an unread report, a crash). A check that
cannot run counts as failed.

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - counts
     - limit
   * - unknown values (``tests/xcheck/``, target ``xcheck`` of ``tools/xcheck.mk``)
     - the RTL that ``design.json`` and ``designs/vfe_branch.json`` list, with the kit's cell and
       SRAM models
     - control outputs that are unknown (X or Z) in any cycle after both resets, and data outputs
       that are unknown while their valid is high
     - 0
   * - manufacturability rules (``scripts/check_rules.tcl``)
     - a routed DEF or database of one level with the kit's LEFs, and at the top each partition's
       routed DEF
     - ``RULE clock_layers``, ``RULE padding``, ``RULE m5_reserve``
     - 0 each
   * - flat timing (``scripts/flat_timing.tcl``)
     - both levels' final netlists and SPEF, the Liberty of each corner and the SDC of each mode
     - setup and hold WNS per corner and mode, clock insertion delay and skew at every register
       clock pin through the hierarchy
     - slack at least 0, insertion at most 5.1 ns, skew at most 0.7 ns
   * - scan shift (``tests/scan/``, targets ``scan-shift`` and ``scan-shift-negative`` of
       ``tools/scan_shift.mk``)
     - each level's final netlist and routed DEF, with the kit's cell and SRAM models
     - chains whose output does not repeat their input after exactly the traced number of flops, or
       that hold more than 800 flops
     - 0
   * - IR drop split (``scripts/check_ir_split.py``)
     - ``build/signoff/vfe_branch/report.json`` and ``build/signoff/vfe_top/report.json``
     - the figure ``ir_drop_pct`` of each level, and their sum
     - 2.0 % in the partition, 1.0 % in the top, 3.0 % together
   * - hand-off abstract (``scripts/check_abstract.tcl``, run by ``make handoff``)
     - the hand-off LEF of ``vfe_top``, the top's final DEF and each partition's final DEF
     - ``RULE reserved_closed`` (reserved Metal5 tracks that the abstract closes although the layout
       leaves them free) and ``RULE open_over_layout`` (tracks open in the abstract over metal)
     - 0 each
   * - hand-off timing models (``scripts/handoff_model_check.py``, run by ``make handoff``)
     - the port figures of the block on its extracted parasitics and of its model, at each corner
     - port figures that differ by more than 1% or 0.5 ps, the tolerance of the sign-off command for
       rebuilt Liberty
     - 0; each is listed in ``handoff/model_check.txt``, and one fails ``make handoff``

Unknown values
--------------

The benches run a four-state simulation from the RTL, with registers that have no reset starting
unknown and the SRAM models starting unknown. The branch bench drives ``vfe_branch`` for 4,000
cycles and the top bench ``vfe_top`` for 6,000. Both feed samples in every fourth cycle and register
traffic, and the top bench also sends configuration packets, phase errors and a core reset alone and
a control reset alone in mid-traffic, each at its minimum length. Outputs are sampled in the middle of
every cycle from the release of both resets on.

The data outputs are checked only while their valid is high.

.. list-table::
   :header-rows: 1

   * - level
     - data and its valid
     - control outputs
   * - ``vfe_top``
     - ``eqR_i``, ``eqR_q`` with ``eqR_valid``; ``sts_data`` with ``sts_valid``; ``scan_out`` unchecked
     - every other output
   * - ``vfe_branch``
     - ``out_i``, ``out_q`` and the four markers with ``out_valid``; ``rb_rdata`` with ``rb_ack``;
       the ``peak_`` result with ``peak_valid``; ``scan_out`` unchecked
     - ``out_valid``, ``rb_ack``, ``buf_wr_addr``, ``buf_rd_addr``, ``buf_rd_half``, ``peak_valid``,
       ``peak_age``, ``locked``

A correlation window word (``CORR_WINDOW``) reads as unknown until the correlator has first written
its lag, as the register table allows. The branch bench reads the window but checks the data of
register reads only, and the top bench does not read the window. The branch bench reads the delay
buffer only 32 symbols behind its write pointer, as the time base does. A run also fails when no
sample or answer came out at all, so that a stalled design cannot pass.

Manufacturability rules
-----------------------

The script runs in OpenROAD on one level::

    RULES_LEFS="TECH.lef CELLS.lef SRAM.lef..." RULES_DEF=LEVEL.def \
      openroad -exit -no_init scripts/check_rules.tcl

``RULES_ODB`` may name a database in place of the DEF. Each rule is counted separately.

``clock_layers`` counts wire and via shapes of clock nets above the leaf level that are not on
Metal4 or Metal5. The clock network starts at the ports in ``RULES_CLOCK_PORTS`` (``core_clk`` and
``ctrl_clk``) and passes buffers and inverters on their ``A`` pin and clock gates on their ``CLK``
pin. A clock net with any other load, such as a register, an SRAM or a partition clock pin, is a leaf
net and is exempt. The clock ports are clock shapes too, so each pin shape of a port that is not on
Metal4 or Metal5 counts. Pin access is accepted on the lower layers only where the shape lies wholly
inside one of the net's cell pins grown by one site (0.48 um) on every side, which holds the via stack
down to the pin and a short jog beside it. A port gets no such window. An unrouted clock net above
the leaf level counts as a violation.

``padding`` counts cells with five or more signal pins (LEF pins that are neither power nor ground)
that have another instance closer than one site (0.48 um) on the left or right in their row. Fill
and decap cells (LEF class ``CORE SPACER``) are placed into the gaps last and do not count, and a
row's end is no neighbour. A macro counts as a neighbour where it overlaps the cell's row.

``m5_reserve`` counts Metal5 shapes that come closer than the minimum spacing (0.21 um) to a
minimum-width wire (0.20 um) on a reserved track. Reserved tracks lie at y = die origin +
``RULES_M5_PHASE`` + 1.68 k um, and the phase is 0 by default, as the flow's tracks start at the die
origin. The band held free is therefore 0.62 um wide. Signal wires, via pads, special nets, pins,
cell and macro obstructions and pins, and fill all count. Routing blockages wholly inside a band are
the level's own reservation and do not count. At the top, ``RULES_PARTITIONS`` names pairs of
partition master and routed DEF (``vfe_branch=build/.../vfe_branch.def``). Each partition's Metal5
shapes are then read from its own DEF and placed at every instance's location and orientation, in
place of the abstract's obstructions. Without that setting the abstract's obstructions count, which
fails any partition whose abstract covers Metal5.

Flat timing
-----------

``make flat-timing`` links the top's netlist with the partition's, reads each level's SPEF (the
partition's once for each of ``u_branch0`` to ``u_branch3``) and times every corner and mode in an
OpenSTA session of its own, four at a time, in about three minutes. It reads the netlist and SPEF
that the sign-off command writes under ``build/signoff/LEVEL/``, because both come from one database.
The check cannot run when a SPEF names a cell that the netlist lacks, when a loaded net has no
parasitics, or when a SPEF is older than its netlist. Insertion delay is the latest late clock
arrival at any flop or SRAM clock pin, partitions included, and skew is the wider spread of the late
and of the early arrivals over those pins, so the 5% derate between early and late does not count
as skew. Clock gate pins are not counted. ``report_clock_skew`` is printed for comparison only,
because it includes clock gate pins and the clock uncertainty.

Scan shift
----------

The check shifts a pattern through every scan chain of both routed levels and compares what comes
out with the chains that the layout holds::

    make scan-shift            # scan-shift-branch and scan-shift-top
    make scan-shift-negative

Each level's chains are first traced in its routed DEF (``tests/scan/trace_chains.py``). Each
``scan_out`` is followed back through scan inputs, buffers, delay cells and inverters to its
``scan_in``. At the top a partition counts as the chain of its own DEF that it passes. The trace
fails when a chain holds more than 800 flops, when a scan flop is on no chain or on two, when a
flop or latch has no scan, or when a chain ends on another port or passes logic.

The testbench then runs the level's final netlist in four states from unknown, with the kit's cell
and SRAM models and timing checks off. ``scan_en`` and ``test_mode`` are 1, the raw resets are
released, and one 25 MHz clock drives both clock ports. A pseudo-random pattern goes into every
chain for 128 cycles more than the longest chain. Each ``scan_out`` must repeat its own input's
pattern after exactly the traced number of flops, with no unknown bit from then on. A netlist that
disagrees with its own DEF therefore fails. The cells have no delay in this run, so a race would
show as a chain that measures short. Shift timing is left to the sign-off command's shift mode.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths
     - cycles
     - run time
   * - ``vfe_branch``
     - 8
     - 716 each
     - 844
     - 5 s
   * - ``vfe_top``
     - 40
     - 32 partition chains of 716, 6 of 727, 1 of 726, and the control chain of 109
     - 855
     - 10 s

The top runs on about 195,000 cells with the partitions' netlists in place. The negative target
builds its bad inputs from the branch at run time and must see each of them fail.

IR drop split
-------------

The static drops of the two levels add, so the specification shares the 3% per rail out as 2.0% to
the partition and 1.0% to the top. The script reads ``ir_drop_pct`` from the figures of both
sign-off reports and fails when either share or the sum is exceeded, or when a report or its figure
is missing.

How each check was seen to fail
-------------------------------

``tests/cases/checks/negative.sh`` runs every check on its good and bad inputs, and fails unless each
good one passes and each bad one fails as stated in ``tests/cases/checks/README``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - unknown values
     - branch stand-in whose ``rb_ack`` comes from a toggle without reset
     - ``rb_ack is unknown`` from cycle 8 on, exit 1
   * - unknown values
     - branch stand-in whose output sample register is never loaded
     - ``out_i/out_q with out_valid is unknown``, exit 1
   * - rules
     - a Metal3 wire on a clock net above the leaf level
     - ``RULE clock_layers 1``
   * - rules
     - the clock port on Metal3, with a Metal3 wire and a via beside it
     - ``RULE clock_layers 3``
   * - rules
     - two padded cells with a neighbour in the next site
     - ``RULE padding 2``
   * - rules
     - a strap, a pin, a wire and a blockage on reserved tracks
     - ``RULE m5_reserve 4``
   * - rules
     - the MX copy of a partition placed 0.84 um off the pattern
     - ``RULE m5_reserve 8``
   * - flat timing
     - a heavily loaded top clock net
     - insertion 7.23 ns, exit 1
   * - flat timing
     - a heavily loaded partition clock net
     - skew 1.09 ns, exit 1
   * - flat timing
     - a 0.3 ns clock period
     - setup WNS -0.97 ns, exit 1
   * - flat timing
     - a hold uncertainty of 1.0 ns
     - hold WNS -0.84 ns, exit 1
   * - flat timing
     - a late clock at the SRAM clock pins alone
     - insertion 6.30 ns, exit 1
   * - flat timing
     - parasitics of another layout, and parasitics older than the netlist
     - exit 2 each
   * - scan shift
     - the branch netlist with the scan inputs of flop 100 of chain 0 and flop 300 of chain 1 swapped
     - chains 0 and 1 fail, and chain 1 repeats ``scan_in[0]`` after 516 flops, exit 1
   * - scan shift
     - the branch DEF with chain 1 continued into chain 0
     - ``FAULT chain 0 holds 1432 flops, over 800``, exit 1
   * - IR drop split
     - partition drop 2.31%, top report without the figure
     - exit 1, and exit 2
   * - hand-off abstract
     - a blanket Metal5 obstruction over the outline
     - ``RULE reserved_closed 7``, exit 1
   * - hand-off abstract
     - an abstract without the strip over a wire
     - ``RULE open_over_layout 1``, exit 1
   * - every script
     - a missing input file
     - exit 2

The rules check was also run on the flow's stock ``gcd`` design on this kit, which keeps none of the
rules: it reported 51 clock shapes off Metal4 and Metal5, 5 unpadded cells of 9 and 1,266 Metal5
shapes on reserved tracks, in under a second.

Runs on the final databases
---------------------------

``make signoff`` runs every check above on the ECO databases of both levels, around the sign-off
command. Their figures at the release are in ``runs/release-1.rst``: flat timing passes at every
corner and mode (skew 0.43 ns and insertion 3.41 ns at the slow corner), the rules check reads 0, 0 and
0 at both levels, the abstract check finds all 1,079 reserved tracks open and free, and the scan
shift passes on every chain. The IR drop split reads the two sign-off reports of the same run.

Flow check and equivalence
--------------------------

CI builds each level through the detailed route and then runs two more checks on what the flow left.
Both read the latest stage of the level that has a database, in the order ECO, detailed route,
clock tree, repaired placement and placement, so a level that does not route yet is checked as far
as it goes.

The flow check runs OpenROAD on the stage's DEF with the kit's LEFs, the slow and fast Liberty and the
level's functional SDC, read as sign-off reads it (``scan_en`` held at 0)::

    python3 scripts/check_flow.py --level vfe_branch --flow-dir build/flow/vfe_branch \
      --lefs "..." --sdc constraints/vfe_branch_func.sdc --slow-libs "..." --fast-libs "..." \
      --rc RC.tcl --rcx-rules RULES --log build/checks/flow/vfe_branch.log

The routed stage is extracted as sign-off extracts it (the kit's rules, 20 ohm a via cut, and the
capacitance scaled by 1.12 and 0.88 at the slow and fast corners), and an earlier stage gets
parasitics estimated from the placement. After the clock tree the clocks are propagated, and the SDC is read after the
parasitics, because its port budgets count from the tree's mean arrival.

.. list-table::
   :header-rows: 1

   * - item
     - counts
   * - ``unconstrained``
     - endpoints without a timing check and the other findings of ``check_setup``
   * - ``sdc``
     - warnings while the SDC is read, such as a port that matches nothing
   * - ``placement``
     - a failed ``check_placement``
   * - ``macros``
     - macros that are unplaced, reach past the die or overlap another macro
   * - ``supply``
     - power and ground pins of instances that are on no net
   * - ``unrouted``
     - signal nets of two pins or more without a wire (routed stage only)
   * - ``router_drc``
     - the violations that the detailed router left, from its metrics and its DRC report (routed stage
       only)
   * - ``setup``, ``hold``
     - the worst slack of both corners, setup and hold, when it is below 0

An item that is not zero fails the check unless ``signoff/pending`` lists it under the key
``LEVEL_flow_ITEM`` (for example ``vfe_top_flow_hold``, a key without a colon, as the project's own rows have). A listed item prints as ``PENDING``, and a
listed item that no longer fails prints a note, so that its row can be removed.

The equivalence check proves the layout netlist of the same stage equal to the RTL of the level's
design description. Its make targets and job files are in ``tools/``. The proof takes two steps. The
RTL is first proved equal to a repeat of the flow's synthesis, guided by the inner stages that this
run writes, and that netlist is then proved equal to the layout's. The layout's setup repair rebuilds
logic that the stages of synthesis no longer describe, so at the top a direct proof gave no answer
in 30 minutes, while the two steps take under a minute. The layout netlist is written from the
stage's database without fill and decap cells. Scan chains exist only in the layout, so the scan
outputs are taken off all three designs and ``scan_en`` is held at 0. The SRAMs are compared at
their pins, and so is each ``vfe_branch`` of the top, as the top's flow places it as a macro with
its timing view. Registers may be merged or moved in synthesis, so they are matched by the proof and
not by name. An unknown value of the RTL may take any value in the netlist in the first step. The top's
second clock turns off the guard against new pulses on clocks and resets, so crossings are left to
the clock-domain check. Only a proof passes. No answer within the wall-clock budget (10 minutes for
each step) fails, as does any other exit.

Both checks were seen to fail on bad inputs. ``tests/cases/checks/flow/run.sh`` runs the flow check on
a four-cell design and its variants, listed in ``tests/cases/checks/flow/README``, and fails unless
each ends as stated there. The equivalence check takes ``MUTATE_CELL=CELL:OTHER``, which swaps the
first such cell of the layout netlist before the proof.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flow
     - an SRAM unplaced, or placed past the die's edge
     - ``FLOW macros 1 FAIL``, exit 1
   * - flow
     - a two-pin net without a wire
     - ``FLOW unrouted 1 FAIL``, exit 1
   * - flow
     - supply nets that leave out one cell
     - ``FLOW supply 2 FAIL``, exit 1
   * - flow
     - an SDC line naming a port that the design lacks
     - ``FLOW sdc 1 FAIL`` with ``port 'scan_missing' not found``, exit 1
   * - flow
     - an output without an output delay
     - ``FLOW unconstrained 1 FAIL``, exit 1
   * - flow
     - a 0.2 ns clock
     - ``FLOW setup`` below 0, exit 1
   * - flow
     - the router's metrics with 3 violations, not listed and then listed as open
     - ``FLOW router_drc 3 FAIL``, exit 1, and ``PENDING``, exit 0
   * - flow
     - a missing DEF
     - ``cannot run``, exit 2
   * - equivalence
     - the top's placed netlist with its first ``nand2`` turned into a ``nor2``
     - not equivalent, exit 1
   * - equivalence
     - the branch's routed netlist with the same swap
     - no answer (a difference under a guessed pairing of registers), exit 2, which fails
