# ----------------------------------------------------------------
# wrapper.mk
# Two-macro SRAM wrapper against the product's wrapper
# ----------------------------------------------------------------

include tools/simulation.mk

WRAPPER_DIR     ?= build/wrapper_check
WRAPPER_THREADS ?= 2
WRAPPER_CYCLES  ?= 200000
WRAPPER_SEED    ?= 1
WRAPPER_SINGLE  := rtl/sram_1024x64.sv
WRAPPER_PAIR    := rtl/lp/sram_1024x64.sv
WRAPPER_MACROS  := tb/models/sram_1024x64.sv tb/models/sram_512x64.sv
WRAPPER_BENCH   := tb/wrapper/wrapper_tb.sv
WRAPPER_PLANTS  := $(sort $(wildcard tb/wrapper/plants/*.sed))

.PHONY: wrapper-check wrapper-check-planted

wrapper-check wrapper-check-planted: SIM_THREADS = $(WRAPPER_THREADS)

# ----------------------------------------------------------------
# Steps
# ----------------------------------------------------------------

# The run is four-state, because an unknown in rdata counts as a mismatch.
# $(call wrapper_run,FOLDER,SOURCE) runs the bench with SOURCE as the two-macro wrapper,
# renamed to sram_1024x64_pair in FOLDER, and leaves the log in FOLDER/run.log, its exit
# status in $$status, its last line in $$last and its time in $$milliseconds. A missing input
# or a copy that was not renamed leaves status 1 and no log.
define wrapper_run
	rm -f $(1)/files.f $(1)/run.log $(1)/sram_1024x64_pair.sv; mkdir -p $(1); \
	status=1; last=; milliseconds=0; missing=0; \
	for file in $(WRAPPER_SINGLE) $(2) $(WRAPPER_MACROS) $(WRAPPER_BENCH); do \
	  [ -f $$file ] || { echo "wrapper check: missing $$file"; missing=1; }; \
	done; \
	if [ $$missing -eq 0 ]; then \
	  sed 's/^module sram_1024x64\b/module sram_1024x64_pair/' $(2) > $(1)/sram_1024x64_pair.sv; \
	  if [ "$$(grep -c '^module sram_1024x64_pair\b' $(1)/sram_1024x64_pair.sv)" != 1 ]; then \
	    echo "wrapper check: $(2) has no module sram_1024x64 to rename"; \
	  else \
	    printf '%s\n' $(WRAPPER_SINGLE) $(1)/sram_1024x64_pair.sv $(WRAPPER_MACROS) $(WRAPPER_BENCH) > $(1)/files.f; \
	    start=$$(date +%s%N); \
	    $(call sim_top_run,$(1)/files.f,wrapper_tb,+cycles=$(WRAPPER_CYCLES) +seed=$(WRAPPER_SEED)) \
	      > $(1)/run.log 2>&1; status=$$?; \
	    milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	    last=$$(grep -v '^- ' $(1)/run.log | tail -n 1); \
	  fi; \
	fi
endef

# ----------------------------------------------------------------
# Check
# ----------------------------------------------------------------

# The check passes on exit status 0, a last line of WRAPPER PASS with no mismatch and no wrong
# word, and no mismatch, wrong word or model failure anywhere in the log.
wrapper-check:
	@$(call wrapper_run,$(WRAPPER_DIR),$(WRAPPER_PAIR)); \
	[ -f $(WRAPPER_DIR)/run.log ] || { echo "0 passed, 1 failed"; exit 1; }; \
	grep -E '^(wrapper counts|macro changes|WRAPPER)' $(WRAPPER_DIR)/run.log | head -n 24; \
	grep -m 5 -E 'BENCH FAIL|ERROR' $(WRAPPER_DIR)/run.log; \
	echo "$(WRAPPER_PAIR) against $(WRAPPER_SINGLE): exit status $$status, $$milliseconds ms"; \
	if [ $$status -eq 0 ] && echo "$$last" | grep -q '^WRAPPER PASS: 0 mismatches, 0 wrong words, ' \
	  && [ "$$(grep -c '^WRAPPER PASS' $(WRAPPER_DIR)/run.log)" = 1 ] \
	  && ! grep -q -E '^WRAPPER (MISMATCH|WRONG WORD|FAIL)|BENCH FAIL' $(WRAPPER_DIR)/run.log; then \
	  echo "1 passed, 0 failed"; \
	else \
	  [ -n "$$last" ] && echo "last line: $$last"; echo "0 passed, 1 failed"; exit 1; \
	fi

# ----------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------

# Each plant is a sed script that must change exactly one line of a copy of the two-macro
# wrapper. It is caught when the run finishes with a last line of WRAPPER FAIL that counts
# mismatches between the wrappers and shows at least one of them. A copy that does not build,
# stops early or passes is missed.
wrapper-check-planted:
	@passed=0; failed=0; \
	for plant in $(WRAPPER_PLANTS); do \
	  name=$$(basename $$plant .sed); dir=$(WRAPPER_DIR)/plants/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; sed -f $$plant $(WRAPPER_PAIR) > $$dir/sram_1024x64.sv; \
	  changed=$$(diff $(WRAPPER_PAIR) $$dir/sram_1024x64.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then \
	    failed=$$((failed + 1)); echo "$$name: missed, the plant changed $$changed lines, not one"; continue; \
	  fi; \
	  $(call wrapper_run,$$dir,$$dir/sram_1024x64.sv); \
	  if [ ! -f $$dir/run.log ]; then failed=$$((failed + 1)); echo "$$name: missed, not run"; continue; fi; \
	  if echo "$$last" | grep -q -E '^WRAPPER FAIL: [1-9][0-9]* mismatches, ' \
	    && grep -q '^WRAPPER MISMATCH' $$dir/run.log; then \
	    passed=$$((passed + 1)); echo "$$name: caught, exit status $$status, $$milliseconds ms"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: missed, exit status $$status, $$milliseconds ms"; \
	  fi; \
	  grep -E '^(wrapper counts|macro changes|WRAPPER (PASS|FAIL))' $$dir/run.log | sed 's/^/  /'; \
	  grep -m 3 '^WRAPPER MISMATCH' $$dir/run.log | sed 's/^/  /'; \
	  [ -n "$$last" ] || echo "  no closing line"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
