# Carob-VFE build. Levels: the branch partition vfe_branch and the top vfe_top.
# Tools are bound in tools/flow.mk; layouts land in build/flow/LEVEL.

BUILD := build/flow
NUM_CORES ?= 8

# The final databases are those of each level's ECO stage on its routed layout, and the partition's
# views are written from its ECO database. The sign-off, the hand-off, the records and the own checks
# read these.
FINAL_BRANCH := $(BUILD)/vfe_branch/eco/results
FINAL_TOP := $(BUILD)/vfe_top/eco/results
FINAL_VIEWS := $(BUILD)/vfe_branch/views

include tools/flow.mk
include tools/xcheck.mk
include tools/equivalence.mk
include tools/fold_proof.mk
# Flat timing reads each level's final layout as the ECO stage extracts it, with sign-off's settings.
FLAT_TOP_NETLIST := $(BUILD)/vfe_top/eco/parasitics/final/final.v
FLAT_BLOCK_NETLIST := $(BUILD)/vfe_branch/eco/parasitics/final/final.v
FLAT_TOP_SPEF := $(BUILD)/vfe_top/eco/parasitics/final/%s.spef
FLAT_BLOCK_SPEF := $(BUILD)/vfe_branch/eco/parasitics/final/%s.spef
FLAT_TOP_DEF := $(FINAL_TOP)/6_final.def
FLAT_BLOCK_DEF := $(FINAL_BRANCH)/6_final.def
include tools/flat_timing.mk
include tools/field_runs.mk
include tools/unit.mk

# The scan shift check reads each level's final layout.
SCAN_BRANCH_NETLIST := $(FINAL_BRANCH)/6_final.v
SCAN_BRANCH_DEF := $(FINAL_BRANCH)/6_final.def
SCAN_TOP_NETLIST := $(FINAL_TOP)/6_final.v
SCAN_TOP_DEF := $(FINAL_TOP)/6_final.def
include tools/scan_shift.mk

rtl_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
BRANCH_RTL := $(call rtl_files,designs/vfe_branch.json)
TOP_RTL := $(call rtl_files,design.json)
BRANCH_VIEWS := $(BUILD)/vfe_branch/views

# Stages follow their inputs' content, not file dates. Each stage result depends on a stamp beside
# it that holds the sha256 of the stage's inputs (RTL, scripts, settings, constraints and upstream
# results), and the stamp is rewritten only when that hash changes (scripts/stage_stamp.sh).
%.stamp: FORCE
	@sh scripts/stage_stamp.sh $@ $(filter-out FORCE,$^)
FORCE:

.PHONY: all synth-branch floorplan-branch place-branch route-branch gds-branch views-branch
.PHONY: synth-top floorplan-top place-top route-top gds-top views-top
.PHONY: report-branch picture-branch check-branch report-top picture-top check-top signoff clean-branch clean-top

all: place-branch place-top

# branch partition
synth-branch: $(BUILD)/vfe_branch/results/synth.v

$(BUILD)/vfe_branch/results/synth.v.stamp: designs/vfe_branch.json $(BRANCH_RTL) constraints/vfe_branch_func.sdc \
	tools/synth.tcl
$(BUILD)/vfe_branch/results/synth.v: $(BUILD)/vfe_branch/results/synth.v.stamp
	$(call synthesize,vfe_branch,$(BRANCH_RTL),constraints/vfe_branch_func.sdc,$(SRAM_SLOW_LIBS),)

# Each stage starts again from the one before when its own inputs change, settings included.
BRANCH := $(BUILD)/vfe_branch/results
BRANCH_FLOORPLAN_INPUTS := flow/vfe_branch/config.mk constraints/vfe_branch_func.sdc \
	$(addprefix flow/scripts/,tracks.tcl routing_layers.tcl vfe_branch_outline.tcl vfe_branch_floorplan.tcl \
	vfe_branch_pins.tcl start_area.tcl scan_twins.tcl scan_swap.tcl vfe_branch_macros.tcl vfe_branch_keepouts.tcl vfe_branch_pdn.tcl reserved_tracks.tcl)
BRANCH_PLACE_INPUTS := flow/vfe_branch/config.mk $(addprefix flow/scripts/,padding.tcl scan_stitch.tcl)

floorplan-branch: $(BRANCH)/2_floorplan.odb
place-branch: $(BRANCH)/3_6_place_repair.odb

# The floorplan run also clears the placement, whose stamp goes with it, so that placement is redone
# even when the new floorplan equals the old one.
$(BRANCH)/2_floorplan.odb.stamp: $(BRANCH)/synth.v $(BRANCH_FLOORPLAN_INPUTS)
$(BRANCH)/2_floorplan.odb: $(BRANCH)/2_floorplan.odb.stamp
	rm -f $(BRANCH)/3_place.odb.stamp
	$(call flow,vfe_branch,clean_floorplan clean_place floorplan)
	$(call write_def,vfe_branch,2_floorplan)

$(BRANCH)/3_place.odb.stamp: $(BRANCH)/2_floorplan.odb $(BRANCH_PLACE_INPUTS)
$(BRANCH)/3_place.odb: $(BRANCH)/3_place.odb.stamp
	$(call flow,vfe_branch,clean_place place)
	$(call write_def,vfe_branch,3_place)

$(BRANCH)/3_6_place_repair.odb.stamp: $(BRANCH)/3_place.odb flow/scripts/repair_placed.tcl constraints/vfe_branch_func.sdc
$(BRANCH)/3_6_place_repair.odb: $(BRANCH)/3_6_place_repair.odb.stamp
	$(call repair_placed,vfe_branch,$(SRAM_SLOW_LIBS),$(SRAM_FAST_LIBS))

