Physical design
===============

Both levels are laid out on IHP SG13G2 with the stock OpenROAD flow and the project's own floorplan,
grid, scan and padding scripts (``flow/``). The branch partition is hardened once and placed four
times in the top, in two rows that face each other with their SRAM strips. This chapter derives the
outlines, the channels, the pin groups, the port budgets between the levels, the power grid and the
clock latency budget. The outlines follow from the synthesized netlist by the rules below, which
the floorplan scripts apply at every floorplan and ``scripts/outline.py`` applies to a netlist or a
synthesis report ahead of the flow. Outline figures are those of the trial layouts of run
flow26-1; the other figures are from the first synthesis at 64 taps (run synth-branch-2) and move
with the netlist.

Branch partition
----------------

Outline
~~~~~~~

The SRAM strip sets the width. The three SRAMs stand side by side along the inner edge, unrotated,
so the core is their widths plus 10 um at each end, 784.48 + 2 x 416.64 + 2 x 10 = 1,637.76 um, on
the 0.48 um site grid (3,412 sites). What the width leaves beside the SRAMs is shared out as two
equal gaps on the site grid (9.6 um). The height follows from a starting utilization of 62%, counted
as the cells that placement starts from and the SRAMs over the core:

    rows = round(area / 0.62 / 1,637.76 um / 3.78 um)

Placement starts from the floorplan, not from the synthesized netlist. The floorplan swaps every
flop for its scan twin (``sg13g2_sdfrbpq_1`` is 16.80 um wide against 12.96 um, 14.5 um2 more a
flop) and gives each load of a tie cell a tie cell of its own, so the outline counts both. In
flow26-1 the synthesized cells and SRAMs take 700,990 um2, the 4,631 scan flops add 67,220 um2 and
the 2,188 tie cells 15,865 um2. Sized on the synthesized netlist alone, the same core would start
placement at 69% (release 1.3 reads 69.3%).

The core is that many rows of 3.78 um. The die adds 4.8 um at each side, 7.56 um below the core
and at least 6.0 um above it, and its height is rounded up to a whole number of 1.68 um steps.

.. list-table::
   :header-rows: 1

   * - figure
     - flow26-1
   * - cells and SRAMs as placement starts
     - 784,075 um2 (SRAMs 249,079 um2)
   * - core
     - 1,637.76 x 771.12 um (204 rows of 3.78 um)
   * - starting utilization
     - 61.9% by the floorplan check, 62.1% as the outline counts it
   * - die
     - 1,647.36 x 786.24 um (1,295,220 um2)
   * - core margins
     - 4.8 um at the sides, 7.56 um at the inner edge, 7.56 um at the outer edge
   * - SRAMs, lower left corners (MX)
     - x = 4.80, 431.04 and 857.28 um, y = 7.56 um

A smaller netlist keeps the width, which the SRAMs set, and loses height. At 700,000 um2, for
example, the core has 182 rows and the die is 1,647.36 x 702.24 um (``scripts/outline.py
--branch-area 700000``).

The die height is a whole number of 1.68 um steps (468), and the die origin lies on a reserved
Metal5 track. An R0 copy and an MX copy placed on the same pattern in the top therefore both keep
every reserved track of the partition on a reserved track of the top. The core starts on the row
grid of the die (7.56 um) so that the rows, the 0.42 um Metal5 tracks and the pattern stay in step.

SRAM strip
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - position, west to east
     - instance
     - macro
     - orientation
   * - 1
     - ``u_corr.port[0].u_sram.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - MX
   * - 2
     - ``u_corr.port[1].u_sram.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - MX
   * - 3
     - ``u_dbuf.u_sram.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX

