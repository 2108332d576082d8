# Tool bindings of the build: gatesyn synthesizes, laypnr places and routes through
# OpenROAD-flow-scripts. The root Makefile names levels and stages; this file says how they run.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
STDCELL_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# $(call synthesize,LEVEL,RTL FILES,SDC,MACRO LIBS,BLACK BOXES)
define synthesize
	@mkdir -p $(BUILD)/$(1)/results $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(4)" SYNTH_BLACKBOX="$(5)" TECH_LEF=$(TECH_LEF) \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_OUT=$(BUILD)/$(1)/results/synth.v \
	SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	$(GATESYN) --run-record $(BUILD)/$(1)/logs/synth_record.json tools/synth.tcl \
	  2>&1 | tee $(BUILD)/$(1)/logs/synth.log
	@test -s $(BUILD)/$(1)/results/synth.v
endef

# The stock flow takes the netlist as written by synthesis and runs each stage in laypnr.
# Stage results stay in the level's results folder, so a stage restarts from the one before. The
# flow's own database of the netlist is made again only when the netlist or SDC differs in content.
flow_dirs = WORK_HOME=$(CURDIR)/$(BUILD)/$(1) RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
	LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects

# $(call flow,LEVEL,TARGETS)
define flow
	@mkdir -p $(BUILD)/$(1)/results
	cmp -s $(BUILD)/$(1)/results/synth.v $(BUILD)/$(1)/results/1_2_yosys.v && \
	  cmp -s constraints/$(1)_func.sdc $(BUILD)/$(1)/results/1_2_yosys.sdc || \
	  rm -f $(BUILD)/$(1)/results/1_synth.odb $(BUILD)/$(1)/results/1_synth.sdc
	cp -p $(BUILD)/$(1)/results/synth.v $(BUILD)/$(1)/results/1_2_yosys.v
	cp -p constraints/$(1)_func.sdc $(BUILD)/$(1)/results/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  PROJECT_ROOT=$(CURDIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(call flow_dirs,$(1)) \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$(1)/results/synth.v \
	  -o $(CURDIR)/$(BUILD)/$(1)/results/1_2_yosys.v -o $(CURDIR)/$(BUILD)/$(1)/results/1_2_yosys.sdc \
	  $(2)
endef

# $(call write_def,LEVEL,STAGE) writes a stage's database as DEF for the open tools
define write_def
	STAGE_ODB=$(BUILD)/$(1)/results/$(2).odb STAGE_DEF=$(BUILD)/$(1)/results/$(2).def \
	  $(LAYPNR) -exit flow/scripts/write_def.tcl > $(BUILD)/$(1)/logs/$(2)_def.log 2>&1
endef

# $(call report_timing,LEVEL,STAGE,SLOW LIBS,FAST LIBS)
define report_timing
	STAGE_ODB=$(BUILD)/$(1)/results/$(2).odb STAGE_SDC=constraints/$(1)_func.sdc PLATFORM_DIR=$(KIT_DIR) \
	SLOW_LIBS="$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(3)" \
	FAST_LIBS="$(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(4)" \
	  $(LAYPNR) -exit flow/scripts/report_timing.tcl > $(BUILD)/$(1)/reports/$(2)_timing.txt 2>&1
endef

# $(call write_views,LEVEL,STAGE) writes the level's abstract and one timing view per corner,
# each corner in a session of its own
STDCELL_LIB_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_typ := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIBS_slow := $(SRAM_SLOW_LIBS)
SRAM_LIBS_typ := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
SRAM_LIBS_fast := $(SRAM_FAST_LIBS)
define write_views
	@mkdir -p $(BUILD)/$(1)/views
	$(foreach corner,slow typ fast,FLOW_SCAN_EN_FREE=1 STAGE_ODB=$(BUILD)/$(1)/results/$(2).odb \
	  STAGE_SDC=constraints/$(1)_func.sdc PLATFORM_DIR=$(KIT_DIR) VIEW_CELL=$(1) \
	  VIEW_LIBS="$(STDCELL_LIB_$(corner)) $(SRAM_LIBS_$(corner))" VIEW_LIB=$(BUILD)/$(1)/views/$(1)_$(corner).lib \
	  $(if $(filter slow,$(corner)),VIEW_LEF=$(BUILD)/$(1)/views/$(1).lef) \
	  $(LAYPNR) -exit flow/scripts/write_views.tcl > $(BUILD)/$(1)/logs/views_$(corner).log 2>&1 &&) true
endef

# $(call repair_placed,LEVEL,SLOW LIBS,FAST LIBS[,LAYER RC]) repairs setup on the placed level (3_6_place_repair)
define repair_placed
	STAGE_ODB=$(BUILD)/$(1)/results/3_place.odb REPAIRED_ODB=$(BUILD)/$(1)/results/3_6_place_repair.odb \
	STAGE_SDC=constraints/$(1)_func.sdc PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) $(if $(4),LAYER_RC=$(4)) \
	SLOW_LIBS="$(STDCELL_LIB_slow) $(2)" FAST_LIBS="$(STDCELL_LIB_fast) $(3)" \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/scripts/repair_placed.tcl > $(BUILD)/$(1)/logs/3_6_place_repair.log 2>&1
	$(call write_def,$(1),3_6_place_repair)