# clock tree, with setup and hold repaired against the tree's own arrivals
BRANCH_CTS_INPUTS := flow/vfe_branch/config.mk constraints/vfe_branch_func.sdc constraints/vfe_branch_shift.sdc \
	flow/scripts/post_cts.tcl flow/scripts/repair_shift.tcl
.PHONY: cts-branch signoff-branch
cts-branch: $(BRANCH)/4_cts.odb

$(BRANCH)/4_cts.odb.stamp: $(BRANCH)/3_place.odb $(BRANCH_CTS_INPUTS)
$(BRANCH)/4_cts.odb: $(BRANCH)/4_cts.odb.stamp
	$(call flow,vfe_branch,clean_cts cts)
	$(call repair_shift,vfe_branch,$(SRAM_SLOW_LIBS),$(SRAM_FAST_LIBS))
	$(call write_def,vfe_branch,4_cts)

# Global routing is judged on its own (overflow and timing) before the detailed route starts.
BRANCH_GRT_INPUTS := flow/vfe_branch/config.mk $(addprefix flow/scripts/,route.tcl route_clock.tcl padding.tcl)
route-branch: $(BRANCH)/5_route.odb

$(BRANCH)/5_1_grt.odb.stamp: $(BRANCH)/4_cts.odb $(BRANCH_GRT_INPUTS)
$(BRANCH)/5_1_grt.odb: $(BRANCH)/5_1_grt.odb.stamp
	$(call flow,vfe_branch,clean_route do-5_1_grt)

$(BRANCH)/5_route.odb.stamp: $(BRANCH)/5_1_grt.odb flow/vfe_branch/config.mk \
	$(addprefix flow/scripts/,route_detail.tcl route_clock_access.tcl route_clock.tcl padding.tcl routing_layers.tcl)
$(BRANCH)/5_route.odb: $(BRANCH)/5_route.odb.stamp
	$(call flow,vfe_branch,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_def,vfe_branch,5_route)

# final database, parasitics and the GDS with the SRAMs' own layout merged
gds-branch: $(BRANCH)/6_final.gds

$(BRANCH)/6_final.gds.stamp: $(BRANCH)/5_route.odb flow/vfe_branch/config.mk
$(BRANCH)/6_final.gds: $(BRANCH)/6_final.gds.stamp
	$(call flow,vfe_branch,clean_finish do-finish do-gds)

# ECO on the routed branch: the flow's last stage, on extracted parasitics
BRANCH_ECO := $(BUILD)/vfe_branch/eco/results
$(BRANCH_ECO)/6_final.odb $(BRANCH_ECO)/6_final.def $(BRANCH_ECO)/5_route.sdc: $(BRANCH_ECO)/6_final.gds ;
ECO_INPUTS := $(addprefix flow/scripts/,eco_repair.tcl extract_layout.tcl level_timing.tcl padding.tcl \
	routing_layers.tcl route_detail.tcl route_clock_access.tcl route_clock.tcl)
.PHONY: eco-branch eco-top
eco-branch: $(BRANCH_ECO)/6_final.gds

$(BRANCH_ECO)/6_final.gds.stamp: $(BRANCH)/6_final.gds $(ECO_INPUTS) flow/vfe_branch/config.mk \
	constraints/vfe_branch_func.sdc constraints/vfe_branch_shift.sdc
$(BRANCH_ECO)/6_final.gds: $(BRANCH_ECO)/6_final.gds.stamp
	$(call eco,vfe_branch,$(SRAM_SLOW_LIBS),$(SRAM_FAST_LIBS),$(BRANCH_LEFS))

# reports and checks of the placed branch
BRANCH_LEFS := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
BRANCH_CHECK := CHECK_LEFS="$(BRANCH_LEFS)" CHECK_DEF=$(BRANCH)/3_6_place_repair.def CHECK_LEVEL=vfe_branch PROJECT_ROOT=$(CURDIR)

report-branch: $(BRANCH)/3_6_place_repair.odb
	$(call report_timing,vfe_branch,3_6_place_repair,$(SRAM_SLOW_LIBS),$(SRAM_FAST_LIBS))
	grep -A3 "^== setup\|^== hold\|^== design" $(BUILD)/vfe_branch/reports/3_6_place_repair_timing.txt

picture-branch: $(BRANCH)/3_6_place_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(BRANCH_LEFS)" PICTURE_DEF=$(BRANCH)/3_6_place_repair.def \
	  PICTURE_RESOLUTION=3.5 PICTURE_PNG=runs/vfe_branch_place.png $(OPENROAD) -exit flow/scripts/save_picture.tcl

check-branch: $(BRANCH)/3_6_place_repair.odb
	$(BRANCH_CHECK) $(OPENROAD) -exit scripts/check_floorplan.tcl
	$(BRANCH_CHECK) $(OPENROAD) -exit scripts/check_rails.tcl

# sign-off of the routed branch, with the project's rules and rail checks on its final layout
BRANCH_FINAL_CHECK = RULES_LEFS="$(BRANCH_LEFS)" RULES_DEF=$(FINAL_BRANCH)/6_final.def \
	CHECK_LEFS="$(BRANCH_LEFS)" CHECK_DEF=$(FINAL_BRANCH)/6_final.def

