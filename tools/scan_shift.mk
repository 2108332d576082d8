# Scan shift through every chain of both routed levels in Poppy, four-state, with the kit's models.
# Include from the root Makefile, or run alone: make -f tools/scan_shift.mk scan-shift

POPPY ?= poppy
SCAN_DIR ?= build/checks/scan
SCAN_SEED ?= 1
SCAN_FLOW ?= build/flow
SCAN_BRANCH_NETLIST ?= $(SCAN_FLOW)/vfe_branch/results/6_final.v
SCAN_BRANCH_DEF ?= $(SCAN_FLOW)/vfe_branch/results/6_final.def
SCAN_TOP_NETLIST ?= $(SCAN_FLOW)/vfe_top/results/6_final.v
SCAN_TOP_DEF ?= $(SCAN_FLOW)/vfe_top/results/6_final.def

# kit models and pin directions; no SRAM is enabled in shift, so its model only has to compile
SCAN_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SCAN_LEFS := $(SCAN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SCAN_SRAMS),$(SCAN_KIT)/sg13g2_sram/lef/$(sram).lef)
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach sram,$(SCAN_SRAMS),$(SCAN_KIT)/sg13g2_sram/verilog/$(sram).v)

# timing checks off: the netlist shifts from X in zero delay
SCAN_SIM = $(POPPY) sim -DFUNCTIONAL -nospecify --threads 4 --seed $(SCAN_SEED)

# scan_inputs NAME FILES: stop with exit 2 when an input is missing
define scan_inputs
	@for file in $(2); do \
	  [ -f "$$file" ] || { echo "$(1): cannot run: missing $$file"; exit 2; }; \
	done
endef

# scan_trace DIR DEF EXTRA: the chain plan of one level, from its routed DEF
define scan_trace
	@mkdir -p $(1)
	@python3 tests/scan/trace_chains.py --def $(2) $(addprefix --lef ,$(SCAN_LEFS)) $(3) \
	  --json $(1)/chains.json --package $(1)/scan_plan.sv > $(1)/trace.log 2>&1; \
	  status=$$?; grep -v '^CHAIN [a-z_]* [0-9]* length' $(1)/trace.log; exit $$status
endef

# scan_sim DIR LEVEL BENCH NETLISTS: the shift run of one level, which prints each chain's figures
define scan_sim
	@printf '%s\n' $(SCAN_MODELS) $(4) $(1)/scan_plan.sv tests/scan/scan_shift_driver.sv $(3) > $(1)/files.f
	@start=$$(date +%s); \
	  $(SCAN_SIM) -f $(1)/files.f --top $(basename $(notdir $(3))) > $(1)/sim.log 2>&1; \
	  status=$$?; \
	  grep "^SCAN $(2) chain" $(1)/sim.log; \
	  if [ $$status -eq 0 ] && grep -q "^SCAN $(2) PASS" $(1)/sim.log; then \
	    echo "$$(grep "^SCAN $(2) PASS" $(1)/sim.log), $$(( $$(date +%s) - start )) s"; \
	  elif grep -q "SCAN $(2) FAIL" $(1)/sim.log; then \
	    grep -m1 -o "SCAN $(2) FAIL.*" $(1)/sim.log; exit 1; \
	  else \
	    tail -20 $(1)/sim.log; echo "$(2): the simulation ended without a verdict"; exit 2; \
	  fi
endef

.PHONY: scan-shift scan-shift-branch scan-shift-top scan-shift-negative

scan-shift: scan-shift-branch scan-shift-top

scan-shift-branch:
	$(call scan_inputs,$@,$(SCAN_BRANCH_NETLIST) $(SCAN_BRANCH_DEF) $(SCAN_LEFS) $(SCAN_MODELS))
	$(call scan_trace,$(SCAN_DIR)/vfe_branch,$(SCAN_BRANCH_DEF),)
	$(call scan_sim,$(SCAN_DIR)/vfe_branch,vfe_branch,tests/scan/scan_shift_branch_tb.sv,$(SCAN_BRANCH_NETLIST))