The SRAMs have all their signal pins on one edge. Mirroring about x puts that edge on top, facing
the logic, and keeps the Metal4 supply pins upright so that horizontal Metal5 straps cross them. The
delay buffer sits at the east end, next to the output pins that the top's time base reads. Rows are
cut 10 um beside and 2 um above the SRAMs, which leaves no cells in the gaps between them. The SRAM
inputs need 1.0 to 1.4 ns of hold delay at the slow corner, so a 20 um band above each pin edge is
held to 50% cell density and keeps room for the delay cells next to the pins.

Pins
~~~~

Every signal pin lies on the outer (top) edge, on Metal4 at a 2.4 um pitch, in three groups.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - place
   * - stream
     - ``in_i``, ``in_q``, ``in_valid``
     - west end, from 24 um
   * - control
     - ``core_clk``, ``core_rst_n``, ``rb_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - centred on the edge
   * - time base and results
     - ``tb_*``, ``buf_*``, ``out_*``, ``peak_*``, ``locked``
     - east end, to 24 um from the corner

In the MX copies of the south row the same pins lie on the south edge. The supply pins are the
TopMetal1 straps of the grid.

Top
---

Outline
~~~~~~~

The top places the four partitions in two rows of two. The north row (``u_branch0``, ``u_branch1``)
is R0 with its pins on the north side, the south row (``u_branch2``, ``u_branch3``) is MX with its
pins on the south side, so the SRAM strips of both rows face each other across the row channel.

.. list-table::
   :header-rows: 1

   * - part
     - size
     - reason
   * - row channel
     - 10.08 um
     - faces SRAMs on both sides and carries only the grid
   * - column channel
     - 9.6 um
     - carries only the grid; the edge strips carry the signals
   * - north and south strips
     - 80.64 um above and below the rows
     - the edge-strip registers and about 300 wires of each row's traffic
   * - east strip
     - 587.52 um wide, full height
     - the top's own logic: time bases, combiners, phase trackers, handler, bus master
   * - die
     - 3,912.00 x 1,769.04 um (6,920,484 um2)
     - within the specification's 6,950,000 um2

The rows and strips set the height. The south row sits on the first 1.68 um step above the core
margin (11.34 um) and the south strip, at 92.40 um, and the north row one partition height and the
row channel above it, at 888.72 um. The core ends on the row grid at least a strip above the north
row, and the die on the next 1.68 um step above the margin. The columns take twice the
partition width and the column channel, 3,304.32 um, from x = 10.08 um. The east strip is what the
top's own cells, as placement starts from them, need at 38% over the three strips together, and
never less than 200 um:

    east strip = (top cells / 0.38 - 2 x 80.64 um x 3,304.32 um) / core height

rounded up to the site grid. The cells are counted as for the partition, with the scan flops and
the split tie cells in. In layout26-2 they take 592,200 um2 (500,936 um2 as synthesized), which gives
587.52 um, and the die is 3,912.00 x 1,769.04 um. The routing trials of release 1.1 counted
synthesized cells and settled on 30% of them, which is 35.5% of the starting cells. With the
partitions sized on their scan flops, 35.5% gives a die over the specification's 6,950,000 um2
(7,023,192 um2 in layout26-1), so the strips are filled to 38% (32% of the synthesized cells). Both
tops at 38% routed with no violation, with 1,292 and 1,588 overflowing gcell edges before global
routing's reroute (layout26-1, layout26-2) against 1,683 at 35.5%. Release 1.0 filled the strips to
40% of its synthesized cells. With the smaller top of release 1.1, 40% gave an east strip of 447 um,
and the south strip's routes overflowed global routing on 741 gcell edges where they turn into the
east strip (the router counted 408 nets across 423 tracks there). At 30% global routing leaves 22
edges, which detailed routing clears. With the strips half full, legalization
moved cells up to 870 um and broke the repaired nets (run place-top-1). A placement blockage covers
both partition rows and their channels, and the few cells that global placement still leaves on the
partitions (gates that join pins of both rows, and some port and edge-strip registers) go before
repair to the strip nearest the middle of their nets. Each net counts once there and nets of more
than 32 pins not at all, since a flop's ``scan_en`` alone would otherwise send it to the east strip
(run repair-top-1). Partition rows sit on the 1.68 um pattern (92.40 and 888.72 um) and columns on
the 0.48 um track grid (10.08 and 1,667.04 um).