signoff-branch: $(FINAL_BRANCH)/6_final.gds
	$(BRANCH_FINAL_CHECK) $(OPENROAD) -exit -no_init scripts/check_rules.tcl
	$(BRANCH_FINAL_CHECK) $(OPENROAD) -exit scripts/check_rails.tcl
	signoff run signoff/vfe_branch.toml -j $(NUM_CORES)

# The top is built on the branch's abstract and timing views, written from the database of its ECO.
# The SDC loses its port driving cell, which the model would otherwise count into every arc.
views-branch: $(BRANCH_VIEWS)/vfe_branch.lef

$(BRANCH_VIEWS)/vfe_branch.lef.stamp: $(BRANCH_ECO)/6_final.gds flow/scripts/write_views_routed.tcl \
	constraints/vfe_branch_func.sdc
$(BRANCH_VIEWS)/vfe_branch.lef: $(BRANCH_VIEWS)/vfe_branch.lef.stamp
	@mkdir -p $(BRANCH_VIEWS)
	grep -v '^set_driving_cell' constraints/vfe_branch_func.sdc > $(BRANCH_VIEWS)/vfe_branch_views.sdc
	$(call write_routed_views,vfe_branch,$(BRANCH_ECO)/6_final.odb,$(BRANCH_VIEWS)/vfe_branch_views.sdc,$(BUILD)/vfe_branch/eco/parasitics/final)

# top, built on the branch's abstract
synth-top: $(BUILD)/vfe_top/results/synth.v

# The top's stages read the partition's abstract and timing views, which are written with its abstract.
BRANCH_VIEW_FILES := $(BRANCH_VIEWS)/vfe_branch.lef $(BRANCH_VIEWS)/vfe_branch_slow.lib $(BRANCH_VIEWS)/vfe_branch_fast.lib
$(BRANCH_VIEWS)/vfe_branch_slow.lib $(BRANCH_VIEWS)/vfe_branch_fast.lib: $(BRANCH_VIEWS)/vfe_branch.lef ;
$(BRANCH_VIEWS)/vfe_branch_clock_slow.txt $(BRANCH_VIEWS)/vfe_branch_clock_fast.txt: $(BRANCH_VIEWS)/vfe_branch.lef ;

$(BUILD)/vfe_top/results/synth.v.stamp: design.json $(TOP_RTL) constraints/vfe_top_func.sdc tools/synth.tcl \
	$(BRANCH_VIEW_FILES)
$(BUILD)/vfe_top/results/synth.v: $(BUILD)/vfe_top/results/synth.v.stamp
	$(call synthesize,vfe_top,$(TOP_RTL),constraints/vfe_top_func.sdc,$(SRAM_SLOW_LIBS) $(wildcard $(BRANCH_VIEWS)/vfe_branch_slow.lib),vfe_branch)

TOP := $(BUILD)/vfe_top/results
TOP_FLOORPLAN_INPUTS := flow/vfe_top/config.mk constraints/vfe_top_func.sdc $(BRANCH_VIEW_FILES) \
	$(addprefix flow/scripts/,tracks.tcl routing_layers.tcl vfe_top_outline.tcl vfe_top_floorplan.tcl \
	vfe_top_macros.tcl vfe_top_pins.tcl start_area.tcl scan_twins.tcl scan_swap.tcl vfe_top_keepouts.tcl vfe_top_pdn.tcl reserved_tracks.tcl \
	vfe_top_post_pdn.tcl)
TOP_PLACE_INPUTS := flow/vfe_top/config.mk $(BRANCH_VIEW_FILES) $(addprefix flow/scripts/,padding.tcl scan_stitch.tcl vfe_top_strip_cells.tcl vfe_top_global_place.tcl \
	top_resize.tcl top_layer_rc.tcl)

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_6_place_repair.odb

$(TOP)/2_floorplan.odb.stamp: $(TOP)/synth.v $(TOP_FLOORPLAN_INPUTS)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.odb.stamp
	rm -f $(TOP)/3_place.odb.stamp
	$(call flow,vfe_top,clean_floorplan clean_place floorplan)
	$(call write_def,vfe_top,2_floorplan)

$(TOP)/3_place.odb.stamp: $(TOP)/2_floorplan.odb $(TOP_PLACE_INPUTS)
$(TOP)/3_place.odb: $(TOP)/3_place.odb.stamp
	$(call flow,vfe_top,clean_place place)
	$(call write_def,vfe_top,3_place)

$(TOP)/3_6_place_repair.odb.stamp: $(TOP)/3_place.odb flow/scripts/repair_placed.tcl flow/scripts/top_layer_rc.tcl \
	constraints/vfe_top_func.sdc $(BRANCH_VIEW_FILES)
$(TOP)/3_6_place_repair.odb: $(TOP)/3_6_place_repair.odb.stamp
	$(call repair_placed,vfe_top,$(BRANCH_VIEWS)/vfe_branch_slow.lib,$(BRANCH_VIEWS)/vfe_branch_fast.lib,flow/scripts/top_layer_rc.tcl)

# reports and checks of the placed top
TOP_LEFS := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef $(BRANCH_VIEWS)/vfe_branch.lef
TOP_CHECK := CHECK_LEFS="$(TOP_LEFS)" CHECK_DEF=$(TOP)/3_6_place_repair.def CHECK_LEVEL=vfe_top PROJECT_ROOT=$(CURDIR)

