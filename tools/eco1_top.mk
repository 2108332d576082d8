# ECO 1 of the top: the clock of the output-port registers balanced to the mean arrival through the
# hierarchy, on release 1.1's routed top, in build/eco1/vfe_top. Included from the root Makefile
# after tools/flow.mk. OpenROAD extracts and times as sign-off does, sta times the hierarchy flat,
# and laypnr makes the change and runs the flow's last stage.
#   make eco1-top               the stage, its extraction and the top's own timing
#   make flat-timing-eco1       flat timing on the stage's top and the partition's final layout
# ECO1_BRANCH_VIEWS and ECO1_BRANCH_FINAL name the partition's views and final layout.

ECO1_TOP := $(ECO1)/vfe_top
ECO1_INPUT := $(BUILD)/vfe_top/eco/results
ECO1_BRANCH_VIEWS ?= $(BUILD)/vfe_branch/views
ECO1_BRANCH_FINAL ?= $(BUILD)/vfe_branch/eco/results
ECO1_THREADS ?= 4
STA ?= sta

ECO1_CORNERS := slow fast
ECO1_RC_slow := slow_1p08V_125C
ECO1_RC_fast := fast_1p32V_m40C
ECO1_BRANCH_LIB_slow := $(ECO1_BRANCH_VIEWS)/vfe_branch_slow.lib
ECO1_BRANCH_LIB_fast := $(ECO1_BRANCH_VIEWS)/vfe_branch_fast.lib
ECO1_BRANCH_LIB_typ := $(ECO1_BRANCH_VIEWS)/vfe_branch_typ.lib
ECO1_TOP_LEFS = $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(ECO1_BRANCH_VIEWS)/vfe_branch.lef
ECO1_BRANCH_LEFS = $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

.PHONY: eco1-top flat-timing-eco1

# $(call eco1_top_extract,DEF,LEFS,FOLDER) writes the level's netlist and one SPEF a corner from its DEF
define eco1_top_extract
	@mkdir -p $(3)
	EXTRACT_LEFS="$(2)" EXTRACT_DEF=$(1) EXTRACT_FOLDER=$(3) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  $(OPENROAD) -no_init -threads $(ECO1_THREADS) -exit flow/scripts/eco1_top_extract.tcl > $(3)/extract.log 2>&1 \
	  || { tail -20 $(3)/extract.log; exit 1; }
endef

# partition and top as they stand, extracted
$(ECO1_TOP)/partition/final.v.stamp: $(ECO1_BRANCH_FINAL)/6_final.def flow/scripts/eco1_top_extract.tcl
$(ECO1_TOP)/partition/final.v: $(ECO1_TOP)/partition/final.v.stamp
	$(call eco1_top_extract,$(ECO1_BRANCH_FINAL)/6_final.def,$(ECO1_BRANCH_LEFS),$(ECO1_TOP)/partition)

$(ECO1_TOP)/before/final.v.stamp: $(ECO1_INPUT)/6_final.def $(ECO1_BRANCH_VIEWS)/vfe_branch.lef flow/scripts/eco1_top_extract.tcl
$(ECO1_TOP)/before/final.v: $(ECO1_TOP)/before/final.v.stamp
	$(call eco1_top_extract,$(ECO1_INPUT)/6_final.def,$(ECO1_TOP_LEFS),$(ECO1_TOP)/before)

# Clock arrivals through the hierarchy, flat, one corner a session
ECO1_ARRIVALS := $(foreach corner,$(ECO1_CORNERS),$(ECO1_TOP)/reports/arrivals_$(corner).txt)
ECO1_FLAT_LIBS_slow := $(STDCELL_LIB_slow) $(SRAM_LIBS_slow)
ECO1_FLAT_LIBS_fast := $(STDCELL_LIB_fast) $(SRAM_LIBS_fast)