``scripts/outline.py`` gives the same outlines and places from the synthesized netlists when it
counts the cells by their LEF sizes, as the floorplan does (``--branch-netlist``, ``--top-netlist``
and ``--lef``): for layout26-2 it gives 784,075 and 592,200 um2 and the dies above. A synthesis
report (``--branch-report``, ``--top-report``) gives the scan flops but not the split tie cells, so
its outlines come out short (200 rows in place of 204 for flow26-1). The partition's height moves
with its own netlist and the top's height with the partition, while the top's width moves with the
top's own cells.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - ports
   * - west, beside the north strip
     - ``dc0_*`` then ``dc1_*``, from the north
   * - west, beside the south strip
     - ``dc2_*`` then ``dc3_*``, from the north
   * - east
     - ``eq0_*`` in the north half, ``core_clk`` in the middle with ``core_rst_n``, ``eq1_*`` in the
       south half
   * - north, over the east strip
     - ``ctrl_clk``, ``ctrl_rst_n``, ``cfg_*``, ``sts_*``, ``scan_en``, ``test_mode`` and the top's
       own scan chains
   * - north and south, over each partition
     - that partition's ``scan_in`` and ``scan_out`` bits, centred on its own scan pins

Pins on the west and east edges are on Metal3 and those on the north and south edges on Metal4. The
clock ports are the exception on the east edge, because every clock net above the leaf level uses
only Metal4 and Metal5. ``core_clk`` is a Metal5 pin there, 0.84 um past a reserved Metal5 track, in
the middle of the free band. ``ctrl_clk`` is a Metal4 pin on the north edge, and the partition's
``core_clk`` is a Metal4 pin like all of its signal pins.

Port budgets between the levels
-------------------------------

Every partition port but clock, reset and scan is registered inside the partition next to its pin,
so the partition needs only a short part of the cycle on these paths and the top keeps the rest for
the long runs along the edge strips. The longest such run is from ``u_branch0``'s east pin group,
over the north strip, to the east strip: about 2.0 mm.

.. list-table::
   :header-rows: 1

   * - path, inside the partition
     - slow corner
   * - port register clock to output, with a port buffer and 20 fF
     - 0.9 to 1.3 ns
   * - or: input buffer, a short wire and the register's setup
     - 0.6 ns
   * - setup uncertainty
     - 0.233 ns
   * - skew of the port register against the mean clock arrival
     - up to 0.3 ns
   * - share given to the partition
     - 1.642 ns

The partition's input and output delays are therefore 7.742 - 1.642 = 6.1 ns at the registers' mean
clock arrival, with -min 0 so that the partition itself never leans on the top for hold. The top
then has 6.1 ns for a register's clock-to-output time (about 0.5 ns) and 2 mm of buffered wire
(about 1.2 ns at the slow corner), which also leaves the edge-strip stages free to sit anywhere along
the strip.

The placed levels bear this out. In place-branch-3 the slowest output path inside the partition
arrives 1.16 ns after the clock (``buf_wr_addr[2]``), within its 1.41 ns after uncertainty. In
place-top-4 the top's side of the same paths at ``u_branch0``, the far partition, uses far less than
its 6.1 ns:

.. list-table::
   :header-rows: 1

   * - path at the top
     - arrival
     - slack
   * - ``u_branch0/peak_gain[0]`` to its edge-strip register
     - 1.74 ns
     - 5.24 ns
   * - ``u_branch0/out_i[14]`` to its edge-strip register
     - 1.34 ns
     - 5.58 ns
   * - register bus write data to ``u_branch0/rb_wdata[0]``
     - 1.43 ns
     - 5.49 ns
   * - reset synchronizer to ``u_branch0/core_rst_n``
     - 3.96 ns
     - 0.56 ns