report-top: $(TOP)/3_6_place_repair.odb
	$(call report_timing,vfe_top,3_6_place_repair,$(BRANCH_VIEWS)/vfe_branch_slow.lib,$(BRANCH_VIEWS)/vfe_branch_fast.lib)
	grep -A3 "^== setup\|^== hold\|^== design" $(BUILD)/vfe_top/reports/3_6_place_repair_timing.txt

picture-top: $(TOP)/3_6_place_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/3_6_place_repair.def \
	  PICTURE_RESOLUTION=7 PICTURE_PNG=runs/vfe_top_place.png $(OPENROAD) -exit flow/scripts/save_picture.tcl

check-top: $(TOP)/3_6_place_repair.odb
	$(TOP_CHECK) $(OPENROAD) -exit scripts/check_floorplan.tcl
	$(TOP_CHECK) $(OPENROAD) -exit scripts/check_rails.tcl

# clock tree of the top, balanced against the partitions' insertion delay, with setup and hold
# repaired against the tree's own arrivals
TOP_CTS_INPUTS := flow/vfe_top/config.mk constraints/vfe_top_func.sdc constraints/vfe_top_shift.sdc \
	$(BRANCH_VIEW_FILES) $(BRANCH_VIEWS)/vfe_branch_clock_slow.txt $(BRANCH_VIEWS)/vfe_branch_clock_fast.txt \
	$(addprefix flow/scripts/,post_cts.tcl top_layer_rc.tcl top_clock_pin_delay.tcl top_port_clock.tcl repair_shift.tcl)
.PHONY: cts-top grt-top
cts-top: $(TOP)/4_cts.odb

$(TOP)/4_cts.odb.stamp: $(TOP)/3_place.odb $(TOP_CTS_INPUTS)
$(TOP)/4_cts.odb: $(TOP)/4_cts.odb.stamp
	$(call flow,vfe_top,clean_cts cts)
	$(call repair_shift,vfe_top,$(BRANCH_VIEWS)/vfe_branch_slow.lib,$(BRANCH_VIEWS)/vfe_branch_fast.lib,flow/scripts/top_layer_rc.tcl)
	$(call write_def,vfe_top,4_cts)

# Global routing is judged on its own (overflow and timing) before the detailed route starts.
TOP_GRT_INPUTS := flow/vfe_top/config.mk $(BRANCH_VIEW_FILES) \
	$(addprefix flow/scripts/,route.tcl route_clock.tcl padding.tcl top_antennas.tcl top_layer_rc.tcl)
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_route.odb

$(TOP)/5_1_grt.odb.stamp: $(TOP)/4_cts.odb $(TOP_GRT_INPUTS)
$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.odb.stamp
	$(call flow,vfe_top,clean_route do-5_1_grt)

$(TOP)/5_route.odb.stamp: $(TOP)/5_1_grt.odb flow/vfe_top/config.mk $(BRANCH_VIEW_FILES) \
	$(addprefix flow/scripts/,route_detail.tcl route_clock_access.tcl route_clock.tcl padding.tcl routing_layers.tcl \
	top_route_markers.tcl)
$(TOP)/5_route.odb: $(TOP)/5_route.odb.stamp
	$(call flow,vfe_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_def,vfe_top,5_route)

# final database, parasitics and the GDS with the partitions' own layout merged, SRAMs included
gds-top: $(TOP)/6_final.gds

$(TOP)/6_final.gds.stamp: $(TOP)/5_route.odb flow/vfe_top/config.mk $(BRANCH_VIEW_FILES) $(BRANCH_ECO)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.gds.stamp
	$(call flow,vfe_top,clean_finish do-finish do-gds)

# ECO on the routed top, as on the branch
TOP_ECO := $(BUILD)/vfe_top/eco/results
$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.def $(TOP_ECO)/5_route.sdc: $(TOP_ECO)/6_final.gds ;

eco-top: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_final.gds.stamp: $(TOP)/6_final.gds $(ECO_INPUTS) flow/vfe_top/config.mk flow/scripts/top_layer_rc.tcl \
	flow/scripts/top_route_markers.tcl constraints/vfe_top_func.sdc constraints/vfe_top_shift.sdc \
	$(BRANCH_VIEW_FILES) $(BRANCH_ECO)/6_final.gds
$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.gds.stamp
	$(call eco,vfe_top,$(BRANCH_VIEWS)/vfe_branch_slow.lib,$(BRANCH_VIEWS)/vfe_branch_fast.lib,$(TOP_LEFS))

# pictures of both routed levels, from their ECO databases
.PHONY: picture-final
picture-final: $(FINAL_BRANCH)/6_final.gds $(FINAL_TOP)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(BRANCH_LEFS)" PICTURE_DEF=$(FINAL_BRANCH)/6_final.def \
	  PICTURE_RESOLUTION=3.5 PICTURE_PNG=runs/vfe_branch_route.png $(OPENROAD) -exit flow/scripts/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_FINAL_LEFS)" PICTURE_DEF=$(FINAL_TOP)/6_final.def \
	  PICTURE_RESOLUTION=7 PICTURE_PNG=runs/vfe_top_route.png $(OPENROAD) -exit flow/scripts/save_picture.tcl

# Run records of both routed levels: pictures and the ten worst setup and hold paths, into runs/.
# They are made from the final databases as they stand, which this target never rebuilds.
include tools/records.mk
.PHONY: records
RECORD_WIDTH ?= 1800
RECORD_INPUTS = $(FINAL_BRANCH)/6_final.odb $(FINAL_BRANCH)/6_final.def $(BRANCH)/5_route.def \
	$(FINAL_TOP)/6_final.odb $(FINAL_TOP)/6_final.def $(TOP)/5_route.def \
	$(FINAL_VIEWS)/vfe_branch.lef $(FINAL_VIEWS)/vfe_branch_slow.lib $(FINAL_VIEWS)/vfe_branch_fast.lib
