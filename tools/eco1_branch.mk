# ECO 1 on the routed branch: the patched RTL synthesized for reference and sign-off, the edit of
# release 1.1's routed database, its views and its equivalence proof. Results land in build/eco1.
# Include from the root Makefile after the ECO 1 section (ECO1, ECO1_SRC).

ECO1_BRANCH := $(ECO1)/vfe_branch
ECO1_BRANCH_RTL := $(call rtl_files,designs/vfe_branch_eco1.json)

.PHONY: eco1-synth-branch

# synthesis of the patched RTL, exactly as the partition's own
eco1-synth-branch: $(ECO1_BRANCH)/results/synth.v

$(ECO1_BRANCH)/results/synth.v.stamp: $(ECO1_SRC)/applied designs/vfe_branch_eco1.json $(ECO1_BRANCH_RTL) \
	constraints/vfe_branch_func.sdc tools/synth.tcl
$(ECO1_BRANCH)/results/synth.v: private BUILD := $(ECO1)
$(ECO1_BRANCH)/results/synth.v: $(ECO1_BRANCH)/results/synth.v.stamp
	$(call synthesize,vfe_branch,$(ECO1_BRANCH_RTL),constraints/vfe_branch_func.sdc,$(SRAM_SLOW_LIBS),)

# The edit of release 1.1's routed database: new registers and gates, placed and routed beside
# their loads (flow/scripts/eco1_branch.tcl), with the level's route hooks and settings
ECO1_RESULTS := $(ECO1_BRANCH)/results
ECO1_START := $(BUILD)/vfe_branch/eco/results/6_final.odb
ECO1_DIRS := WORK_HOME=$(CURDIR)/$(ECO1_BRANCH) RESULTS_DIR=$(CURDIR)/$(ECO1_RESULTS) \
	LOG_DIR=$(CURDIR)/$(ECO1_BRANCH)/logs REPORTS_DIR=$(CURDIR)/$(ECO1_BRANCH)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO1_BRANCH)/objects
ECO1_ENV := PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) REPORTS_DIR=$(ECO1_BRANCH)/reports \
	FLOW_SCAN_EN_FREE=1 $(call eco_settings,vfe_branch)
.PHONY: eco1-edit-branch
eco1-edit-branch: $(ECO1_RESULTS)/6_0_eco1_edit.odb

$(ECO1_RESULTS)/6_0_eco1_edit.odb.stamp: $(ECO1_START) $(ECO1_RESULTS)/synth.v $(ECO1_SRC)/rtl/branch/timing_loop.sv \
	$(ECO1_SRC)/rtl/branch/pilot_loop.sv flow/scripts/eco1_branch.tcl $(ECO_INPUTS) flow/vfe_branch/config.mk
$(ECO1_RESULTS)/6_0_eco1_edit.odb: $(ECO1_RESULTS)/6_0_eco1_edit.odb.stamp
	@mkdir -p $(ECO1_BRANCH)/logs $(ECO1_BRANCH)/reports
	ECO1_INPUT_ODB=$(ECO1_START) ECO1_OUTPUT_ODB=$@ \
	ECO1_SYNTH=$(ECO1_RESULTS)/synth.v ECO1_TIMING_RTL=$(ECO1_SRC)/rtl/branch/timing_loop.sv \
	ECO1_PILOT_RTL=$(ECO1_SRC)/rtl/branch/pilot_loop.sv $(ECO1_ENV) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/scripts/eco1_branch.tcl > $(ECO1_BRANCH)/logs/eco1_edit.log 2>&1 \
	  || { tail -30 $(ECO1_BRANCH)/logs/eco1_edit.log; exit 1; }

# $(call eco1_extract,DEF,FOLDER,CORNERS): OpenROAD's extraction with sign-off's settings, a SPEF a corner
define eco1_extract
	@mkdir -p $(2)
	EXTRACT_DEF=$(1) EXTRACT_FOLDER=$(2) EXTRACT_CORNERS="$(3)" EXTRACT_LEFS="$(BRANCH_LEFS)" \
	$(foreach corner,$(3),EXTRACT_LIBS_$(corner)="$(STDCELL_LIB_$(corner)) $(SRAM_LIBS_$(corner))") \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules PROJECT_ROOT=$(CURDIR) \
	  $(OPENROAD) -exit flow/scripts/eco1_extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
endef

# $(call eco1_repair,INPUT,OUTPUT,CORNER,MODE,STEPS,SPEF FOLDER,LOG): a session at one corner
define eco1_repair
	ECO1_INPUT_ODB=$(1) ECO1_OUTPUT_ODB=$(2) ECO1_CORNER=$(3) ECO1_SDC=constraints/vfe_branch_$(4).sdc \
	ECO1_STEPS="$(5)" ECO1_SPEF=$(6)/extracted_$(3).spef ECO1_LIBS="$(STDCELL_LIB_$(3)) $(SRAM_LIBS_$(3))" \
	$(ECO1_ENV) $(LAYPNR) -threads $(NUM_CORES) -exit flow/scripts/eco1_repair.tcl > $(7) 2>&1 \
	  || { tail -30 $(7); exit 1; }
	@grep -A3 "^== " $(7) | grep "^==\|worst slack" | tr '\n' ' ' | sed 's/$$/\n/'
endef