# $(call eco1_arrivals,FOLDER,NAME) writes reports/NAME_CORNER.txt from the top extracted in FOLDER
define eco1_arrivals
	@mkdir -p $(ECO1_TOP)/reports $(ECO1_TOP)/logs
	@rm -f $(foreach corner,$(ECO1_CORNERS),$(ECO1_TOP)/reports/$(2)_$(corner).txt)
	$(foreach corner,$(ECO1_CORNERS),ARRIVALS_CORNER=$(corner) ARRIVALS_LIBS="$(ECO1_FLAT_LIBS_$(corner))" \
	  ARRIVALS_TOP_NETLIST=$(1)/final.v ARRIVALS_TOP_SPEF=$(1)/$(ECO1_RC_$(corner)).spef \
	  ARRIVALS_BLOCK_NETLIST=$(ECO1_TOP)/partition/final.v \
	  ARRIVALS_BLOCK_SPEF=$(ECO1_TOP)/partition/$(ECO1_RC_$(corner)).spef \
	  ARRIVALS_SDC=constraints/vfe_top_func.sdc ARRIVALS_OUT=$(ECO1_TOP)/reports/$(2)_$(corner).txt \
	  $(STA) -no_init -no_splash -threads 2 -exit flow/scripts/eco1_top_arrivals.tcl \
	  > $(ECO1_TOP)/logs/$(2)_$(corner).log 2>&1 & ) wait
	@for corner in $(ECO1_CORNERS); do grep -q '^mean' $(ECO1_TOP)/reports/$(2)_$$corner.txt 2>/dev/null \
	  && ! grep -qi '^error' $(ECO1_TOP)/logs/$(2)_$$corner.log \
	  || { tail -20 $(ECO1_TOP)/logs/$(2)_$$corner.log; echo "eco1: no arrivals at $$corner"; exit 1; }; done
endef

$(ECO1_TOP)/reports/arrivals.stamp: $(ECO1_TOP)/before/final.v $(ECO1_TOP)/partition/final.v \
	flow/scripts/eco1_top_arrivals.tcl constraints/vfe_top_func.sdc
$(ECO1_ARRIVALS) &: $(ECO1_TOP)/reports/arrivals.stamp
	$(call eco1_arrivals,$(ECO1_TOP)/before,arrivals)

# The ECO on the routed top, then the flow's final report and GDS on its result
ECO1_TOP_DIRS = WORK_HOME=$(CURDIR)/$(ECO1_TOP) RESULTS_DIR=$(CURDIR)/$(ECO1_TOP)/results \
	LOG_DIR=$(CURDIR)/$(ECO1_TOP)/logs REPORTS_DIR=$(CURDIR)/$(ECO1_TOP)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO1_TOP)/objects
ECO1_PARTITION = ADDITIONAL_LEFS=$(abspath $(ECO1_BRANCH_VIEWS)/vfe_branch.lef) \
	ADDITIONAL_SLOW_LIBS=$(abspath $(ECO1_BRANCH_VIEWS)/vfe_branch_slow.lib) \
	ADDITIONAL_FAST_LIBS=$(abspath $(ECO1_BRANCH_VIEWS)/vfe_branch_fast.lib) \
	ADDITIONAL_TYP_LIBS=$(abspath $(ECO1_BRANCH_VIEWS)/vfe_branch_typ.lib) \
	ADDITIONAL_GDS=$(abspath $(ECO1_BRANCH_FINAL)/6_final.gds)

$(ECO1_TOP)/results/6_final.gds.stamp: $(ECO1_INPUT)/6_final.odb $(ECO1_INPUT)/5_route.sdc $(ECO1_ARRIVALS) \
	flow/scripts/eco1_top_clock.tcl flow/vfe_top/config.mk constraints/vfe_top_func.sdc \
	$(addprefix flow/scripts/,padding.tcl routing_layers.tcl route_detail.tcl route_clock_access.tcl route_clock.tcl \
	top_route_markers.tcl top_layer_rc.tcl) \
	$(ECO1_BRANCH_VIEWS)/vfe_branch.lef $(ECO1_BRANCH_LIB_slow) $(ECO1_BRANCH_LIB_typ) $(ECO1_BRANCH_LIB_fast) \
	$(ECO1_BRANCH_FINAL)/6_final.gds
