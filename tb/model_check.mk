# ----------------------------------------------------------------
# model_check.mk
# Bench SRAM model against the kit's model
# ----------------------------------------------------------------

include tools/simulation.mk

PDK_ROOT              ?= /opt/pdk
SRAM_CHECK_DIR        ?= build/sram_model_check
SRAM_CHECK_DRAW       ?= short
SRAM_BENCH_MODEL      := tb/models/sram_1024x64.sv
SRAM_MODEL_UNDER_TEST ?= $(SRAM_BENCH_MODEL)

# The 512x64 model of the low-power derivative is checked in its own folder, both of its
# macros of SRAM 0 against one kit model. sram-model-check covers the sizes in
# SRAM_CHECK_SIZES.
SRAM_CHECK_SIZES           ?= 1024x64 512x64
SRAM_HALF_CHECK_DIR        ?= build/sram_model_check_512x64
SRAM_HALF_BENCH_MODEL      := tb/models/sram_512x64.sv
SRAM_HALF_MODEL_UNDER_TEST ?= $(SRAM_HALF_BENCH_MODEL)
SRAM_CHECK_SIZE            ?= 1024x64

SRAM_KIT_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_KIT_NAME    := RM_IHPSG13_1P_$(SRAM_CHECK_SIZE)_c2_bm_bist
SRAM_KIT_MODEL   := $(SRAM_KIT_DIR)/$(SRAM_KIT_NAME).v
SRAM_KIT_CORE    := $(SRAM_KIT_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_KIT_COPY    := $(SRAM_CHECK_DIR)/kit_sram_$(SRAM_CHECK_SIZE).v
SRAM_CHECK_BENCH := tb/model_check/sram_model_check_tb.sv
SRAM_CHECK_TOP   := sram_model_check_tb
SRAM_PLANTS      := $(sort $(wildcard tb/model_check/plants/*.sed))
SRAM_HALF_PLANTS := $(sort $(wildcard tb/model_check/plants_512x64/*.sed))

# ----------------------------------------------------------------
# Draws
# ----------------------------------------------------------------

# Seeds and samples (compared output words) of each run. The simulator runs two-state and
# four-state; Verilator, which runs the bench in sign-off, runs two-state. The fault runs
# arm a stuck-at fault in the bench's model on a word that their traffic never addresses,
# so that the model's fault path is compared with the kit on every other word.
ifeq ($(SRAM_CHECK_DRAW),full)
SRAM_CHECK_TWO_STATE_SEEDS    ?= 1
SRAM_CHECK_TWO_STATE_SAMPLES  ?= 560000
SRAM_CHECK_FOUR_STATE_SEEDS   ?= 2 3 4
SRAM_CHECK_FOUR_STATE_SAMPLES ?= 186000
SRAM_CHECK_FAULT_SEEDS        ?= 5
SRAM_CHECK_FAULT_SAMPLES      ?= 186000
SRAM_CHECK_VERILATOR_SEEDS    ?= 6
SRAM_CHECK_VERILATOR_SAMPLES  ?= 560000
else ifeq ($(SRAM_CHECK_DRAW),short)
SRAM_CHECK_TWO_STATE_SEEDS    ?= 101
SRAM_CHECK_TWO_STATE_SAMPLES  ?= 100000
SRAM_CHECK_FOUR_STATE_SEEDS   ?= 102 103
SRAM_CHECK_FOUR_STATE_SAMPLES ?= 50000
SRAM_CHECK_FAULT_SEEDS        ?= 105
SRAM_CHECK_FAULT_SAMPLES      ?= 50000
SRAM_CHECK_VERILATOR_SEEDS    ?= 106
SRAM_CHECK_VERILATOR_SAMPLES  ?= 100000
else
$(error SRAM_CHECK_DRAW is short or full, not $(SRAM_CHECK_DRAW))
endif

# Word 1023 of SRAM 0 is local word 511 of macro 1, and word 1015 local word 511 of macro 0.
ifeq ($(SRAM_CHECK_SIZE),1024x64)
SRAM_CHECK_FAULT    := stuck1,0,1023,63
SRAM_CHECK_RESERVED := 1023
SRAM_CHECK_DEFINES  := -DFUNCTIONAL
else ifeq ($(SRAM_CHECK_SIZE),512x64)
SRAM_CHECK_FAULT    := stuck1,0,1015,63/stuck1,0,1023,63
SRAM_CHECK_RESERVED := 511
SRAM_CHECK_DEFINES  := -DFUNCTIONAL -DSRAM_CHECK_HALVES
else
$(error SRAM_CHECK_SIZE is 1024x64 or 512x64, not $(SRAM_CHECK_SIZE))
endif

# each run as SIMULATOR:SEED:SAMPLES:KIND
SRAM_CHECK_RUNS := \
  $(foreach seed,$(SRAM_CHECK_TWO_STATE_SEEDS),two_state:$(seed):$(SRAM_CHECK_TWO_STATE_SAMPLES):clean) \
  $(foreach seed,$(SRAM_CHECK_FOUR_STATE_SEEDS),four_state:$(seed):$(SRAM_CHECK_FOUR_STATE_SAMPLES):clean) \
  $(foreach seed,$(SRAM_CHECK_FAULT_SEEDS),four_state:$(seed):$(SRAM_CHECK_FAULT_SAMPLES):fault) \
  $(foreach seed,$(SRAM_CHECK_VERILATOR_SEEDS),verilator:$(seed):$(SRAM_CHECK_VERILATOR_SAMPLES):clean)

VERILATOR       ?= verilator
SRAM_CHECK_JOBS ?= 4
SRAM_CHECK_SIMV := $(SRAM_CHECK_DIR)/verilator/simv

.PHONY: sram-model-check sram-model-check-size sram-model-check-planted

# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

# Each size runs in a make of its own. A size without its closing line fails as one run.
sram-model-check:
	@passed=0; failed=0; \
	for size in $(SRAM_CHECK_SIZES); do \
	  case $$size in \
	    1024x64) model=$(SRAM_MODEL_UNDER_TEST); dir=$(SRAM_CHECK_DIR) ;; \
	    512x64)  model=$(SRAM_HALF_MODEL_UNDER_TEST); dir=$(SRAM_HALF_CHECK_DIR) ;; \
	    *)       echo "sram-model-check: no bench model of size $$size"; failed=$$((failed + 1)); continue ;; \
	  esac; \
	  mkdir -p $$dir; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-model-check-size SRAM_CHECK_SIZE=$$size \
	    SRAM_MODEL_UNDER_TEST=$$model SRAM_CHECK_DIR=$$dir > $$dir/summary.txt 2>&1; \
	  cat $$dir/summary.txt; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$dir/summary.txt | tail -n 1); \
	  if [ -z "$$summary" ]; then failed=$$((failed + 1)); echo "sram-model-check: no closing line for $$size"; \
	  else passed=$$((passed + $${summary%% *})); set -- $$summary; failed=$$((failed + $$3)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Both models have the same module name, so the kit's wrapper is copied into the build folder
# under a new name on every run. A missing input, a copy that was not renamed, a failed
# build, or a run without its closing line or with another sample count fails the check.
sram-model-check-size:
	@mkdir -p $(SRAM_CHECK_DIR); rm -rf $(SRAM_CHECK_DIR)/files.f $(SRAM_KIT_COPY) $(SRAM_CHECK_DIR)/*.log \
	  $(SRAM_CHECK_DIR)/verilator; \
	start=$$(date +%s%N); \
	missing=0; for file in $(SRAM_CHECK_BENCH) $(SRAM_MODEL_UNDER_TEST) $(SRAM_KIT_MODEL) $(SRAM_KIT_CORE); do \
	  [ -f $$file ] || { echo "sram-model-check: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }; \
	sed 's/^module $(SRAM_KIT_NAME)\b/module $(SRAM_KIT_NAME)_kit/' $(SRAM_KIT_MODEL) > $(SRAM_KIT_COPY); \
	if [ "$$(grep -c '^module $(SRAM_KIT_NAME)_kit\b' $(SRAM_KIT_COPY))" != 1 ] \
	  || grep -q '^module $(SRAM_KIT_NAME)\b' $(SRAM_KIT_COPY); then \
	  echo "sram-model-check: the kit's module was not renamed in $(SRAM_KIT_COPY)"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	sources="$(SRAM_CHECK_BENCH) $(SRAM_MODEL_UNDER_TEST) $(SRAM_KIT_COPY) $(SRAM_KIT_CORE)"; \
	printf '%s\n' $(patsubst -D%,+define+%,$(SRAM_CHECK_DEFINES)) $$sources > $(SRAM_CHECK_DIR)/files.f; \
	echo "model $(SRAM_MODEL_UNDER_TEST) against $(SRAM_KIT_MODEL), draw $(SRAM_CHECK_DRAW)"; \
	if [ -n "$(strip $(SRAM_CHECK_VERILATOR_SEEDS))" ]; then \
	  mkdir -p $(SRAM_CHECK_DIR)/verilator; \
	  $(VERILATOR) --binary --timing -j $(SRAM_CHECK_JOBS) -Wno-fatal -Wno-lint -Wno-style $(SRAM_CHECK_DEFINES) \
	    --top-module $(SRAM_CHECK_TOP) -Mdir $(SRAM_CHECK_DIR)/verilator/obj -o ../simv $$sources \
	    > $(SRAM_CHECK_DIR)/verilator/build.log 2>&1 || tail -n 5 $(SRAM_CHECK_DIR)/verilator/build.log; \
	fi; \
	passed=0; failed=0; \
	for run in $(SRAM_CHECK_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); simulator=$$1; seed=$$2; samples=$$3; kind=$$4; \
	  log=$(SRAM_CHECK_DIR)/$${simulator}_$${kind}_$$seed.log; \
	  fault=""; [ $$kind = fault ] && fault="+sram_fault=$(SRAM_CHECK_FAULT) +reserved_word=$(SRAM_CHECK_RESERVED)"; \
	  arguments="+seed=$$seed +samples=$$samples $$fault"; \
	  run_start=$$(date +%s%N); \
	  case $$simulator in \
	    two_state)  $(call sim_top_run,$(SRAM_CHECK_DIR)/files.f,$(SRAM_CHECK_TOP),$(call sim_two_state,$(SRAM_CHECK_TOP)) \
	                  $$arguments +mode=two_state) > $$log 2>&1 ;; \
	    four_state) $(call sim_top_run,$(SRAM_CHECK_DIR)/files.f,$(SRAM_CHECK_TOP),$$arguments +mode=four_state) \
	                  > $$log 2>&1 ;; \
	    verilator)  $(SRAM_CHECK_SIMV) $$arguments +mode=two_state > $$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  milliseconds=$$((($$(date +%s%N) - run_start) / 1000000)); \
	  summary=$$(grep '^SRAM MODEL CHECK PASS: ' $$log); \
	  if [ $$status -eq 0 ] && [ "$$(echo "$$summary" | grep -c ", seed $$seed, $$samples samples ")" = 1 ] \
	    && ! grep -q -e 'SRAM MODEL MISMATCH' -e 'SRAM MODEL CHECK FAIL' -e 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-10s %-5s seed %-5s %7d samples  %-4s %6d ms\n' $$simulator $$kind $$seed $$samples $$result $$milliseconds; \
	  if [ $$result = pass ]; then echo "  $$summary"; grep '^kit accesses: ' $$log | sed 's/^/  /'; \
	  else \
	    lines=$$(grep -m 3 -e 'SRAM MODEL' -e 'BENCH FAIL' -e 'rror' $$log); \
	    if [ -n "$$lines" ]; then echo "$$lines" | sed 's/^/  /'; \
	    else echo "  no closing line in $$log: $$(tail -n 1 $$log)"; fi; \
	  fi; \
	done; \
	echo "sram-model-check: draw $(SRAM_CHECK_DRAW) in $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------
# Planted differences
# ----------------------------------------------------------------

# Each plant is a copy of the bench's model changed by one sed script, made in the build
# folder: those of tb/model_check/plants in the 1024x64 model, those of plants_512x64 in the
# 512x64 model. It passes when the comparison fails on it with a mismatch line; a copy that
# equals the model, or a failure without a mismatch, counts as missed.
sram-model-check-planted:
	@mkdir -p $(SRAM_CHECK_DIR)/plants; \
	passed=0; failed=0; \
	for entry in $(addprefix 1024x64:,$(SRAM_PLANTS)) $(addprefix 512x64:,$(SRAM_HALF_PLANTS)); do \
	  size=$${entry%%:*}; plant=$${entry#*:}; \
	  name=$$(basename $$plant .sed); dir=$(SRAM_CHECK_DIR)/plants/$$name; \
	  log=$(SRAM_CHECK_DIR)/plants/$$name.log; \
	  case $$size in \
	    1024x64) model=$(SRAM_BENCH_MODEL); options="SRAM_MODEL_UNDER_TEST=$$dir/$$(basename $$model) SRAM_CHECK_DIR=$$dir" ;; \
	    512x64)  model=$(SRAM_HALF_BENCH_MODEL); options="SRAM_HALF_MODEL_UNDER_TEST=$$dir/$$(basename $$model) SRAM_HALF_CHECK_DIR=$$dir" ;; \
	  esac; \
	  mkdir -p $$dir; rm -f $$dir/*.log; sed -f $$plant $$model > $$dir/$$(basename $$model); \
	  if cmp -s $$dir/$$(basename $$model) $$model; then \
	    failed=$$((failed + 1)); echo "$$name ($$size): missed, the script changes nothing"; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-model-check SRAM_CHECK_SIZES=$$size \
	    $$options > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^SRAM MODEL MISMATCH' $$dir/*.log; then \
	    passed=$$((passed + 1)); \
	    failed_runs=$$(awk '/^(two_state|four_state|verilator) / && $$7 == "FAIL" {print $$1 "/" $$2 "/" $$4}' $$log | paste -sd' ' -); \
	    passed_runs=$$(awk '/^(two_state|four_state|verilator) / && $$7 == "pass" {print $$1 "/" $$2 "/" $$4}' $$log | paste -sd' ' -); \
	    echo "$$name ($$size): caught; failed in $${failed_runs:-none}; passed in $${passed_runs:-none}"; \
	    grep -m 1 -A 1 -E '^(two_state|four_state|verilator) .* FAIL ' $$log | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); echo "$$name ($$size): missed"; tail -n 3 $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
