# Worst paths of a routed level for the run records, timed in laypnr on the ECO stage's extraction.
# Include from the root Makefile after tools/flow.mk.

RECORD_THREADS ?= 2

# $(call record_paths,LEVEL,DATABASE,SLOW LIBS,FAST LIBS,REPORT,PARASITICS) times the slow corner's setup
# and the fast corner's hold, each in a session of its own, into one report, on the extraction in
# PARASITICS
define record_paths
	@mkdir -p $(dir $(5))
	rm -f $(5)
	$(foreach corner,slow fast,STAGE_ODB=$(2) STAGE_SDC=constraints/$(1)_func.sdc PLATFORM_DIR=$(KIT_DIR) \
	  PROJECT_ROOT=$(CURDIR) RECORD_SPEF=$(6)/$(RC_NAME_$(corner)).spef RECORD_CORNER=$(corner) \
	  RECORD_LIBS="$(STDCELL_LIB_$(corner)) $(if $(filter slow,$(corner)),$(3),$(4))" \
	  $(LAYPNR) -threads $(RECORD_THREADS) -exit flow/scripts/record_paths.tcl >> $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
	)
endef
