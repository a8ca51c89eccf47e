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

SRAM_KIT_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_KIT_MODEL   := $(SRAM_KIT_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
SRAM_KIT_CORE    := $(SRAM_KIT_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_KIT_COPY    := $(SRAM_CHECK_DIR)/kit_sram_1024x64.v
SRAM_CHECK_BENCH := tb/model_check/sram_model_check_tb.sv
SRAM_CHECK_TOP   := sram_model_check_tb
SRAM_PLANTS      := $(sort $(wildcard tb/model_check/plants/*.sed))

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

SRAM_CHECK_FAULT    := stuck1,0,1023,63
SRAM_CHECK_RESERVED := 1023

# each run as SIMULATOR:SEED:SAMPLES:KIND
SRAM_CHECK_RUNS := \
  $(foreach seed,$(SRAM_CHECK_TWO_STATE_SEEDS),two_state:$(seed):$(SRAM_CHECK_TWO_STATE_SAMPLES):clean) \
  $(foreach seed,$(SRAM_CHECK_FOUR_STATE_SEEDS),four_state:$(seed):$(SRAM_CHECK_FOUR_STATE_SAMPLES):clean) \
  $(foreach seed,$(SRAM_CHECK_FAULT_SEEDS),four_state:$(seed):$(SRAM_CHECK_FAULT_SAMPLES):fault) \
  $(foreach seed,$(SRAM_CHECK_VERILATOR_SEEDS),verilator:$(seed):$(SRAM_CHECK_VERILATOR_SAMPLES):clean)

VERILATOR       ?= verilator
SRAM_CHECK_JOBS ?= 4
SRAM_CHECK_SIMV := $(SRAM_CHECK_DIR)/verilator/simv

.PHONY: sram-model-check sram-model-check-planted

# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

# Both models have the same module name, so the kit's wrapper is copied into the build folder
# under a new name on every run. A missing input, a copy that was not renamed, a failed
# build, or a run without its closing line or with another sample count fails the check.
sram-model-check:
	@mkdir -p $(SRAM_CHECK_DIR); rm -rf $(SRAM_CHECK_DIR)/files.f $(SRAM_KIT_COPY) $(SRAM_CHECK_DIR)/*.log \
	  $(SRAM_CHECK_DIR)/verilator; \
	start=$$(date +%s%N); \
	missing=0; for file in $(SRAM_CHECK_BENCH) $(SRAM_MODEL_UNDER_TEST) $(SRAM_KIT_MODEL) $(SRAM_KIT_CORE); do \
	  [ -f $$file ] || { echo "sram-model-check: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }; \
	sed 's/^module RM_IHPSG13_1P_1024x64_c2_bm_bist\b/module RM_IHPSG13_1P_1024x64_c2_bm_bist_kit/' \
	  $(SRAM_KIT_MODEL) > $(SRAM_KIT_COPY); \
	if [ "$$(grep -c '^module RM_IHPSG13_1P_1024x64_c2_bm_bist_kit\b' $(SRAM_KIT_COPY))" != 1 ] \
	  || grep -q '^module RM_IHPSG13_1P_1024x64_c2_bm_bist\b' $(SRAM_KIT_COPY); then \
	  echo "sram-model-check: the kit's module was not renamed in $(SRAM_KIT_COPY)"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	sources="$(SRAM_CHECK_BENCH) $(SRAM_MODEL_UNDER_TEST) $(SRAM_KIT_COPY) $(SRAM_KIT_CORE)"; \
	printf '%s\n' +define+FUNCTIONAL $$sources > $(SRAM_CHECK_DIR)/files.f; \
	echo "model $(SRAM_MODEL_UNDER_TEST) against $(SRAM_KIT_MODEL), draw $(SRAM_CHECK_DRAW)"; \
	if [ -n "$(strip $(SRAM_CHECK_VERILATOR_SEEDS))" ]; then \
	  mkdir -p $(SRAM_CHECK_DIR)/verilator; \
	  $(VERILATOR) --binary --timing -j $(SRAM_CHECK_JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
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
# folder. It passes when the comparison fails on it with a mismatch line; a copy that
# equals the model, or a failure without a mismatch, counts as missed.
sram-model-check-planted:
	@mkdir -p $(SRAM_CHECK_DIR)/plants; \
	passed=0; failed=0; \
	for plant in $(SRAM_PLANTS); do \
	  name=$$(basename $$plant .sed); dir=$(SRAM_CHECK_DIR)/plants/$$name; \
	  log=$(SRAM_CHECK_DIR)/plants/$$name.log; \
	  mkdir -p $$dir; rm -f $$dir/*.log; sed -f $$plant $(SRAM_BENCH_MODEL) > $$dir/sram_1024x64.sv; \
	  if cmp -s $$dir/sram_1024x64.sv $(SRAM_BENCH_MODEL); then \
	    failed=$$((failed + 1)); echo "$$name: missed, the script changes nothing"; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-model-check \
	    SRAM_MODEL_UNDER_TEST=$$dir/sram_1024x64.sv SRAM_CHECK_DIR=$$dir > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^SRAM MODEL MISMATCH' $$dir/*.log; then \
	    passed=$$((passed + 1)); \
	    failed_runs=$$(awk '/^(two_state|four_state|verilator) / && $$7 == "FAIL" {print $$1 "/" $$2 "/" $$4}' $$log | paste -sd' ' -); \
	    passed_runs=$$(awk '/^(two_state|four_state|verilator) / && $$7 == "pass" {print $$1 "/" $$2 "/" $$4}' $$log | paste -sd' ' -); \
	    echo "$$name: caught; failed in $${failed_runs:-none}; passed in $${passed_runs:-none}"; \
	    grep -m 1 -A 1 -E '^(two_state|four_state|verilator) .* FAIL ' $$log | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: missed"; tail -n 3 $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