# Repair on the edited layout, each step on a fresh extraction: the design rules and setup at the
# slow corner, setup there once more, then hold at the fast corner in the functional and the shift
# mode, then fill. The final database, GDS and reports come from the flow's own last steps, and the
# final SPEF of each corner from OpenROAD's extraction of the final DEF.
ECO1_PARASITICS := $(ECO1_BRANCH)/parasitics
.PHONY: eco1-branch eco1-report-branch
eco1-branch: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds.stamp: $(ECO1_RESULTS)/6_0_eco1_edit.odb flow/scripts/eco1_repair.tcl \
	flow/scripts/eco1_extract.tcl $(ECO_INPUTS) flow/vfe_branch/config.mk constraints/vfe_branch_func.sdc \
	constraints/vfe_branch_shift.sdc
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.gds.stamp
	@mkdir -p $(ECO1_BRANCH)/logs $(ECO1_BRANCH)/reports $(ECO1_BRANCH)/objects
	$(call eco1_extract,$(ECO1_RESULTS)/6_0_eco1_edit.def,$(ECO1_PARASITICS)/edit,slow)
	$(call eco1_repair,$(ECO1_RESULTS)/6_0_eco1_edit.odb,$(ECO1_RESULTS)/6_0_eco1_design.odb,slow,func,design setup,$(ECO1_PARASITICS)/edit,$(ECO1_BRANCH)/logs/eco1_design.log)
	$(call eco1_extract,$(ECO1_RESULTS)/6_0_eco1_design.def,$(ECO1_PARASITICS)/design,slow)
	$(call eco1_repair,$(ECO1_RESULTS)/6_0_eco1_design.odb,$(ECO1_RESULTS)/6_0_eco1_setup.odb,slow,func,setup,$(ECO1_PARASITICS)/design,$(ECO1_BRANCH)/logs/eco1_setup.log)
	$(call eco1_extract,$(ECO1_RESULTS)/6_0_eco1_setup.def,$(ECO1_PARASITICS)/setup,fast)
	$(call eco1_repair,$(ECO1_RESULTS)/6_0_eco1_setup.odb,$(ECO1_RESULTS)/6_0_eco1_hold.odb,fast,func,hold,$(ECO1_PARASITICS)/setup,$(ECO1_BRANCH)/logs/eco1_hold.log)
	$(call eco1_extract,$(ECO1_RESULTS)/6_0_eco1_hold.def,$(ECO1_PARASITICS)/hold,fast)
	$(call eco1_repair,$(ECO1_RESULTS)/6_0_eco1_hold.odb,$(ECO1_RESULTS)/6_1_fill.odb,fast,shift,hold fill,$(ECO1_PARASITICS)/hold,$(ECO1_BRANCH)/logs/eco1_shift.log)
	cp $(BUILD)/vfe_branch/eco/results/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(BUILD)/vfe_branch/eco/results/5_route.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	rm -f $(addprefix $(ECO1_RESULTS)/6_final.,odb def v sdc spef gds) $(ECO1_RESULTS)/6_1_merged.gds
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/vfe_branch/config.mk \
	  PROJECT_ROOT=$(CURDIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(ECO1_DIRS) \
	  do-6_final.sdc do-6_report do-gds
	$(call eco1_extract,$(ECO1_RESULTS)/6_final.def,$(ECO1_PARASITICS)/final,slow typ fast)
	cp $(foreach corner,slow typ fast,$(ECO1_PARASITICS)/final/extracted_$(corner).spef) $(ECO1_RESULTS)/
	$(MAKE) eco1-report-branch

# The final layout's timing at each corner and mode, one session each, on the final SPEF
define eco1_report
	$(call eco1_repair,$(ECO1_RESULTS)/6_final.odb,,$(1),$(2),,$(ECO1_RESULTS),$(ECO1_BRANCH)/reports/eco1_timing_$(1)_$(2).txt)

endef

eco1-report-branch:
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call eco1_report,$(corner),$(mode))))

# The partition's abstract and timing views for the top, one corner a session, as views-branch
# writes them for release 1.1, whose views stay as they are
ECO1_VIEWS := $(ECO1_BRANCH)/views
.PHONY: eco1-views-branch
eco1-views-branch: $(ECO1_VIEWS)/vfe_branch.lef

$(ECO1_VIEWS)/vfe_branch.lef.stamp: $(ECO1_RESULTS)/6_final.gds flow/scripts/write_views_routed.tcl \
	flow/scripts/extract_corners.tcl constraints/vfe_branch_func.sdc
$(ECO1_VIEWS)/vfe_branch.lef: private BUILD := $(ECO1)
$(ECO1_VIEWS)/vfe_branch.lef: $(ECO1_VIEWS)/vfe_branch.lef.stamp
	@mkdir -p $(ECO1_VIEWS)
	grep -v '^set_driving_cell' constraints/vfe_branch_func.sdc > $(ECO1_VIEWS)/vfe_branch_views.sdc
	$(call write_routed_views,vfe_branch,$(ECO1_RESULTS)/6_final.odb,$(ECO1_VIEWS)/vfe_branch_views.sdc)

# Equivalence of the ECO's final netlist with the patched RTL, in the two steps of
# tools/equivalence.mk: the RTL against a repeat of the fresh synthesis, then that netlist against
# the edited layout's, with scan_en held at 0 and the scan outputs taken off both.
.PHONY: eqcheck-eco1-branch equivalence-eco1-branch
eqcheck-eco1-branch: private BUILD := $(ECO1)
eqcheck-eco1-branch: private EQCHECK_DIR := build/eqcheck/eco1
eqcheck-eco1-branch: private EQCHECK_STAGE := results/6_final
eqcheck-eco1-branch:
	$(call eqcheck_level,vfe_branch,$(ECO1_BRANCH_RTL),constraints/vfe_branch_func.sdc,$(SRAM_SLOW_LIBS),,'core_clk',)

equivalence-eco1-branch: eqcheck-eco1-branch
