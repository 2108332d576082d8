# vfe_top: layout settings by stage of the flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = vfe_top
export DESIGN_NICKNAME = vfe_top
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/top/vfe_top.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/vfe_top_func.sdc
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# the partition's abstract and timing views, written from its layout
BUILD ?= build/flow
BRANCH_VIEWS = $(PROJECT_ROOT)/$(BUILD)/vfe_branch/views
export ADDITIONAL_LEFS = $(BRANCH_VIEWS)/vfe_branch.lef
export ADDITIONAL_SLOW_LIBS = $(BRANCH_VIEWS)/vfe_branch_slow.lib
export ADDITIONAL_FAST_LIBS = $(BRANCH_VIEWS)/vfe_branch_fast.lib
export ADDITIONAL_TYP_LIBS = $(BRANCH_VIEWS)/vfe_branch_typ.lib
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/vfe_top_outline.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/vfe_top_floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/vfe_top_keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/vfe_top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/vfe_top_post_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement strings buffers along the long strip nets before the cells settle,
# which legalization then pulls apart; the top places by wire length and repairs afterwards.
export GPL_TIMING_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/vfe_top_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1

# The tree starts at core_clk, in the middle of the east edge, and at ctrl_clk on the north edge.
# IHP's fanout limit of 8 holds on clocks too, so leaf clusters take at most 8 sinks. The partitions'
# clock pins are balanced by the insertion delay of their timing views (max_clock_tree_path). With
# a skew bound of 0.3 ns the top's own registers spread over 0.58 ns once routed, and with the
# partitions' flops 1.01 ns flat at the slow corner (route-top-5), against 0.7 ns through the
# hierarchy, so the bound is 0.15 ns. CTS_ARGS replaces the flow's own options, so it repeats them.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew 0.15

# The port budgets count from the tree's mean arrival, so the SDC is read again once the tree
# stands and timing is repaired after that (POST_CTS_TCL) in place of the flow's own repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export CLOCK_PORTS = core_clk ctrl_clk

# From the tree on, the top's wires are timed with parasitics fitted to its extraction, each
# partition's clock pin is delayed to the top's registers once its port buffers stand, and the
# equalizer port registers are delayed to the mean arrival through the hierarchy, which the
# partition's views give with its flops' count and mean latency.
export LAYER_RC_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
export PARTITION_CLOCK_DELAY_TCL = $(FLOW_SCRIPTS)/top_clock_pin_delay.tcl
export PORT_CLOCK_TCL = $(FLOW_SCRIPTS)/top_port_clock.tcl
export PARTITION_CLOCKS = $(BRANCH_VIEWS)/vfe_branch_clock

# routing
# Global routing takes the padding and the routing layers again, so that repairs legalize around
# padded cells and the clock nets above the leaf level stay on Metal4 and Metal5, and puts antenna
# diodes at the partitions' edges. Detailed routing gets the same layers on those nets by name.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_detail.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_clock_access.tcl
export PARTITION_ANTENNAS_TCL = $(FLOW_SCRIPTS)/top_antennas.tcl

# The edge strips are about 80 um high and carry every signal between the west edge, the
# partitions and the east strip along them. On Metal2 to Metal5 at the partitions' adjustments,
# their horizontal capacity overflowed by 26,500 tracks. The top takes Metal1 for signals too and
# holds back capacity only on Metal2, where the cells' pins are reached, so that global routing
# counts the tracks that are really free. The strips hold cells at 60% density, which leaves
# detailed routing its room.
export ROUTE_SIGNAL_LAYERS = Metal1-Metal5
export ROUTE_LAYER_ADJUSTMENTS = Metal1 0.0 Metal2 0.2 Metal3 0.0 Metal4 0.0 Metal5 0.0

# The router leaves about 40 violations beside rail jogs and pins, and stops only after several
# rounds on them, so each antenna round took 3.5 minutes. The hook after the detailed route moves
# those cells first and repairs antennas after that.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ROUTE_MARKERS_TCL = $(FLOW_SCRIPTS)/top_route_markers.tcl

# Fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The partitions' GDS carries their SRAMs' own layout.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/$(BUILD)/vfe_branch/eco/results/6_final.gds
