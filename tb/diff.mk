# ----------------------------------------------------------------
# diff.mk
# Port compare of the RTL against a released design
# ----------------------------------------------------------------

ifndef BENCH_SOURCES
include tb/bench.mk
endif

DIFF_DIR       ?= build/diff
DIFF_REFERENCE ?= 97aab5a
DIFF_DRAW      ?= full
DIFF_PLANTS    := $(sort $(wildcard tb/diff/plants/*.sed))
DIFF_PLANT_RUN ?= workload

# A run is a case of tests/cases by its name, or of another folder by its path
DIFF_POWER_RUNS := $(addprefix tests/cases_power/,power_up power_up_normal_first idle)

ifeq ($(DIFF_DRAW),full)
DIFF_RUNS_LANES2 ?= $(BENCH_RUNS) $(DIFF_POWER_RUNS)
DIFF_RUNS_LANES1 ?= $(BENCH_RUNS) $(DIFF_POWER_RUNS)
else ifeq ($(DIFF_DRAW),short)
DIFF_RUNS_LANES2 ?= workload windows bist_during clipped_restart tests/cases_power/power_up_normal_first
DIFF_RUNS_LANES1 ?= l1ace restarts
else
$(error DIFF_DRAW is short or full, not $(DIFF_DRAW))
endif

DIFF_BENCH := $(filter-out $(BENCH_RTL),$(BENCH_SOURCES)) tb/diff/diff_preload.sv

.PHONY: diff-check diff-planted

# ----------------------------------------------------------------
# Steps
# ----------------------------------------------------------------

# Sources in $(1) from the working tree, with the sed script $(2) applied if given
diff_sources = $(PYTHON) tb/diff/make_diff.py --reference $(DIFF_REFERENCE) --out $(1) $(if $(2),--plant $(2))

# Verilator build of the sources in $(1) into the folder $(2), with the extra arguments $(3).
# Verilator skips a build whose inputs are unchanged.
diff_build = { mkdir -p $(2) && $(VERILATOR) $(VERILATOR_ARGS) $(3) -Mdir $(2)/obj -o ../simv -f $(1)/design.f \
  $(DIFF_BENCH) > $(2)/build.log 2>&1; }

# ----------------------------------------------------------------
# Compare
# ----------------------------------------------------------------

# Every run of the draw plays a case on the working-tree design with the reference beside it.
# A run passes on its bench's own criterion (BENCH PASS as the last line, not counting the
# simulators' and the compare's closing lines), a closing DIFF PASS line, a zero exit status,
# and, when the case gives faults, the same faults armed in both designs. The planted
# difference then counts as one more test.
#
# The check held release 1.7 to release 1.6 cycle for cycle. From release 1.8 on every pilot
# differs from the reference, so it is in neither make checks nor the CI; the mapper's one
# cycle per null word is held by null-timing-check instead.
diff-check:
	@mkdir -p $(DIFF_DIR); start=$$(date +%s); passed=0; failed=0; \
	echo "working-tree RTL against commit $(DIFF_REFERENCE), draw $(DIFF_DRAW)"; \
	if ! $(call diff_sources,$(DIFF_DIR)/sources); then \
	  echo "diff-check: no design sources"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	for lanes in 2 1; do \
	  if [ $$lanes = 2 ]; then runs="$(DIFF_RUNS_LANES2)"; define=""; \
	  else runs="$(DIFF_RUNS_LANES1)"; define="+define+TB_LANES_ONE"; fi; \
	  [ -n "$$runs" ] || continue; \
	  build=$(DIFF_DIR)/lanes$$lanes; build_start=$$(date +%s); \
	  if ! $(call diff_build,$(DIFF_DIR)/sources,$$build,$$define); then \
	    tail -n 20 $$build/build.log; echo "lanes $$lanes: build failed"; \
	    failed=$$((failed + $$(echo $$runs | wc -w))); continue; \
	  fi; \
	  echo "lanes $$lanes: built in $$(($$(date +%s) - build_start)) s"; \
	  for run in $$runs; do \
	    case $$run in */*) cases=$$(dirname $$run); run=$$(basename $$run) ;; *) cases=tests/cases ;; esac; \
	    log=$$build/$$run.log; \
	    faults=$$(sed -n -e '/^faults none/d' -e 's/^faults /+sram_fault=/p' $$cases/$$run.txt); \
	    run_start=$$(date +%s%N); \
	    $$build/simv +test=$$run +cases=$$cases $$faults +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    milliseconds=$$((($$(date +%s%N) - run_start) / 1000000)); \
	    given=$$(echo "$${faults#+sram_fault=}" | tr '/' '\n' | grep -c .); \
	    design=$$(grep '^sram fault armed: ' $$log | grep -v '\.u_reference\.' | sed 's/ ([^)]*)//' | sort); \
	    reference=$$(grep '^sram fault armed: ' $$log | grep '\.u_reference\.' | sed 's/ ([^)]*)//' | sort); \
	    armed=$$(echo "$$design" | grep -c .); \
	    compared=$$(grep '^DIFF PASS: ' $$log | sed 's/^DIFF PASS: [0-9]* ports equal in //'); \
	    if [ $$status -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^DIFF ' $$log | tail -n 1)" = "BENCH PASS" ] \
	      && ! grep -q -e 'BENCH FAIL' -e '^DIFF FAIL' $$log && [ "$$(grep -c '^DIFF PASS: ' $$log)" = 1 ] \
	      && [ $$armed -eq $$given ] && [ "$$design" = "$$reference" ]; then \
	      passed=$$((passed + 1)); result=pass; \
	    else \
	      failed=$$((failed + 1)); result=FAIL; \
	    fi; \
	    printf '%-21s lanes %s %-5s %7d ms  %s\n' $$run $$lanes $$result $$milliseconds \
	      "$${compared:-no compare}$$([ $$given -gt 0 ] && echo ", $$armed of $$given faults armed in each design")"; \
	    if [ $$result = FAIL ]; then \
	      grep -m 12 '^DIFF FAIL' $$log | sed 's/^/  /'; grep -m 3 'BENCH FAIL' $$log | sed 's/^/  /'; \
	      [ "$$design" = "$$reference" ] || echo "  faults armed differ between the designs"; \
	      [ $$status -eq 0 ] || echo "  exit status $$status"; \
	      grep -q -e '^DIFF FAIL' -e 'BENCH FAIL' $$log || echo "  last line: $$(tail -n 1 $$log)"; \
	    fi; \
	  done; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) diff-planted DIFF_DIR=$(DIFF_DIR) \
	  DIFF_REFERENCE=$(DIFF_REFERENCE) > $(DIFF_DIR)/planted.log 2>&1; status=$$?; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(DIFF_DIR)/planted.log | tail -n 1); \
	grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $(DIFF_DIR)/planted.log; \
	caught=0; missed=1; \
	if [ -n "$$summary" ]; then caught=$${summary%% passed*}; missed=$$(echo $$summary | cut -d' ' -f3); \
	else echo "diff-planted: no summary in $(DIFF_DIR)/planted.log"; fi; \
	if [ $$status -ne 0 ] && [ $$missed -eq 0 ]; then missed=1; echo "diff-planted: no plant caught"; fi; \
	passed=$$((passed + caught)); failed=$$((failed + missed)); \
	echo "diff-check: draw $(DIFF_DRAW) in $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------
# Planted differences
# ----------------------------------------------------------------

# Each plant is a copy of the working-tree RTL changed by one sed script, which must change
# exactly one file. It is caught when its run of $(DIFF_PLANT_RUN) at two lanes stops on a
# DIFF FAIL line. A plant that builds with errors or ends without one is missed.
diff-planted:
	@passed=0; failed=0; \
	for plant in $(DIFF_PLANTS); do \
	  name=$$(basename $$plant .sed); dir=$(DIFF_DIR)/plants/$$name; run=$(DIFF_PLANT_RUN); \
	  log=$$dir/$$run.log; faults="$(BENCH_FAULTS)"; mkdir -p $$dir; rm -f $$log; \
	  if ! $(call diff_sources,$$dir/sources,$$plant) > $$dir/sources.log 2>&1; then \
	    failed=$$((failed + 1)); echo "$$name: missed, $$(tail -n 1 $$dir/sources.log)"; continue; \
	  fi; \
	  if ! $(call diff_build,$$dir/sources,$$dir/lanes2,); then \
	    failed=$$((failed + 1)); echo "$$name: missed, build failed"; tail -n 5 $$dir/lanes2/build.log; continue; \
	  fi; \
	  $$dir/lanes2/simv +test=$$run $$faults +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q '^DIFF FAIL' $$log && ! grep -q '^DIFF PASS' $$log; then \
	    passed=$$((passed + 1)); echo "$$name: caught in $$run at two lanes"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: missed in $$run at two lanes"; \
	  fi; \
	  grep -m 12 '^DIFF FAIL' $$log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