$(ECO1_TOP)/results/6_final.gds: $(ECO1_TOP)/results/6_final.gds.stamp
	@mkdir -p $(ECO1_TOP)/results $(ECO1_TOP)/logs $(ECO1_TOP)/reports $(ECO1_TOP)/objects
	cp $(ECO1_INPUT)/5_route.sdc $(ECO1_TOP)/results/5_route.sdc
	cp $(ECO1_INPUT)/5_route.sdc $(ECO1_TOP)/results/6_1_fill.sdc
	ECO1_INPUT_ODB=$(ECO1_INPUT)/6_final.odb ECO1_OUTPUT_ODB=$(ECO1_TOP)/results/6_1_fill.odb \
	ECO1_SDC=constraints/vfe_top_func.sdc FLOW_SCAN_EN_FREE=1 \
	ECO1_ARRIVALS_SLOW=$(ECO1_TOP)/reports/arrivals_slow.txt ECO1_ARRIVALS_FAST=$(ECO1_TOP)/reports/arrivals_fast.txt \
	PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) REPORTS_DIR=$(ECO1_TOP)/reports \
	SLOW_LIBS="$(STDCELL_LIB_slow) $(ECO1_BRANCH_LIB_slow)" TYP_LIBS="$(STDCELL_LIB_typ) $(ECO1_BRANCH_LIB_typ)" \
	FAST_LIBS="$(STDCELL_LIB_fast) $(ECO1_BRANCH_LIB_fast)" \
	$(call eco_settings,vfe_top) \
	  $(LAYPNR) -threads $(ECO1_THREADS) -exit flow/scripts/eco1_top_clock.tcl > $(ECO1_TOP)/logs/eco1_clock.log 2>&1 \
	  || { tail -30 $(ECO1_TOP)/logs/eco1_clock.log; exit 1; }
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/vfe_top/config.mk \
	  PROJECT_ROOT=$(CURDIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO1_THREADS) $(ECO1_TOP_DIRS) $(ECO1_PARTITION) \
	  do-6_final.sdc do-6_report do-gds

# The result extracted as sign-off extracts it, and the top's own timing on it, one corner and
# mode a session; the same on release 1.1's top for comparison
ECO1_MODES := func shift
ECO1_TIMING_LIBS_slow := $(STDCELL_LIB_slow) $(ECO1_BRANCH_LIB_slow)
ECO1_TIMING_LIBS_fast := $(STDCELL_LIB_fast) $(ECO1_BRANCH_LIB_fast)

$(ECO1_TOP)/parasitics/final.v.stamp: $(ECO1_TOP)/results/6_final.gds $(ECO1_BRANCH_VIEWS)/vfe_branch.lef \
	flow/scripts/eco1_top_extract.tcl
$(ECO1_TOP)/parasitics/final.v: $(ECO1_TOP)/parasitics/final.v.stamp
	$(call eco1_top_extract,$(ECO1_TOP)/results/6_final.def,$(ECO1_TOP_LEFS),$(ECO1_TOP)/parasitics)