# The top's partition chains are counted in the branch's own DEF.
scan-shift-top:
	$(call scan_inputs,$@,$(SCAN_TOP_NETLIST) $(SCAN_TOP_DEF) $(SCAN_BRANCH_NETLIST) $(SCAN_BRANCH_DEF) $(SCAN_LEFS) $(SCAN_MODELS))
	$(call scan_trace,$(SCAN_DIR)/vfe_top/vfe_branch,$(SCAN_BRANCH_DEF),)
	$(call scan_trace,$(SCAN_DIR)/vfe_top,$(SCAN_TOP_DEF),--partition vfe_branch=$(SCAN_DIR)/vfe_top/vfe_branch/chains.json)
	$(call scan_sim,$(SCAN_DIR)/vfe_top,vfe_top,tests/scan/scan_shift_top_tb.sv,$(SCAN_BRANCH_NETLIST) $(SCAN_TOP_NETLIST))

# The branch netlist with two chain links swapped must fail against the chains of its DEF, and so
# must a DEF with one chain continued into another past the limit, and a run without a DEF.
SCAN_NEGATIVE := $(SCAN_DIR)/negative

scan-shift-negative:
	$(call scan_inputs,$@,$(SCAN_BRANCH_NETLIST) $(SCAN_BRANCH_DEF) $(SCAN_LEFS) $(SCAN_MODELS))
	$(call scan_trace,$(SCAN_NEGATIVE),$(SCAN_BRANCH_DEF),)
	@python3 tests/scan/break_chain.py --chains $(SCAN_NEGATIVE)/chains.json --netlist $(SCAN_BRANCH_NETLIST) \
	  --first 0:100 --second 1:300 --out $(SCAN_NEGATIVE)/vfe_branch_broken.v
	@if $(MAKE) --no-print-directory -f tools/scan_shift.mk scan-shift-branch SCAN_DIR=$(SCAN_NEGATIVE)/broken \
	  SCAN_BRANCH_NETLIST=$(SCAN_NEGATIVE)/vfe_branch_broken.v > $(SCAN_NEGATIVE)/broken.log 2>&1; then \
	  cat $(SCAN_NEGATIVE)/broken.log; echo "$@: the broken chains passed"; exit 1; fi
	@grep -q "^SCAN vfe_branch chain 0 .* FAIL" $(SCAN_NEGATIVE)/broken.log && \
	  grep -q "^SCAN vfe_branch chain 1 .* FAIL" $(SCAN_NEGATIVE)/broken.log && \
	  grep -q "SCAN vfe_branch FAIL" $(SCAN_NEGATIVE)/broken.log || \
	  { cat $(SCAN_NEGATIVE)/broken.log; echo "$@: the broken chains failed without the verdict on chains 0 and 1"; exit 1; }
	@grep "FAIL" $(SCAN_NEGATIVE)/broken.log | grep -v "^make"
	@echo "$@: the broken netlist failed as it must"
	@python3 tests/scan/join_chains.py --chains $(SCAN_NEGATIVE)/chains.json --def $(SCAN_BRANCH_DEF) \
	  --head 0 --tail 1 --out $(SCAN_NEGATIVE)/vfe_branch_joined.def
	@if $(MAKE) --no-print-directory -f tools/scan_shift.mk scan-shift-branch SCAN_DIR=$(SCAN_NEGATIVE)/joined \
	  SCAN_BRANCH_DEF=$(SCAN_NEGATIVE)/vfe_branch_joined.def > $(SCAN_NEGATIVE)/joined.log 2>&1; then \
	  cat $(SCAN_NEGATIVE)/joined.log; echo "$@: the joined chains passed"; exit 1; fi
	@grep "FAULT chain 0 holds .* over 800" $(SCAN_NEGATIVE)/joined.log || \
	  { cat $(SCAN_NEGATIVE)/joined.log; echo "$@: the joined chains failed without the limit"; exit 1; }
	@echo "$@: the chain past the limit failed as it must"
	@if $(MAKE) --no-print-directory -f tools/scan_shift.mk scan-shift-branch SCAN_DIR=$(SCAN_NEGATIVE)/absent \
	  SCAN_BRANCH_DEF=$(SCAN_NEGATIVE)/absent.def > $(SCAN_NEGATIVE)/absent.log 2>&1; then \
	  cat $(SCAN_NEGATIVE)/absent.log; echo "$@: the run without a DEF passed"; exit 1; fi
	@grep -q "cannot run: missing $(SCAN_NEGATIVE)/absent.def" $(SCAN_NEGATIVE)/absent.log || \
	  { cat $(SCAN_NEGATIVE)/absent.log; echo "$@: the run without a DEF failed for another reason"; exit 1; }
	@echo "$@: the run without a DEF failed as it must"
