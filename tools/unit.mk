# Unit benches of the units changed for area (tests/unit), in Poppy, against the reference model.
# Include from the root Makefile, or run alone: make -f tools/unit.mk unit-tests

POPPY ?= poppy
UNIT_ROOT ?= .
UNIT_DESIGN ?= design.json
UNIT_DIR ?= build/unit
UNIT_SEED ?= 1
UNIT_TIMEOUT ?= 900
UNIT_SIM = timeout $(UNIT_TIMEOUT) $(POPPY) sim --threads 1 --build-threads 2 --seed $(UNIT_SEED)

# bench name, its top, the generator's unit and the shortest input spacing the unit takes
UNIT_BENCHES := sincos vector timing tracker weight correlator crossing pilot timebase
UNIT_TOP_sincos := sincos_tb
UNIT_TOP_vector := vector_tb
UNIT_TOP_timing := timing_tb
UNIT_TOP_tracker := tracker_tb
UNIT_TOP_weight := weight_tb
UNIT_TOP_correlator := correlator_tb
UNIT_TOP_crossing := crossing_tb
UNIT_TOP_pilot := pilot_tb
UNIT_TOP_timebase := timebase_tb
UNIT_GAP_sincos ?= 2
UNIT_GAP_vector ?= 12
UNIT_GAP_timing ?= 4
UNIT_GAP_tracker ?= 1
UNIT_GAP_weight ?= 1
UNIT_GAP_correlator ?= 1
UNIT_GAP_crossing ?= 1
UNIT_GAP_pilot ?= 4
UNIT_GAP_timebase ?= 4

# UNIT_SWAP=rtl/FILE=COPY runs a bench on a patched copy of one RTL file (the negative runs)
UNIT_SWAP ?=
UNIT_SWAP_ARGS = $(foreach swap,$(UNIT_SWAP),--swap $(swap))

.PHONY: unit-tests $(addprefix unit-,$(UNIT_BENCHES))

unit-tests:
	@command -v $(POPPY) > /dev/null || { echo "unit-tests: FAIL, $(POPPY) not found"; exit 1; }
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-$$bench || status=1; \
	done; \
	exit $$status

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@log=$(UNIT_DIR)/$*.log; \
	{ python3 $(UNIT_ROOT)/tests/unit/gen_vectors.py $* --seed $(UNIT_SEED) --low-gap $(UNIT_GAP_$*) --out $(UNIT_DIR)/$*.vec \
	  && python3 tests/xcheck/files.py $(UNIT_SWAP_ARGS) --sram-model tb/sram_macros.sv $(UNIT_DESIGN) $(UNIT_ROOT)/tests/unit/$*_tb.sv $(UNIT_DIR)/$*.f \
	  && $(UNIT_SIM) -f $(UNIT_DIR)/$*.f --top $(UNIT_TOP_$*) +vectors=$(UNIT_DIR)/$*.vec; } > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^UNIT [a-z_]* PASS" $$log; then \
	  echo "unit $*: PASS ($$(grep '^UNIT [a-z_]* PASS' $$log | cut -d' ' -f2,4-))"; \
	else \
	  tail -12 $$log; echo "unit $*: FAIL (exit $$status, log $$log)"; exit 1; \
	fi

# Each bench on a copy of its unit with a broken schedule (tests/unit/negative.py) must fail.
.PHONY: unit-negative
UNIT_JOBS ?= 1
unit-negative:
	@command -v $(POPPY) > /dev/null || { echo "unit-negative: FAIL, $(POPPY) not found"; exit 1; }
	UNIT_ROOT=$(UNIT_ROOT) UNIT_DESIGN=$(UNIT_DESIGN) UNIT_DIR=$(UNIT_DIR) UNIT_JOBS=$(UNIT_JOBS) \
	  python3 $(UNIT_ROOT)/tests/unit/negative.py

# Every bench at each seed of UNIT_SEEDS, in a folder of its own
UNIT_SEEDS ?= 1 2 3
.PHONY: unit-seeds
unit-seeds:
	@status=0; \
	for seed in $(UNIT_SEEDS); do \
	  echo "seed $$seed"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-tests UNIT_SEED=$$seed \
	    UNIT_DIR=$(UNIT_DIR)/seed-$$seed || status=1; \
	done; \
	exit $$status
