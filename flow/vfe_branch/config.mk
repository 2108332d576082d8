# vfe_branch: layout settings by stage of the flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = vfe_branch
export DESIGN_NICKNAME = vfe_branch
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/branch/vfe_branch.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/vfe_branch_func.sdc
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# libraries: standard cells at the slow and fast corners, and the SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/vfe_branch_outline.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/vfe_branch_floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/vfe_branch_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/vfe_branch_keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/vfe_branch_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/reserved_tracks.tcl

# placement
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding.tcl
# Hold repair keeps 50 ps in hand. The ECO stage extracts as sign-off does and reads its hold
# slack within 2 ps, and at 0.1 ns the repairs put about 600 delay cells on paths that met hold.
export HOLD_SLACK_MARGIN = 0.05
export SKIP_REPORT_METRICS = 1

# The tree starts at the partition's clock pin. IHP's fanout limit of 8 holds on clocks too, so
# leaf clusters take at most 8 sinks. CTS_ARGS replaces the flow's own options, so it repeats them.
# The skew bound keeps the tree builder from spending skew on data paths, since the top's budget
# through the hierarchy is 0.7 ns. Left to itself the builder may keep to buffers alone, which made
# the insertion delay 2.2 ns; with the inverters offered too it is 1.7 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
CTS_CELLS = $(foreach size,1 2 4 8 16,sg13g2_buf_$(size) sg13g2_inv_$(size))
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.2 -buf_list "$(CTS_CELLS)"

# The port budgets count from the tree's mean arrival, so the SDC is read again once the tree
# stands and timing is repaired after that (POST_CTS_TCL) in place of the flow's own repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export CLOCK_PORTS = core_clk

# routing
# Global routing takes the padding and the routing layers again, so that repairs legalize around
# padded cells and the clock nets above the leaf level stay on Metal4 and Metal5; detailed routing
# gets the same layers on those nets by name.
# Signals use Metal2 to Metal5, and crowded Metal2 slows detailed routing most, so global routing
# leaves it the most room. The reserved Metal5 tracks are blockages, which it already counts.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_detail.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_clock_access.tcl
export ROUTE_SIGNAL_LAYERS = Metal2-Metal5
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