RECORD_PICTURES = $(foreach level,vfe_branch vfe_top,$(foreach view,layout detail density clock,runs/$(level)_$(view).png))
RECORD_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_FOLDER=runs PICTURE_WIDTH=$(RECORD_WIDTH) \
	$(OPENROAD) -exit flow/scripts/record_pictures.tcl

records:
	@for file in $(RECORD_INPUTS); do test -s $$file || { echo "records: $$file is missing"; exit 1; }; done
	@mkdir -p build/records
	rm -f $(RECORD_PICTURES) runs/vfe_branch_paths.txt runs/vfe_top_paths.txt
	PICTURE_LEFS="$(BRANCH_LEFS)" PICTURE_DEF=$(FINAL_BRANCH)/6_final.def RESERVED_DEF=$(BRANCH)/5_route.def \
	  DETAIL_AREA="820 180 880 210" DENSITY_GRID=20 PICTURE_BLOCKS="u_corr u_timing u_pilot u_dbuf u_regs" \
	  $(RECORD_PICTURE) > build/records/vfe_branch_pictures.log 2>&1
	PICTURE_LEFS="$(TOP_FINAL_LEFS)" PICTURE_DEF=$(FINAL_TOP)/6_final.def RESERVED_DEF=$(TOP)/5_route.def \
	  PARTITION_DEF=$(FINAL_BRANCH)/6_final.def DETAIL_AREA="3290 890 3350 920" DENSITY_GRID=40 \
	  PICTURE_BLOCKS="u_rx*_comb u_rx*_pt u_rx*_tb strip_ u_cfg" \
	  $(RECORD_PICTURE) > build/records/vfe_top_pictures.log 2>&1
	@for picture in $(RECORD_PICTURES); do \
	  size=$$(stat -c %s $$picture 2>/dev/null || echo 0); \
	  if [ $$size -eq 0 ]; then echo "records: $$picture was not written"; exit 1; fi; \
	  if [ $$size -gt 2000000 ]; then echo "records: $$picture is $$size bytes, over 2 MB (lower RECORD_WIDTH)"; exit 1; fi; \
	  echo "records: $$picture $$size bytes"; \
	done
	$(call record_paths,vfe_branch,$(FINAL_BRANCH)/6_final.odb,$(SRAM_SLOW_LIBS),$(SRAM_FAST_LIBS),build/records/vfe_branch/paths.txt,$(BUILD)/vfe_branch/eco/parasitics/final)
	python3 scripts/path_excerpt.py build/records/vfe_branch/paths.txt vfe_branch 10 runs/vfe_branch_paths.txt
	$(call record_paths,vfe_top,$(FINAL_TOP)/6_final.odb,$(FINAL_VIEWS)/vfe_branch_slow.lib,$(FINAL_VIEWS)/vfe_branch_fast.lib,build/records/vfe_top/paths.txt,$(BUILD)/vfe_top/eco/parasitics/final)
	python3 scripts/path_excerpt.py build/records/vfe_top/paths.txt vfe_top 10 runs/vfe_top_paths.txt
	@for level in vfe_branch vfe_top; do grep "^ 1\. " runs/$${level}_paths.txt | sed "s/^ 1\./$$level: worst/"; done

# later stages
views-top:
	@echo "$@: not part of the flow yet"; exit 1

# Sign-off of both levels from their ECO databases: the sign-off command at each level, then the
# project's own checks. Every step runs, and the target fails at the end if any of them failed.
TOP_FINAL_LEFS := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(FINAL_VIEWS)/vfe_branch.lef
TOP_FINAL_CHECK = RULES_LEFS="$(TOP_FINAL_LEFS)" RULES_DEF=$(FINAL_TOP)/6_final.def \
	RULES_PARTITIONS="vfe_branch=$(FINAL_BRANCH)/6_final.def" \
	CHECK_LEFS="$(TOP_FINAL_LEFS)" CHECK_DEF=$(FINAL_TOP)/6_final.def

# SIGNOFF_FLAGS passes options to both whole runs: the release is
# make signoff SIGNOFF_FLAGS=--release. The record is written by runs of its own, since
# the sign-off command refuses --record in a release run.
SIGNOFF_FLAGS ?=

signoff: $(FINAL_BRANCH)/6_final.gds $(FINAL_VIEWS)/vfe_branch.lef $(FINAL_TOP)/6_final.gds $(BRANCH)/3_6_place_repair.odb \
	$(TOP)/3_6_place_repair.odb
	@status=0; \
	run() { echo "== $$*"; "$$@" || { echo "signoff: FAILED: $$*"; status=1; }; }; \
	run env $(BRANCH_FINAL_CHECK) $(OPENROAD) -exit -no_init scripts/check_rules.tcl; \
	run env $(BRANCH_FINAL_CHECK) $(OPENROAD) -exit scripts/check_rails.tcl; \
	run env $(TOP_FINAL_CHECK) $(OPENROAD) -exit -no_init scripts/check_rules.tcl; \
	run env $(TOP_FINAL_CHECK) $(OPENROAD) -exit scripts/check_rails.tcl; \
	run env $(BRANCH_CHECK) $(OPENROAD) -exit scripts/check_floorplan.tcl; \
	run env $(TOP_CHECK) $(OPENROAD) -exit scripts/check_floorplan.tcl; \
	run signoff run signoff/vfe_branch.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS); \
	run $(MAKE) handoff; \
	run signoff run signoff/vfe_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS); \
	run python3 scripts/check_ir_split.py build/signoff/vfe_branch/report.json build/signoff/vfe_top/report.json; \
	run $(MAKE) flat-timing; \
	run $(MAKE) scan-shift; \
	run $(MAKE) xcheck; \
	run $(MAKE) equivalence-branch equivalence-top; \
	run $(MAKE) unit-tests; \
	run $(MAKE) pilot-steps; \
	run $(MAKE) field-runs; \
	exit $$status