The core reset from the top's synchronizer reaches all 5,728 flops of a partition, so the partition
gets the larger share there: an input delay of 3.5 ns leaves 4.24 ns for its reset tree, and the
top's 3.5 ns covers about 3.4 mm from the east strip to ``u_branch0``'s reset pin. In the shift
mode the top's scan ports have 16 ns outside the die and the top keeps 4 ns for its wires, so every
partition port has 20 ns outside the partition.

The top's own ports follow the specification: 3.1 ns on the down-converter inputs, 5.0 ns on the
equalizer ports and 10 ns on the ``ctrl_clk`` links, each against the mean clock arrival at the
port registers.

Power grid
----------

The static drop of 3% per rail is shared as 2.0% inside a partition and 1.0% in the top, since the
two add up at every cell of a partition.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - shapes
   * - partition
     - Metal1
     - rails along the rows, 0.44 um
   * - partition
     - Metal5
     - 1.0 um straps over each SRAM, one pair every 20.16 um, on free band centres
   * - partition
     - TopMetal1
     - 2.2 um straps every 75.6 um for each net, the partition's supply pins
   * - top
     - Metal1
     - rails of the top's own rows
   * - top
     - TopMetal1
     - 2.2 um straps every 75.6 um over the strips, clear of the partitions
   * - top
     - TopMetal2
     - 3.0 um straps every 60 um for each net across the whole die, the top's supply pins, joined
       to every TopMetal1 strap they cross and so to the partitions' pins

The chip keeps one Metal5 track in four, at y = 1.68k um from each level's origin, for its tuner
buses. Each reserved track is a routing blockage of the track's width across the die. A power shape
beside a reserved track needs 0.24 um of space from it, so every Metal5 power shape lies inside the
1.0 um band between two reserved tracks. A rail's via stack to TopMetal1 needs a 0.62 um Metal5 pad,
which fits only on the band's centre line, 0.84 um past a reserved track. Rails repeat every 3.78 um,
which is 2 x 1.68 + 0.42 um, so the rails fall at four phases against the pattern and only one in
four lies on a band centre. The other three keep their Via1 on the rail and rise from the nearest
band centre, joined to the rail by a Metal2 jog of 0.42 or 0.84 um. In the branch at 64 taps that
gives 935 straight stacks and 2,704 jogged ones; ``scripts/check_rails.tcl`` proves that every rail
of a level reaches its supply pins.

Clock latency budget
--------------------

``core_clk`` enters on Metal5 in the middle of the east edge. The top's tree runs north and south through the
east strip and west along the edge strips to each partition's clock pin, which sits in the middle of
its outer edge, and to the top's own registers. The insertion delay limit of 5.1 ns through the
hierarchy is shared as follows.

.. list-table::
   :header-rows: 1

   * - part
     - budget
   * - top, port to the far partitions' clock pins (about 3.4 mm)
     - 2.4 ns
   * - partition, clock pin to its flops and SRAMs (5,728 sinks over 1.6 x 0.8 mm)
     - 1.5 ns
   * - margin
     - 1.2 ns

The top's own registers in the east strip are delayed by its tree to the partitions' mean arrival, so
that the port budgets above hold at both ends of a path.

The skew limit of 0.7 ns applies to the flat timing of the hierarchy, at every register of both
levels. Each level's clock arrivals span a window: the top's own registers over its tree, whose
leaves lie from the clock port to the west ends of the edge strips, and each partition's flops over
its own tree, shifted by the arrival at its clock pin. The flat skew is therefore the top's
window, widened by however far a partition's window reaches past either of its edges. The slow
corner is the widest, so the budget is set there.

