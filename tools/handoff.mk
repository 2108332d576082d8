# Tool bindings of the hand-off views: laypnr writes them from the final database, OpenSTA times
# the timing model against the block. The root Makefile's handoff target names the files.

HANDOFF_STA ?= sta

# laypnr times the inputs of a gate that carry one signal as switching together, and OpenSTA one by
# one. On the cfg_data write muxes (a22oi, with the enable and its inverse on A1 and B2) that gave an
# early slew of 0.078 ns against 0.096 ns and a model hold up to 8 ps above the block's, so the model
# is written with them one by one, as OpenSTA times the block.
HANDOFF_MODEL_SETTINGS := set_joint_inputs 0

# $(call handoff_views,LEVEL,DATABASE,SDC,CORNER,FOLDER,LIBERTY,MACRO LIBS[,EXTRA]) writes one corner's timing
# model and parasitics in a session of its own; EXTRA names the netlist and abstract to write
define handoff_views
	FLOW_SCAN_EN_FREE=1 HANDOFF_CORNER=$(4) HANDOFF_WORK=$(5) HANDOFF_ODB=$(2) HANDOFF_SDC=$(3) \
	  HANDOFF_SETTINGS="$(HANDOFF_MODEL_SETTINGS)" \
	  HANDOFF_CELL=$(1) HANDOFF_LIB=$(6) HANDOFF_LIBS="$(STDCELL_LIB_$(4)) $(SRAM_LIBS_$(4)) $(7)" \
	  PLATFORM_DIR=$(KIT_DIR) PROJECT_ROOT=$(CURDIR) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules $(8) \
	  $(LAYPNR) -threads 2 -exit scripts/handoff_views.tcl > $(5)/views.log 2>&1 \
	  || { tail -20 $(5)/views.log; exit 2; }
endef

# $(call handoff_sdc,DATABASE,SPEF,SDC,OUT,EXPANDED,HEADER,MACRO LIBS) writes one mode's SDC with its
# reference registers named, at the slow corner
define handoff_sdc
	HANDOFF_ODB=$(1) HANDOFF_SPEF=$(2) HANDOFF_SDC=$(3) HANDOFF_OUT=$(4) HANDOFF_EXPANDED=$(5) \
	  HANDOFF_HEADER="$(6)" HANDOFF_LIBS="$(STDCELL_LIB_slow) $(SRAM_LIBS_slow) $(7)" \
	  $(LAYPNR) -threads 2 -exit scripts/handoff_sdc.tcl > $(5).log 2>&1 \
	  || { tail -20 $(5).log; exit 2; }
endef

# $(call handoff_timing,LIBS,NETLIST,TOP,SDC,FIGURES[,SPEF][,PORTS]) writes the port figures of a
# netlist or of a model in its wrapper, of every port or of those that match PORTS
define handoff_timing
	HANDOFF_LIBS="$(1)" HANDOFF_NETLIST=$(2) HANDOFF_TOP=$(3) HANDOFF_SDC=$(4) HANDOFF_FIGURES=$(5) \
	  $(if $(6),HANDOFF_SPEF=$(6)) $(if $(7),HANDOFF_PORTS='$(7)') \
	  $(HANDOFF_STA) -no_init -no_splash -exit scripts/handoff_timing.tcl > $(5).log 2>&1 \
	  || { tail -20 $(5).log; exit 2; }
endef