# Carrier steps on the locked pilot loop of the model, on both gears and at three levels, held to
# the pull-in figures that the pilot loop chapter states
PILOT_STEPS_JOBS ?= 4
.PHONY: pilot-steps

pilot-steps:
	@mkdir -p build/checks
	python3 tests/field/pilot_steps.py --model model --jobs $(PILOT_STEPS_JOBS) \
	  > build/checks/pilot_steps.txt 2>&1; status=$$?; cat build/checks/pilot_steps.txt; exit $$status

clean-branch:
	rm -rf $(BUILD)/vfe_branch

clean-top:
	rm -rf $(BUILD)/vfe_top

# continuous integration: the README's test command
CI_OUT := build/ci
SIGNOFF_JOBS ?= 8
STDCELL_FAST_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FLOW_CHECK = python3 scripts/check_flow.py --openroad $(OPENROAD) --rc $(KIT_DIR)/setRC.tcl \
	--rcx-rules $(KIT_DIR)/rcx_patterns.rules --pending signoff/pending

.PHONY: ci ci-layout ci-flows ci-function ci-checks ci-branch ci-top flow-check-branch flow-check-top

# The function checks run beside the checks and the layout flow: on 15 cores, 6 sign-off jobs and
# 8 layout threads keep the machine busy without oversubscribing it.
CI_FUNCTION_JOBS ?= 6
ci:
	$(MAKE) -j 2 ci-function ci-layout SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

# The checks run beside the layout flow, whose two levels follow each other.
ci-layout:
	$(MAKE) -j 2 ci-checks ci-flows

ci-flows:
	$(MAKE) -j 1 ci-branch ci-top

ci-function:
	signoff run signoff/vfe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/vfe_top.function
	signoff run signoff/vfe_branch.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/vfe_branch.function

# The breaks of the unit benches run three at a time, so that the checks end within the layout flow.
ci-checks: UNIT_JOBS = 3
ci-checks: xcheck flat-timing-negative unit-tests unit-negative pilot-steps
	python3 tests/sincos/run.py
	bash tests/cases/checks/negative.sh
	sh tests/cases/checks/flow/run.sh

flow-check-branch:
	$(FLOW_CHECK) --level vfe_branch --flow-dir $(BUILD)/vfe_branch/eco --lefs "$(BRANCH_LEFS)" \
	  --sdc constraints/vfe_branch_func.sdc --slow-libs "$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	  --fast-libs "$(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)" --log build/checks/flow/vfe_branch.log

flow-check-top:
	$(FLOW_CHECK) --level vfe_top --flow-dir $(BUILD)/vfe_top/eco --lefs "$(TOP_LEFS)" \
	  --sdc constraints/vfe_top_func.sdc \
	  --slow-libs "$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(BRANCH_VIEWS)/vfe_branch_slow.lib" \
	  --fast-libs "$(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS) $(BRANCH_VIEWS)/vfe_branch_fast.lib" --log build/checks/flow/vfe_top.log

# Both levels through the flow to their ECO stage, with the early sign-off of the placed layout,
# the flow check, the equivalence proof and, at the top, the scan shift.
ci-branch: check-branch eco-branch views-branch
	signoff run signoff/vfe_branch.toml --early $(BRANCH)/3_6_place_repair.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/vfe_branch.early
	$(MAKE) flow-check-branch
	$(MAKE) equivalence-branch

ci-top: check-top eco-top
	signoff run signoff/vfe_top.toml --early $(TOP)/3_6_place_repair.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/vfe_top.early
	$(MAKE) flow-check-top
	$(MAKE) equivalence-top
	$(MAKE) scan-shift scan-shift-negative

# Hand-off views of the top for the chip, written from the final databases of both levels as they
# stand: the target builds no stage, and stops when a final database is missing. The committed copies
# in handoff/ are held to these by the sign-off command ([[rebuilt]]).
include tools/handoff.mk
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SAYS = Generated by make handoff
HANDOFF_INPUTS := $(addprefix $(FINAL_TOP)/6_final.,odb def gds) $(addprefix $(FINAL_BRANCH)/6_final.,def gds) \
	$(FINAL_VIEWS)/vfe_branch.lef $(foreach corner,slow typ fast,$(FINAL_VIEWS)/vfe_branch_$(corner).lib)
