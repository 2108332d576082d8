# Tool bindings of the build: gatesyn synthesizes, laypnr places and routes through
# OpenROAD-flow-scripts. The root Makefile names levels and stages; this file says how they run.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
comma := ,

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

# $(call repair_shift,LEVEL,SLOW LIBS,FAST LIBS[,LAYER RC]) repairs hold of the shift mode on the
# clock tree stage's database, in place, with scan_en free
define repair_shift
	FLOW_SCAN_EN_FREE=1 STAGE_ODB=$(BUILD)/$(1)/results/4_cts.odb REPAIRED_ODB=$(BUILD)/$(1)/results/4_cts.odb \
	STAGE_SDC=constraints/$(1)_shift.sdc PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) $(if $(4),LAYER_RC=$(4)) \
	HOLD_SLACK_MARGIN=$(call config_setting,$(1),HOLD_SLACK_MARGIN) \
	SLOW_LIBS="$(STDCELL_LIB_slow) $(2)" FAST_LIBS="$(STDCELL_LIB_fast) $(3)" \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/scripts/repair_shift.tcl > $(BUILD)/$(1)/logs/4_2_shift_hold.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/4_2_shift_hold.log; exit 1; }
	@grep -A2 "^== shift" $(BUILD)/$(1)/logs/4_2_shift_hold.log
endef

# $(call write_routed_views,LEVEL,DATABASE,SDC,PARASITICS) writes the abstract and one timing view per
# corner from a routed database and its extraction in PARASITICS, each corner in a session of its own
define write_routed_views
	@mkdir -p $(BUILD)/$(1)/views
	$(foreach corner,slow typ fast,FLOW_SCAN_EN_FREE=1 STAGE_ODB=$(2) \
	  STAGE_SDC=$(3) PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) VIEW_CELL=$(1) VIEW_CORNER=$(corner) \
	  VIEW_SPEF=$(4)/$(RC_NAME_$(corner)).spef VIEW_CLOCKS=$(BUILD)/$(1)/views/$(1)_clock_$(corner).txt \
	  VIEW_LIBS="$(STDCELL_LIB_$(corner)) $(SRAM_LIBS_$(corner))" VIEW_LIB=$(BUILD)/$(1)/views/$(1)_$(corner).lib \
	  $(if $(filter slow,$(corner)),VIEW_LEF=$(BUILD)/$(1)/views/$(1).lef) \
	  $(LAYPNR) -exit flow/scripts/write_views_routed.tcl > $(BUILD)/$(1)/logs/views_routed_$(corner).log 2>&1 &&) true
endef

# $(call extract_layout,DEF,LEFS,FOLDER) runs sign-off's extraction on a DEF in OpenROAD: the
# netlist, database and one SPEF a corner in FOLDER (flow/scripts/extract_layout.tcl)
extract_layout = mkdir -p $(3) && EXTRACT_LEFS="$(2)" EXTRACT_DEF=$(1) EXTRACT_FOLDER=$(3) \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules $(OPENROAD) -no_init -exit flow/scripts/extract_layout.tcl \
	> $(3)/extract.log 2>&1 || { tail -20 $(3)/extract.log; exit 1; }

