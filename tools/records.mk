# Worst paths of a routed level for the run records, timed in laypnr on extracted parasitics.
# Include from the root Makefile after tools/flow.mk.

RECORD_THREADS ?= 2

# $(call record_paths,LEVEL,DATABASE,SLOW LIBS,FAST LIBS,REPORT)
define record_paths
	@mkdir -p $(dir $(5))
	STAGE_ODB=$(2) STAGE_SDC=constraints/$(1)_func.sdc PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules RECORD_DIR=$(dir $(5)) \
	SLOW_LIBS="$(STDCELL_LIB_slow) $(3)" FAST_LIBS="$(STDCELL_LIB_fast) $(4)" \
	  $(LAYPNR) -threads $(RECORD_THREADS) -exit flow/scripts/record_paths.tcl > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
endef