HANDOFF_SCAN_LEFS := $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# $(call handoff_corner,CORNER): the model, parasitics and, at the slow corner, netlist and abstract.
# The committed views name their generator in their first line in place of the writer's own.
define handoff_corner
	$(call handoff_views,vfe_top,$(FINAL_TOP)/6_final.odb,$(HANDOFF_WORK)/vfe_top_views.sdc,$(1),$(HANDOFF_WORK)/$(1),$(HANDOFF_WORK)/vfe_top_$(1).lib,$(FINAL_VIEWS)/vfe_branch_$(1).lib,$(if $(filter slow,$(1)),HANDOFF_NETLIST=$(HANDOFF)/vfe_top.v HANDOFF_LEF=$(HANDOFF_WORK)/vfe_top_raw.lef))
	mv $(HANDOFF_WORK)/$(1)/extracted_$(1).spef $(HANDOFF)/vfe_top_$(1).spef
	{ echo '/* $(HANDOFF_SAYS) (scripts/handoff_views.tcl) from the final database of vfe_top, $(1) corner */'; \
	  grep -v '^/\* generated-by:' $(HANDOFF_WORK)/vfe_top_$(1).lib; } > $(HANDOFF)/vfe_top_$(1).lib

endef

# $(call handoff_mode,MODE): the mode's SDC with the budgets' reference registers named at the slow corner
define handoff_mode
	$(call handoff_sdc,$(FINAL_TOP)/6_final.odb,$(HANDOFF)/vfe_top_slow.spef,constraints/vfe_top_$(1).sdc,$(HANDOFF)/vfe_top_$(1).sdc,$(HANDOFF_WORK)/vfe_top_$(1)_expanded.sdc,$(HANDOFF_SAYS) (scripts/handoff_sdc.tcl) from constraints/vfe_top_$(1).sdc and the final database of vfe_top,$(FINAL_VIEWS)/vfe_branch_slow.lib)

endef

# $(call handoff_corner_timing,CORNER): port figures of the block and of its model in the functional
# mode, and of the scan ports in the shift mode, which the model can only give as the functional mode has them
HANDOFF_BLOCK_LIBS = $(STDCELL_LIB_$(1)) $(SRAM_LIBS_$(1)) $(FINAL_VIEWS)/vfe_branch_$(1).lib
define handoff_corner_timing
	$(call handoff_timing,$(call HANDOFF_BLOCK_LIBS,$(1)),$(HANDOFF)/vfe_top.v,vfe_top,constraints/vfe_top_func.sdc,$(HANDOFF_WORK)/$(1)/block.txt,$(HANDOFF)/vfe_top_$(1).spef)
	$(call handoff_timing,$(HANDOFF_WORK)/vfe_top_$(1).lib,$(HANDOFF_WORK)/wrapper.v,handoff_wrapper,constraints/vfe_top_func.sdc,$(HANDOFF_WORK)/$(1)/model.txt)
	$(call handoff_timing,$(call HANDOFF_BLOCK_LIBS,$(1)),$(HANDOFF)/vfe_top.v,vfe_top,constraints/vfe_top_shift.sdc,$(HANDOFF_WORK)/$(1)/block_shift.txt,$(HANDOFF)/vfe_top_$(1).spef,scan_*)
	$(call handoff_timing,$(HANDOFF_WORK)/vfe_top_$(1).lib,$(HANDOFF_WORK)/wrapper.v,handoff_wrapper,constraints/vfe_top_shift.sdc,$(HANDOFF_WORK)/$(1)/model_shift.txt,,scan_*)

endef
.PHONY: handoff

handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "handoff: cannot run: missing $$file"; exit 2; }; done
	@rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK)
	ln -sf $(CURDIR)/$(FINAL_TOP)/6_final.gds $(HANDOFF)/vfe_top.gds

	# timing models, parasitics, netlist and abstract, a session for each corner
	# The models are written without the hold exception of the raw resets, so they carry the removal
	# arcs as the block has them. The chip waives these in its own constraints, as the hand-off SDC does.
	grep -v -e '^set_driving_cell' -e '^set_false_path -hold -from \$$raw_resets' \
	  constraints/vfe_top_func.sdc > $(HANDOFF_WORK)/vfe_top_views.sdc
	@for corner in slow typ fast; do mkdir -p $(HANDOFF_WORK)/$$corner; done
	$(foreach corner,slow typ fast,$(call handoff_corner,$(corner)))
	rm -f $(HANDOFF_WORK)/slow/extracted_typ.spef $(HANDOFF_WORK)/fast/extracted_typ.spef
	python3 scripts/handoff_abstract.py --raw $(HANDOFF_WORK)/vfe_top_raw.lef --tech $(TECH_LEF) \
	  --out $(HANDOFF)/vfe_top.lef --header "$(HANDOFF_SAYS) (scripts/handoff_abstract.py) from the final database of vfe_top"

	# each mode's SDC, with the budgets' reference registers named at the slow corner
	$(foreach mode,func shift,$(call handoff_mode,$(mode)))

	# the model against the block at each corner; a figure over the tolerance fails the target once
	# every view is written, and a comparison that cannot run stops it at once
	python3 scripts/handoff_model_check.py wrapper --netlist $(HANDOFF)/vfe_top.v --top vfe_top \
	  --out $(HANDOFF_WORK)/wrapper.v
	$(foreach corner,slow typ fast,$(call handoff_corner_timing,$(corner)))
	@{ echo "# $(HANDOFF_SAYS) (scripts/handoff_model_check.py): each port of the model against the block"; \
	  misfit=0; \
	  for corner in slow typ fast; do \
	    python3 scripts/handoff_model_check.py compare --corner $$corner --block $(HANDOFF_WORK)/$$corner/block.txt \
	      --model $(HANDOFF_WORK)/$$corner/model.txt --out $(HANDOFF_WORK)/$$corner/compare.csv; \
	    case $$? in 0) ;; 1) misfit=1 ;; *) exit 2 ;; esac; \
	    python3 scripts/handoff_model_check.py compare --corner "$$corner shift" \
	      --block $(HANDOFF_WORK)/$$corner/block_shift.txt --model $(HANDOFF_WORK)/$$corner/model_shift.txt \
	      --out $(HANDOFF_WORK)/$$corner/compare_shift.csv; \
	    case $$? in 0) ;; 1) misfit=1 ;; *) exit 2 ;; esac; \
	  done; \
	  [ $$misfit -eq 0 ] || echo model_check >> $(HANDOFF_WORK)/failed; } > $(HANDOFF)/model_check.txt; \
	  status=$$?; [ $$status -eq 0 ] || { cat $(HANDOFF)/model_check.txt; exit 2; }
	@grep "^handoff_model_check\|^WORST\|^MISS" $(HANDOFF)/model_check.txt
	@{ echo "# $(HANDOFF_SAYS) (scripts/handoff_views.tcl): mean clock arrival at the port registers, ns"; \
	  echo "corner,clock,arrival_ns"; \
	  for corner in slow typ fast; do sed "s/^/$$corner,/; s/ /,/" $(HANDOFF_WORK)/$$corner/clocks.txt; done; \
	} > $(HANDOFF)/vfe_top_clocks.csv

	# the abstract's open Metal5 tracks against the layout's free ones
	ABSTRACT_LEF=$(HANDOFF)/vfe_top.lef CHECK_LEFS="$(TOP_FINAL_LEFS)" CHECK_DEF=$(FINAL_TOP)/6_final.def \
	  CHECK_PARTITIONS="vfe_branch=$(FINAL_BRANCH)/6_final.def" \
	  $(OPENROAD) -exit -no_init scripts/check_abstract.tcl > $(HANDOFF)/check_abstract.txt 2>&1 \
	  || echo check_abstract >> $(HANDOFF_WORK)/failed
	@grep "^check_abstract\|^RULE" $(HANDOFF)/check_abstract.txt

	# the rules report of both levels, as the sign-off target runs it; a check that fails stops the
	# target once every view is written
	{ echo "# $(HANDOFF_SAYS) (scripts/check_rules.tcl) on the final database of vfe_branch"; \
	  env $(BRANCH_FINAL_CHECK) $(OPENROAD) -exit -no_init scripts/check_rules.tcl; } > $(HANDOFF)/rules_vfe_branch.txt 2>&1 \
	  || echo rules_vfe_branch >> $(HANDOFF_WORK)/failed
	{ echo "# $(HANDOFF_SAYS) (scripts/check_rules.tcl) on the final database of vfe_top"; \
	  env $(TOP_FINAL_CHECK) $(OPENROAD) -exit -no_init scripts/check_rules.tcl; } > $(HANDOFF)/rules_vfe_top.txt 2>&1 \
	  || echo rules_vfe_top >> $(HANDOFF_WORK)/failed
	@grep -h "^RULE\|^check_rules: [PF]" $(HANDOFF)/rules_vfe_branch.txt $(HANDOFF)/rules_vfe_top.txt

	# pin table and scan description
	python3 tests/scan/trace_chains.py --def $(FINAL_BRANCH)/6_final.def $(addprefix --lef ,$(HANDOFF_SCAN_LEFS)) \
	  --json $(HANDOFF_WORK)/chains_vfe_branch.json --package $(HANDOFF_WORK)/scan_vfe_branch.sv > $(HANDOFF_WORK)/chains_vfe_branch.log
	python3 tests/scan/trace_chains.py --def $(FINAL_TOP)/6_final.def $(addprefix --lef ,$(HANDOFF_SCAN_LEFS)) \
	  --partition vfe_branch=$(HANDOFF_WORK)/chains_vfe_branch.json \
	  --json $(HANDOFF_WORK)/chains_vfe_top.json --package $(HANDOFF_WORK)/scan_vfe_top.sv > $(HANDOFF_WORK)/chains_vfe_top.log
	python3 scripts/handoff_tables.py --def $(FINAL_TOP)/6_final.def --sdc $(HANDOFF_WORK)/vfe_top_func_expanded.sdc \
	  --chains $(HANDOFF_WORK)/chains_vfe_top.json --pins $(HANDOFF)/vfe_top_pins.csv --pins-rst $(HANDOFF)/vfe_top_pins.rst \
	  --scan $(HANDOFF)/vfe_top_scan.csv --scan-rst $(HANDOFF)/vfe_top_scan.rst \
	  --header "$(HANDOFF_SAYS) (scripts/handoff_tables.py) from the final DEF and SDC of vfe_top"

	@ls -lL $(HANDOFF)/vfe_top* $(HANDOFF)/rules_*.txt $(HANDOFF)/check_abstract.txt $(HANDOFF)/model_check.txt | awk '{print $$5, $$9}' | tee $(HANDOFF)/sizes.txt
	@if [ -s $(HANDOFF_WORK)/failed ]; then \
	  echo "handoff: FAILED: $$(tr '\n' ' ' < $(HANDOFF_WORK)/failed)(reports in $(HANDOFF))"; exit 1; fi
	@echo "handoff: PASS, the checks of the views read zero"

$(FINAL_BRANCH)/6_final.v: $(FINAL_BRANCH)/6_final.gds ;
$(FINAL_VIEWS)/vfe_branch_typ.lib: $(FINAL_VIEWS)/vfe_branch.lef ;
$(FINAL_TOP)/6_final.v: $(FINAL_TOP)/6_final.gds ;