.. list-table:: Flat skew at the slow corner, late arrivals (ns)
   :header-rows: 1

   * - window
     - plan
     - release 1.3 (release-4)
     - revision 2.0 flow (flow20-2)
   * - top's own registers
     - 0.55
     - 0.517 (2.647 to 3.164)
     - 0.478 (2.921 to 3.399)
   * - a partition's flops over its own tree
     - 0.25
     - 0.250
     - 0.236
   * - partitions' windows: the earliest and latest flop of the four
     - inside the top's window
     - 2.791 to 3.323
     - 3.024 to 3.376
   * - past the top's window
     - 0
     - 0.159 late (``u_branch3``)
     - 0
   * - flat skew, against 0.7
     - 0.55
     - 0.676
     - 0.479

The tree builder bounds each level's skew on estimated wires (0.15 ns at the top, 0.2 ns in the
partition), and routing and extraction widen that to the figures above. The partition's window fits
inside the top's when its middle lies within half the difference of the two, 0.15 ns on the plan's
figures, of the top's middle. The top's tree stage delays each partition's clock pin by buffers of
about 0.1 ns each until the partition's flops, at the pin's arrival and the middle of the view's
insertion range, reach the top's median arrival less 0.06 ns on estimated wires
(``flow/scripts/top_clock_pin_delay.tcl``). That places the partitions' middles 0.02 ns before to
0.10 ns after the top's middle in flow20-2. In release 1.3 the middle of ``u_branch3``'s window lay
0.29 ns after the top's, and its last flops set the skew. The plan keeps 0.15 ns of the limit in hand, and the revision 2.0 flow
keeps 0.22 ns.

Manufacturing rules in the flow
-------------------------------

.. list-table::
   :header-rows: 1

   * - rule
     - how the flow keeps it
   * - clock nets above the leaf level on Metal4 and Metal5
     - clock ports on Metal4 or Metal5, ``set_routing_layers -clock Metal4-Metal5`` and the upper
       clock nets held to those layers by name at both levels, and clock cells moved after detailed
       routing where the router still leaves such a net on a lower layer. The upper nets are found
       from the clock ports through every cell with one signal input and one signal output
       (buffers, inverters and delay cells) and the clock gates' clock pins. Antenna diodes are no
       load, and a net is a leaf only when a register, latch, SRAM or partition clock pin hangs on
       it. The rules check walks the tree the same way
   * - one site of padding beside every cell with five or more signal pins
     - the cells are found in the libraries by their signal pins and padded before every legalization;
       the scan flops, ``dfrbp``, ``mux4``, ``a221oi``, ``a22oi`` and the four-input gates qualify
   * - one Metal5 track in four free
     - blockages on the reserved tracks, power shapes in the free bands, rail jogs

``scripts/check_floorplan.tcl`` holds a placed level to these settings and to the floorplan above
(the starting utilization, read from the level's floorplan and within 0.5 points of 62% in the
partition, keep-outs, pin sides, macro orientation, channels, reserved tracks, padding and scan
chains of at most 800 flops in one clock domain).

Wire parasitics and the ECO stage
---------------------------------

The kit's flow settings give Metal1 no capacitance and each via cut 2 ohm, while the extraction that
sign-off runs gives Metal1 0.150 fF/um and each cut 20 ohm. The top routes signals on Metal1 as
well, so its repairs use per-layer figures fitted to that extraction
(``flow/scripts/top_layer_rc.tcl``, from ``scripts/fit_layer_rc.py``). The partition routes on
Metal2 to Metal5 and keeps the kit's settings, where the difference is small.

The channels between and beside the partitions have no rows and carry only the grid, so Metal1 to
Metal4 are blocked over them after the grid is built. Nets between the north and south strips
then run through the east strip, where repair can buffer them. Without the blockage one such net
took 5.2 mm of wire through the column channel and missed the slew limit.

