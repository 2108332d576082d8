# Unknown-value check in Poppy, four-state, from the RTL of each level.
# Include from the root Makefile, or run alone: make -f tools/xcheck.mk xcheck

POPPY ?= poppy
XCHECK_DIR ?= build/checks/xcheck
XCHECK_SEED ?= 1
XCHECK_CYCLES_BRANCH ?= 4000
XCHECK_CYCLES_TOP ?= 6000
XCHECK_BRANCH_DESIGN ?= designs/vfe_branch.json
XCHECK_TOP_DESIGN ?= design.json

# kit models: FUNCTIONAL selects the SRAMs' behavioral model; timing checks are off
XCHECK_SIM = $(POPPY) sim -DFUNCTIONAL -nospecify --threads 4 --seed $(XCHECK_SEED)

.PHONY: xcheck xcheck-branch xcheck-top xcheck-negative

xcheck: xcheck-branch xcheck-top

xcheck-branch:
	@mkdir -p $(XCHECK_DIR)
	python3 tests/xcheck/files.py $(XCHECK_BRANCH_DESIGN) tests/xcheck/xcheck_branch_tb.sv $(XCHECK_DIR)/vfe_branch.f
	$(XCHECK_SIM) -f $(XCHECK_DIR)/vfe_branch.f --top xcheck_branch_tb +cycles=$(XCHECK_CYCLES_BRANCH) \
	  > $(XCHECK_DIR)/vfe_branch.log 2>&1 || { tail -25 $(XCHECK_DIR)/vfe_branch.log; exit 1; }
	@grep -q "^XCHECK vfe_branch PASS" $(XCHECK_DIR)/vfe_branch.log || { echo "xcheck-branch: no verdict"; exit 1; }
	@grep "^XCHECK vfe_branch" $(XCHECK_DIR)/vfe_branch.log

xcheck-top:
	@mkdir -p $(XCHECK_DIR)
	python3 tests/xcheck/files.py $(XCHECK_TOP_DESIGN) tests/xcheck/xcheck_top_tb.sv $(XCHECK_DIR)/vfe_top.f
	$(XCHECK_SIM) -f $(XCHECK_DIR)/vfe_top.f --top xcheck_top_tb +cycles=$(XCHECK_CYCLES_TOP) \
	  > $(XCHECK_DIR)/vfe_top.log 2>&1 || { tail -25 $(XCHECK_DIR)/vfe_top.log; exit 1; }
	@grep -q "^XCHECK vfe_top PASS" $(XCHECK_DIR)/vfe_top.log || { echo "xcheck-top: no verdict"; exit 1; }
	@grep "^XCHECK vfe_top" $(XCHECK_DIR)/vfe_top.log

# Each stand-in of tests/cases/checks replaces the branch and must fail the branch bench.
XCHECK_BAD := xcheck_unreset_answer xcheck_unloaded_sample

xcheck-negative:
	@mkdir -p $(XCHECK_DIR)
	@for bad in $(XCHECK_BAD); do \
	  python3 tests/xcheck/files.py --swap rtl/branch/vfe_branch.sv=tests/cases/checks/$$bad.sv \
	    designs/vfe_branch.json tests/xcheck/xcheck_branch_tb.sv $(XCHECK_DIR)/$$bad.f || exit 1; \
	  if $(XCHECK_SIM) -f $(XCHECK_DIR)/$$bad.f --top xcheck_branch_tb +cycles=$(XCHECK_CYCLES_BRANCH) \
	    > $(XCHECK_DIR)/$$bad.log 2>&1; then echo "xcheck-negative: $$bad passed"; exit 1; fi; \
	  grep -q "XCHECK vfe_branch FAIL" $(XCHECK_DIR)/$$bad.log || { echo "xcheck-negative: $$bad failed without a verdict"; exit 1; }; \
	  echo "xcheck-negative: $$bad failed as it must: $$(grep -m1 -o 'XCHECK cycle.*' $(XCHECK_DIR)/$$bad.log)"; \
	done