endef

# $(call write_routed_views,LEVEL,DATABASE,SDC) writes the abstract and one timing view per corner
# from a routed database, each corner in a session of its own
define write_routed_views
	@mkdir -p $(BUILD)/$(1)/views
	$(foreach corner,slow typ fast,FLOW_SCAN_EN_FREE=1 STAGE_ODB=$(2) \
	  STAGE_SDC=$(3) PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) VIEW_CELL=$(1) VIEW_CORNER=$(corner) \
	  RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  VIEW_LIBS="$(STDCELL_LIB_$(corner)) $(SRAM_LIBS_$(corner))" VIEW_LIB=$(BUILD)/$(1)/views/$(1)_$(corner).lib \
	  $(if $(filter slow,$(corner)),VIEW_LEF=$(BUILD)/$(1)/views/$(1).lef) \
	  $(LAYPNR) -exit flow/scripts/write_views_routed.tcl > $(BUILD)/$(1)/logs/views_routed_$(corner).log 2>&1 &&) true
endef

# $(call eco,LEVEL,SLOW LIBS,FAST LIBS) repairs the routed level against extracted parasitics
# (flow/scripts/eco_repair.tcl) in the folder eco/ beside the level's own, in a pass for each mode,
# and runs the flow's final report and GDS there. The level's hooks around detailed routing are run
# around the ECO's route too, with the settings from its config.mk that they read.
# laypnr's hold repair also pads ends that meet the margin narrowly, which cost about 350 delay
# cells in the branch for no gain in slack; -hold_missed_only leaves those ends alone.
ECO_SETTINGS := HOLD_SLACK_MARGIN FILL_CELLS CLOCK_PORTS ROUTE_SIGNAL_LAYERS LAYER_RC_TCL ROUTE_MARKERS_TCL \
	SKIP_ANTENNA_REPAIR_POST_DRT PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
config_setting = $(shell sed -n 's|^export $(2) = ||p' flow/$(1)/config.mk | sed 's|$$(FLOW_SCRIPTS)|flow/scripts|g')
setting_pair = $(if $(2),$(1)="$(2)")
eco_settings = $(foreach name,$(ECO_SETTINGS),$(call setting_pair,$(name),$(call config_setting,$(1),$(name))))
eco_dirs = WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/eco RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco/results \
	LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/eco/logs REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco/objects
define eco
	@mkdir -p $(BUILD)/$(1)/eco/results $(BUILD)/$(1)/eco/logs $(BUILD)/$(1)/eco/reports $(BUILD)/$(1)/eco/objects
	cp $(BUILD)/$(1)/results/5_route.sdc $(BUILD)/$(1)/eco/results/5_route.sdc
	cp $(BUILD)/$(1)/results/5_route.sdc $(BUILD)/$(1)/eco/results/6_1_fill.sdc
	$(foreach pass,func shift,ECO_INPUT_ODB=$(BUILD)/$(1)/$(if $(filter func,$(pass)),results/6_final.odb,eco/results/6_0_eco_func.odb) \
	ECO_OUTPUT_ODB=$(BUILD)/$(1)/eco/results/$(if $(filter func,$(pass)),6_0_eco_func.odb,6_1_fill.odb) \
	ECO_SDC=constraints/$(1)_$(pass).sdc $(if $(filter shift,$(pass)),ECO_STEPS=hold) \
	ECO_HOLD_OPTIONS=-hold_missed_only \
	PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules REPORTS_DIR=$(BUILD)/$(1)/eco/reports FLOW_SCAN_EN_FREE=1 \
	SLOW_LIBS="$(STDCELL_LIB_slow) $(2)" FAST_LIBS="$(STDCELL_LIB_fast) $(3)" $(call eco_settings,$(1)) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/scripts/eco_repair.tcl > $(BUILD)/$(1)/eco/logs/eco_$(pass).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/eco/logs/eco_$(pass).log; exit 1; }
	)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  PROJECT_ROOT=$(CURDIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(call eco_dirs,$(1)) \
	  do-6_final.sdc do-6_report do-gds
endef
