# Field runs: the testbench at the reset field length of 313 segments, built once in Verilator beside
# the sign-off bench and never part of its run list. Include from the root Makefile.

FIELD_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FIELD_DIR ?= build/field
FIELD_JOBS ?= 3
FIELD_RUNS ?= field_fast field_slow field_dead
# the fade runs fail on release 1.3 and stay in as listed misses
FIELD_VARIANT_RUNS ?= field_fast.high field_fast.low field_fast.level40 field_fast.fade \
	field_fast.fade_low field_fast.long_fade field_fast.long_fade_low field_fast.ref_fade \
	field_fast.both_fade field_fast.two_fade field_fast.fade48 field_fast.window_fade \
	field_fast.delay_step field_fast.fade_burst field_fast.fade_lead field_fast.both_fade_low \
	field_fast.both_long_fade
FIELD_CASES ?= $(FIELD_DIR)/cases
# extra bench files bound into the field build, such as tests/field/loop_probe.sv
FIELD_PROBES ?=
# every run writes its receivers' on-time output to RUN.rx0.txt and RUN.rx1.txt for the block check
FIELD_OUTPUT_PROBE := tests/field/output_probe.sv
# a folder that stands in for rtl/ in the field build, for experiments on a copy of the RTL
FIELD_RTL ?=
FIELD_PERIOD_NS ?= 7.742
FIELD_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERILATOR ?= verilator

FIELD_SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + d['bench']['files']))")
ifneq ($(FIELD_RTL),)
FIELD_SOURCES := $(patsubst rtl/%,$(FIELD_RTL)/%,$(FIELD_SOURCES))
endif

# the kit's clock gate cell, and the SRAM macros' model that sign-off gives the bench
FIELD_MODELS := -v $(FIELD_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(FIELD_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v tb/sram_macros.sv

# The bench's stream buffer is sized for ten fields of 313 segments (8,388,608 samples, the long fade
# takes 7.04 million), its field buffer for one, and the probe is bound into every timing loop.
FIELD_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
	--x-initial unique --x-assign unique --output-groups $(FIELD_JOBS) --output-split-cfuncs 1000 \
	-j $(FIELD_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	-GSTREAM_WORDS=8388608 -GFIELD_WORDS=260417 --top-module vfe_tb

$(FIELD_CASES)/stamp: model/gen_cases.py model/stimulus.py
	@mkdir -p $(FIELD_CASES)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --field --jobs $(FIELD_JOBS) \
	  --out $(FIELD_CASES)
	@touch $@

$(FIELD_DIR)/obj/bench: $(FIELD_SOURCES) tb/sram_macros.sv tb/timing_probe.sv $(FIELD_OUTPUT_PROBE) \
	  $(FIELD_PROBES) design.json
	@mkdir -p $(FIELD_DIR)
	$(FIELD_BUILD) -Mdir $(FIELD_DIR)/obj -o bench $(FIELD_MODELS) $(FIELD_SOURCES) tb/timing_probe.sv \
	  $(FIELD_OUTPUT_PROBE) $(FIELD_PROBES) > $(FIELD_DIR)/build.log 2>&1 || { tail -30 $(FIELD_DIR)/build.log; exit 1; }

.PHONY: field-runs field-bench field-cases field-variant-cases

field-cases: $(FIELD_CASES)/stamp
field-bench: $(FIELD_DIR)/obj/bench

# One run: its log and its CPU seconds. The verdict is read from the log by the summary. FIELD_ARGS
# adds plusargs, such as +dump_field=3.
field-run-%: $(FIELD_DIR)/obj/bench $(FIELD_CASES)/stamp
	@rm -f $(FIELD_DIR)/$*.log $(FIELD_DIR)/$*.seconds $(FIELD_DIR)/$*.rx0.txt $(FIELD_DIR)/$*.rx1.txt
	-/usr/bin/time -f "%U" -o $(FIELD_DIR)/$*.seconds $(FIELD_DIR)/obj/bench +test=$* \
	  +cases=$(FIELD_CASES) +period_ns=$(FIELD_PERIOD_NS) +output_log=$(FIELD_DIR)/$* $(FIELD_ARGS) \
	  > $(FIELD_DIR)/$*.log 2>&1

# A variant BASE.NAME of a field case lies in $(FIELD_CASES)-NAME under its base's name, and runs
# with the base's test name.
define field_variant
$(FIELD_CASES)-$(patsubst .%,%,$(suffix $(1)))/stamp: model/gen_cases.py model/stimulus.py
	@mkdir -p $$(@D)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --field-variant $(1) --out $$(@D)
	@touch $$@

field-variant-cases: $(FIELD_CASES)-$(patsubst .%,%,$(suffix $(1)))/stamp

field-run-$(1): $(FIELD_DIR)/obj/bench $(FIELD_CASES)-$(patsubst .%,%,$(suffix $(1)))/stamp
	@rm -f $(FIELD_DIR)/$(1).log $(FIELD_DIR)/$(1).seconds $(FIELD_DIR)/$(1).rx0.txt $(FIELD_DIR)/$(1).rx1.txt
	-/usr/bin/time -f "%U" -o $(FIELD_DIR)/$(1).seconds $(FIELD_DIR)/obj/bench +test=$(basename $(1)) \
	  +cases=$(FIELD_CASES)-$(patsubst .%,%,$(suffix $(1))) +period_ns=$(FIELD_PERIOD_NS) \
	  +output_log=$(FIELD_DIR)/$(1) $(FIELD_ARGS) > $(FIELD_DIR)/$(1).log 2>&1
endef

FIELD_VARIANTS := $(shell python3 -c "import sys; sys.path.insert(0, 'model'); import gen_cases; \
	print(' '.join(gen_cases.FIELD_VARIANTS))")
$(foreach variant,$(FIELD_VARIANTS),$(eval $(call field_variant,$(variant))))

field-runs: $(FIELD_DIR)/obj/bench $(FIELD_CASES)/stamp
	-$(MAKE) --no-print-directory -f $(FIELD_MAKEFILE) -j $(FIELD_JOBS) \
	  $(addprefix field-run-,$(FIELD_RUNS) $(FIELD_VARIANT_RUNS))
	python3 scripts/field_summary.py --dir $(FIELD_DIR) --cases $(FIELD_CASES) $(FIELD_RUNS) \
	  $(FIELD_VARIANT_RUNS) > $(FIELD_DIR)/summary.txt; status=$$?; cat $(FIELD_DIR)/summary.txt; exit $$status