Every level ends with an ECO stage on its routed database (``flow/scripts/eco_repair.tcl``). Each
pass extracts the layout with sign-off's own extractor and settings (a DEF of the database read into
OpenROAD, 22 ohm a contact, 20 ohm a cut, the kit's rules, capacitance scaled by 1.12 and 0.88 for
the slow and fast corners) and reads the parasitics before the SDC. The passes are the design rules
at both corners, setup at the slow corner and hold at the fast corner in the functional mode, and
hold at the fast corner in the shift mode. Cells that stood before are locked during legalization,
and only the nets of new, resized or moved cells are routed again. After each round the layout is
timed as sign-off times it, one corner and mode a session, and the round repeats, three times at
most, while anything misses. The final layout is timed at both corners in both modes, and the stage
fails on any negative setup or hold slack or design-rule violation there that ``signoff/pending``
does not list (``scripts/check_eco_timing.py``, which matches the rows as the flow check does). Such
a row is named ``LEVEL_eco_CORNER_MODE_CHECK``, for example ``vfe_top_eco_fast_shift_hold``. The last extraction serves the partition's timing views, the top's
flat timing and the stage's own report (``eco/reports/final``). The partition's views and the
top's GDS merge are taken from the partition's ECO database.

Timing in the flow and at sign-off
----------------------------------

The flow reads the same constraint files as sign-off, and differs from it in one switch,
``FLOW_SCAN_EN_FREE``, which leaves ``scan_en`` free where a session sets it.

.. list-table::
   :header-rows: 1

   * - session
     - functional mode
     - shift mode
   * - sign-off, the flow's stages and the ECO's functional passes
     - ``scan_en`` at 0
     - ``scan_en`` at 1
   * - hold repair after the tree and the ECO's shift pass
     - not run
     - ``scan_en`` free, timed against the 40 ns scan clock
   * - the partition's timing views and the hand-off views
     - ``scan_en`` free, so that the models keep the scan ports' arcs
     - not written

Up to release 1.3 the flow timed ``scan_en`` as a core input with 1.0 ns of input delay in the
functional mode, so that the shift paths got hold repair there, and setup repair rebuilt its tree
of 4,900 loads at every stage for a path that sign-off never times (run repair-top-1). The chains'
links are now repaired for hold in a shift-mode session after the tree stage, and ``scan_en`` meets
the scan clock with 12 ns or more to spare at both levels (run flow20-1). With ``scan_en`` at 0 no timed path runs through its
tree, and the repair after the tree still took out and put back about 300 of its cells, so its nets
and cells are held through that repair.

The port budgets count from the register whose clock arrival is nearest the mean. Sign-off picks
it for each corner on the extracted tree, and so do the ECO's passes, which run one corner a session
and read the extraction before the SDC. The stages before the ECO time both corners in one session
on estimated wires, where one register serves both corners. The ECO's reading of setup and hold
equals sign-off's to the picosecond on both levels (run flow20-1).

The top's registers that drive the equalizer outputs, and nothing else but scan inputs, sit on leaves
of the top's own tree, while the chip counts their port budgets from the mean arrival over every
register of the hierarchy, the partitions' flops included. The top's tree stage therefore delays
each such leaf that arrives more than 0.05 ns before that mean at the fast corner by a delay cell and
a driver (``flow/scripts/top_port_clock.tcl``), ahead of timing repair, so that the hold repair
that follows sees the later clock. The mean through the hierarchy is taken from the top's tree and
from the sink count and mean latency that the partition's views give (``vfe_branch_clock_*.txt``).
Release 1.3 made the same change as an ECO on the routed top (flat-hold-1), when a flat hold miss of
2.4 ps showed the need.

Every consumer of the partition's layout reads the final databases of the two ECO stages, so a
clean build makes the shipped layouts in one pass:

.. list-table::
   :header-rows: 1

   * - consumer
     - reads
   * - the top's stages and its GDS merge
     - the partition's views and GDS, written from its ECO database
   * - sign-off of both levels, the hand-off views, the rules check and the scan check
     - both ECO databases and the partition's views
   * - flat timing through the hierarchy
     - both levels' final extraction by the ECO stage (``eco/parasitics/final``)
