# Flat timing of the top with its four partitions, in OpenSTA, and its negative cases.
# Include from the root Makefile, or run alone: make -f tools/flat_timing.mk flat-timing
# Results land in build/checks/flat.

FLAT_STA ?= sta
FLAT_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLAT_OUT ?= build/checks/flat

# Each level's netlist and SPEF as the sign-off command writes them from one database, so that
# both name the same cells, and the DEF they were written from. Point these elsewhere for the
# layouts of another flow.
FLAT_TOP_NETLIST ?= build/signoff/vfe_top/layout/final.v
FLAT_BLOCK_NETLIST ?= build/signoff/vfe_branch/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/vfe_top/parasitics/%s.spef
FLAT_BLOCK_SPEF ?= build/signoff/vfe_branch/parasitics/%s.spef
FLAT_TOP_DEF ?= build/signoff/vfe_top/layout/final.def
FLAT_BLOCK_DEF ?= build/signoff/vfe_branch/layout/final.def

FLAT_RUN_STA = $(FLAT_STA) -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-negative

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@FLOW_HOME=$(FLOW_HOME) FLAT_JOBS=$(FLAT_JOBS) FLAT_LOG_DIR=$(FLAT_OUT) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	  FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_BLOCK_DEF=$(FLAT_BLOCK_DEF) \
	  $(FLAT_RUN_STA) > $(FLAT_OUT)/flat_timing.log 2>&1; \
	status=$$?; cat $(FLAT_OUT)/flat_timing.log; exit $$status

# Each generated case must end with its exit status and print its line: 0 passes, 1 is a miss,
# 2 cannot run. The SRAM case misses only through the SRAM clock pins, whose flops are early.
FLAT_NEGATIVE := $(FLAT_OUT)/negative

flat-timing-negative:
	@mkdir -p $(FLAT_NEGATIVE)
	@failures=0; \
	for spec in "good 0 flat_timing: PASS" "insertion 1 MISS insertion delay" "skew 1 MISS skew" \
	  "slack 1 MISS setup slack" "hold 1 MISS hold slack" "sram 1 MISS insertion delay of clk at slow" \
	  "mismatch 2 do not match the netlists" "stale 2 is older than" "missing 2 cannot read" \
	  "newer_def 2 is older than .*layout.def"; do \
	  set -- $$spec; name=$$1; want=$$2; shift 2; pattern="$$*"; dir=$(FLAT_NEGATIVE)/$$name; \
	  python3 tests/cases/checks/flat_case.py $$(case $$name in (missing|newer_def) echo good;; (*) echo $$name;; esac) $$dir \
	    || exit 1; \
	  netlist=$$dir/flat_top.v; [ $$name = missing ] && netlist=$$dir/absent.v; \
	  def=; if [ $$name = newer_def ]; then def=$$dir/layout.def; sleep 1; touch $$def; fi; \
	  FLOW_HOME=$(FLOW_HOME) FLAT_TOP=flat_top FLAT_BLOCK=flat_block FLAT_INSTANCES="u_block0 u_block1" \
	    FLAT_TOP_NETLIST=$$netlist FLAT_BLOCK_NETLIST=$$dir/flat_block.v FLAT_TOP_DEF=$$def \
	    FLAT_TOP_SPEF=$$dir/flat_top.spef FLAT_BLOCK_SPEF=$$dir/flat_block.spef \
	    FLAT_MODES=func FLAT_SDC_func=$$dir/flat_top.sdc FLAT_LOG_DIR=$$dir/logs \
	    $(FLAT_RUN_STA) > $$dir/flat_timing.log 2>&1; \
	  got=$$?; \
	  if [ $$got -eq $$want ] && grep -q -- "$$pattern" $$dir/flat_timing.log; then \
	    echo "flat-timing-negative: $$name exited $$got as it must ($$pattern)"; \
	  else \
	    echo "flat-timing-negative: $$name exited $$got (want $$want) or lacks '$$pattern', see $$dir/flat_timing.log"; \
	    failures=$$((failures + 1)); \
	  fi; \
	done; \
	if [ $$failures -ne 0 ]; then echo "flat-timing-negative: $$failures unexpected results"; exit 1; fi; \
	echo "flat-timing-negative: every case passed or failed as it must"