# $(call eco1_timing,FOLDER,NAME) times the extracted top in FOLDER into reports/NAME_CORNER_MODE.txt
define eco1_timing
	@mkdir -p $(ECO1_TOP)/reports
	$(foreach corner,$(ECO1_CORNERS),$(foreach mode,$(ECO1_MODES),TIMING_CORNER=$(corner) TIMING_MODE=$(mode) \
	  TIMING_LIBS="$(ECO1_TIMING_LIBS_$(corner))" TIMING_ODB=$(1)/final.odb TIMING_SPEF=$(1)/$(ECO1_RC_$(corner)).spef \
	  TIMING_SDC=constraints/vfe_top_$(mode).sdc \
	  $(OPENROAD) -no_init -threads 1 -exit flow/scripts/eco1_timing.tcl > $(ECO1_TOP)/reports/$(2)_$(corner)_$(mode).txt 2>&1 & )) wait
	@for corner in $(ECO1_CORNERS); do for mode in $(ECO1_MODES); do \
	  grep -h '^ECO1 TIMING .* \(setup\|hold\) ' $(ECO1_TOP)/reports/$(2)_$${corner}_$${mode}.txt \
	  || { echo "eco1: no timing in $(ECO1_TOP)/reports/$(2)_$${corner}_$${mode}.txt" >&2; exit 1; }; \
	done; done > $(ECO1_TOP)/reports/$(2)_summary.txt
endef

$(ECO1_TOP)/reports/timing.stamp: $(ECO1_TOP)/parasitics/final.v $(ECO1_TOP)/before/final.v flow/scripts/eco1_timing.tcl \
	constraints/vfe_top_func.sdc constraints/vfe_top_shift.sdc $(ECO1_BRANCH_LIB_slow) $(ECO1_BRANCH_LIB_fast)
$(ECO1_TOP)/reports/timing_summary.txt: $(ECO1_TOP)/reports/timing.stamp
	$(call eco1_timing,$(ECO1_TOP)/before,before)
	$(call eco1_timing,$(ECO1_TOP)/parasitics,timing)

# the same arrivals on the ECO's top, for the record
ECO1_AFTER := $(foreach corner,$(ECO1_CORNERS),$(ECO1_TOP)/reports/after_$(corner).txt)
$(ECO1_TOP)/reports/after.stamp: $(ECO1_TOP)/parasitics/final.v $(ECO1_TOP)/partition/final.v \
	flow/scripts/eco1_top_arrivals.tcl constraints/vfe_top_func.sdc
$(ECO1_AFTER) &: $(ECO1_TOP)/reports/after.stamp
	$(call eco1_arrivals,$(ECO1_TOP)/parasitics,after)

eco1-top: $(ECO1_TOP)/reports/timing_summary.txt $(ECO1_AFTER)
	@cat $(ECO1_TOP)/reports/timing_summary.txt

# Flat timing of the ECO's top with the partition's final layout, in a folder of its own
flat-timing-eco1: $(ECO1_TOP)/parasitics/final.v $(ECO1_TOP)/partition/final.v
	$(MAKE) -f tools/flat_timing.mk flat-timing FLAT_OUT=build/checks/flat_eco1 \
	  FLAT_TOP_NETLIST=$(ECO1_TOP)/parasitics/final.v FLAT_TOP_SPEF=$(ECO1_TOP)/parasitics/%s.spef \
	  FLAT_TOP_DEF=$(ECO1_TOP)/results/6_final.def \
	  FLAT_BLOCK_NETLIST=$(ECO1_TOP)/partition/final.v FLAT_BLOCK_SPEF=$(ECO1_TOP)/partition/%s.spef \
	  FLAT_BLOCK_DEF=$(ECO1_BRANCH_FINAL)/6_final.def

# Equivalence of the ECO's top with its RTL, in the two steps of tools/equivalence.mk, the partition
# a black box compared at its pins through its ECO 1 view
.PHONY: eqcheck-eco1-top equivalence-eco1-top
eqcheck-eco1-top: private BUILD := $(ECO1)
eqcheck-eco1-top: private EQCHECK_DIR := build/eqcheck/eco1
eqcheck-eco1-top: private EQCHECK_STAGE := results/6_final
eqcheck-eco1-top: $(ECO1_TOP)/results/6_final.gds
	$(call eqcheck_level,vfe_top,$(TOP_RTL),constraints/vfe_top_func.sdc,$(SRAM_SLOW_LIBS) $(ECO1_BRANCH_LIB_slow),vfe_branch,'core_clk'$(comma) 'ctrl_clk',control_rule=off)

equivalence-eco1-top: eqcheck-eco1-top