# $(call level_timing,LEVEL,FOLDER,MACRO SLOW LIBS,MACRO FAST LIBS,CORNERS MODES,REPORTS) times the layout
# extracted in FOLDER at each corner and mode in OpenROAD sessions of their own, side by side, and
# gathers their TIMING lines
RC_NAME_slow := slow_1p08V_125C
RC_NAME_typ := typ_1p20V_25C
RC_NAME_fast := fast_1p32V_m40C
level_timing = mkdir -p $(6) && for check in $(5); do \
	  corner=$${check%%,*}; mode=$${check\#*,}; \
	  case $$corner in slow) libs="$(STDCELL_LIB_slow) $(3)"; rc=$(RC_NAME_slow);; \
	    *) libs="$(STDCELL_LIB_fast) $(4)"; rc=$(RC_NAME_fast);; esac; \
	  TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_LIBS="$$libs" TIMING_ODB=$(2)/final.odb \
	  TIMING_SPEF=$(2)/$$rc.spef TIMING_SDC=constraints/$(1)_$$mode.sdc \
	    $(OPENROAD) -no_init -threads 1 -exit flow/scripts/level_timing.tcl > $(6)/timing_$${corner}_$$mode.txt 2>&1 & \
	done; wait; \
	for check in $(5); do corner=$${check%%,*}; mode=$${check\#*,}; \
	  grep -h '^TIMING ' $(6)/timing_$${corner}_$$mode.txt | grep -v reference \
	  || { echo "no timing in $(6)/timing_$${corner}_$$mode.txt"; exit 1; }; \
	done > $(6)/timing_summary.txt

# Setup and design-rule misses at the slow corner, hold misses at the fast one, in a timing summary
timing_clean = awk '$$4 == "setup" && $$5 < 0 {bad=1} $$4 == "hold" && $$5 < 0 {bad=1} \
	$$4 == "design" && $$5 + $$6 > 0 {bad=1} END {exit bad}' $(1)

# $(call timing_judged,LEVEL,SUMMARY) holds a summary of all four corner and mode pairs to the open
# items of signoff/pending (scripts/check_eco_timing.py).
timing_judged = python3 scripts/check_eco_timing.py --level $(1) $(2)

# $(call eco,LEVEL,SLOW LIBS,FAST LIBS,LEFS) repairs the routed level against sign-off's extraction
# in the folder eco/ beside the level's own, and runs the flow's final report and GDS there. Each
# pass is a session in one mode (flow/scripts/eco_repair.tcl): the design rules at both corners,
# setup at the slow corner, hold at the fast corner in the functional mode, then hold at the fast
# corner in the shift mode. A pass that changes cells has the layout extracted again for the next one.
# After each round the layout is timed as sign-off times it, and the round repeats, three times at
# most, while anything misses. The final layout is timed at both corners in both modes and held to
# signoff/pending (timing_judged); on a miss that is not listed the stage fails and its GDS is
# removed, so that the next make runs it again. The level's hooks around detailed routing run around the ECO's
# routes too, with the settings from its config.mk that they read. The router's report starts as
# the routed level's own, so that it stands for the layout when no pass routes again.
ECO_SETTINGS := HOLD_SLACK_MARGIN FILL_CELLS CLOCK_PORTS ROUTE_SIGNAL_LAYERS LAYER_RC_TCL ROUTE_MARKERS_TCL \
	SKIP_ANTENNA_REPAIR_POST_DRT PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
config_setting = $(shell sed -n 's|^export $(2) = ||p' flow/$(1)/config.mk | sed 's|$$(FLOW_SCRIPTS)|flow/scripts|g')
setting_pair = $(if $(2),$(1)="$(2)")
eco_settings = $(foreach name,$(ECO_SETTINGS),$(call setting_pair,$(name),$(call config_setting,$(1),$(name))))
eco_dirs = WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/eco RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco/results \
	LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/eco/logs REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco/objects
ECO_PASSES := both,func,design slow,func,setup fast,func,hold fast,shift,hold
ECO_CHECKS := slow,func fast,func fast,shift
define eco
	@mkdir -p $(BUILD)/$(1)/eco/results $(BUILD)/$(1)/eco/logs $(BUILD)/$(1)/eco/reports $(BUILD)/$(1)/eco/objects
	rm -rf $(BUILD)/$(1)/eco/parasitics $(BUILD)/$(1)/eco/results/6_0_eco_*
	cp $(BUILD)/$(1)/reports/5_route_drc.rpt $(BUILD)/$(1)/eco/reports/5_route_drc.rpt
	cp $(BUILD)/$(1)/results/5_route.sdc $(BUILD)/$(1)/eco/results/5_route.sdc
	cp $(BUILD)/$(1)/results/5_route.sdc $(BUILD)/$(1)/eco/results/6_1_fill.sdc
	eco=$(BUILD)/$(1)/eco; input=$(BUILD)/$(1)/results/6_final; parasitics=; \
	for round in 1 2 3; do \
	  for pass in $(ECO_PASSES); do \
	    corner=$${pass%%,*}; mode=$${pass#*,}; mode=$${mode%%,*}; steps=$$(echo $${pass##*,} | tr + ' '); \
	    if [ -z "$$parasitics" ]; then parasitics=$$eco/parasitics/$$(basename $$input); \
	      $(call extract_layout,$$input.def,$(4),$$parasitics); fi; \
	    scan=; [ $$mode = shift ] && scan=FLOW_SCAN_EN_FREE=1; \
	    output=$$eco/results/6_0_eco_$${round}_$${corner}_$$mode; log=$$eco/logs/eco_$${round}_$${corner}_$$mode.log; \
	    env $$scan ECO_INPUT_ODB=$$input.odb ECO_OUTPUT_ODB=$$output.odb ECO_CORNER=$$corner \
	      ECO_SDC=constraints/$(1)_$$mode.sdc ECO_STEPS="$$steps" ECO_PARASITICS=$$parasitics \
	      ECO_LIBS_slow="$(STDCELL_LIB_slow) $(2)" ECO_LIBS_fast="$(STDCELL_LIB_fast) $(3)" \
	      PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) REPORTS_DIR=$$eco/reports $(call eco_settings,$(1)) \
	      $(LAYPNR) -threads $(NUM_CORES) -exit flow/scripts/eco_repair.tcl > $$log 2>&1 \
	      || { tail -30 $$log; exit 1; }; \
	    grep -h "^ECO .*cells added" $$log; \
	    grep -q "^ECO CHANGED 0$$" $$log || parasitics=; \
	    input=$$output; \
	  done; \
	  if [ -z "$$parasitics" ]; then parasitics=$$eco/parasitics/$$(basename $$input); \
	    $(call extract_layout,$$input.def,$(4),$$parasitics); fi; \
	  $(call level_timing,$(1),$$parasitics,$(2),$(3),$(ECO_CHECKS),$$eco/reports/round_$$round); \
	  cat $$eco/reports/round_$$round/timing_summary.txt; \
	  $(call timing_clean,$$eco/reports/round_$$round/timing_summary.txt) && break; \
	done; \
	cp $$input.odb $$eco/results/6_1_fill.odb
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  PROJECT_ROOT=$(CURDIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(call eco_dirs,$(1)) \
	  do-6_final.sdc do-6_report do-gds

	# the final layout extracted and timed as sign-off does it, at every corner and mode
	$(call extract_layout,$(BUILD)/$(1)/eco/results/6_final.def,$(4),$(BUILD)/$(1)/eco/parasitics/final)
	$(call level_timing,$(1),$(BUILD)/$(1)/eco/parasitics/final,$(2),$(3),slow$(comma)func fast$(comma)func slow$(comma)shift fast$(comma)shift,$(BUILD)/$(1)/eco/reports/final)
	cat $(BUILD)/$(1)/eco/reports/final/timing_summary.txt
	$(call timing_judged,$(1),$(BUILD)/$(1)/eco/reports/final/timing_summary.txt) \
	  || { rm -f $(BUILD)/$(1)/eco/results/6_final.gds; exit 1; }
endef
