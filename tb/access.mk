# ----------------------------------------------------------------
# access.mk
# SRAM access counts against the census, written-word scoreboard
# ----------------------------------------------------------------

# Included after tb/bench.mk, whose sources and Verilator arguments the builds take.

ACCESS_CASE    ?= workload
ACCESS_CYCLES  ?= 43444
ACCESS_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
ACCESS_PLANTS  := $(sort $(basename $(notdir $(wildcard tb/access/plants/*.sed))))

# The low-power derivative is counted per 1024x64 SRAM as the product is, so the census and
# its Liberty stay the product's. Its wrappers' macro enables are counted too, and must add
# up to each wrapper's accesses. A plant of tb/access/plants_lp edits the wrapper alone.
ifeq ($(VARIANT),lp)
ACCESS_DIR            ?= build/access_lp
ACCESS_MONITOR        := tb/access/access_monitor.sv tb/access/access_bind.sv tb/access/half_counts.sv
ACCESS_WRAPPER_PLANTS := $(sort $(basename $(notdir $(wildcard tb/access/plants_lp/*.sed))))
else
ACCESS_DIR            ?= build/access
ACCESS_MONITOR        := tb/access/access_monitor.sv tb/access/access_bind.sv
ACCESS_WRAPPER_PLANTS :=
endif

ACCESS_FAULTS   = $$(sed -n -e '/^faults none/d' -e 's/^faults /+sram_fault=/p' tests/cases/$(ACCESS_CASE).txt)

# Scoreboard runs as CASE:FOLDER, each at both lane counts, and plants as SCRIPT:FILE:FOLDER/CASE
ACCESS_BOARD_RUNS   ?= power_up:tests/cases_power power_up_normal_first:tests/cases_power \
                       patterns_low:tests/cases patterns_high:tests/cases windows:tests/cases \
                       bist_clean:tests/cases bist_during:tests/cases bist_refused:tests/cases
ACCESS_BOARD_PLANTS := tb/xmonitor/plants/null_mode.sed:rtl/loop_stream.sv:tests/cases/workload \
                       tb/access/scoreboard_plants/staged_mode.sed:rtl/carrier_mapper.sv:tests/cases_power/power_up_normal_first

.PHONY: access-check access-check-closing access-planted access-scoreboard access-scoreboard-planted

# ----------------------------------------------------------------
# Steps
# ----------------------------------------------------------------

# census counts of the case, with the three classes skipped
define access_census
	rm -f $(ACCESS_DIR)/census.txt; mkdir -p $(ACCESS_DIR); \
	if ! $(PYTHON) scripts/sram_census.py --case $(ACCESS_CASE) --liberty $(ACCESS_LIBERTY) \
	    --cycles $(ACCESS_CYCLES) --period $(BENCH_PERIOD) --counts $(ACCESS_DIR)/census.txt \
	    > $(ACCESS_DIR)/census.log 2>&1; then \
	  cat $(ACCESS_DIR)/census.log; echo "census of $(ACCESS_CASE) failed"; echo "0 passed, $(1) failed"; exit 1; \
	fi
endef

# $(call access_build,DIR,ARGUMENTS,RTL): the bench and the monitor in DIR/simv
access_build = $(VERILATOR) $(VERILATOR_ARGS) $(2) -Mdir $(1)/obj -o ../simv $(3) \
               $(filter-out $(BENCH_RTL),$(BENCH_SOURCES)) $(ACCESS_MONITOR) > $(1)/build.log 2>&1

# Macro enables of the low-power derivative. $(call halves_file,DIR) is the plusarg of the
# count file, $(call access_halves,DIR) checks the enables against the wrappers' accesses and
# leaves its status in $$halves, which the product sets to 0, and $(call halves_shown,DIR)
# prints the result.
ifeq ($(VARIANT),lp)
halves_file   = +access_halves=$(1)/halves.txt
access_halves = $(PYTHON) tb/access/half_check.py --halves $(1)/halves.txt --counts $(1)/counts.txt \
                > $(1)/halves_check.log 2>&1; halves=$$?
halves_shown  = grep -E '^(FAIL|half_check: cannot run)' $(1)/halves_check.log | head -10 | sed 's/^/  /'; \
                echo "  macro enables: $$(tail -n 2 $(1)/halves_check.log | paste -sd' ' -)"
else
halves_file   =
access_halves = halves=0
halves_shown  = true
endif

# $(call access_run,DIR,LANES): the case and the check, leaving the check's status in $$status
define access_run
	rm -f $(1)/counts.txt $(1)/halves.txt $(1)/run.log $(1)/check.log; \
	$(1)/simv +test=$(ACCESS_CASE) $(ACCESS_FAULTS) +period_ns=$(BENCH_PERIOD) +access_counts=$(1)/counts.txt \
	  $(call halves_file,$(1)) > $(1)/run.log 2>&1; \
	$(PYTHON) scripts/access_check.py --census $(ACCESS_DIR)/census.txt --counts $(1)/counts.txt \
	  --log $(1)/run.log --lanes $(2) --case $(ACCESS_CASE) > $(1)/check.log 2>&1; status=$$?
endef

# ----------------------------------------------------------------
# Check at two lanes and one lane
# ----------------------------------------------------------------

access-check:
	@$(call access_census,2); \
	passed=0; failed=0; \
	for lanes in 2 1; do \
	  dir=$(ACCESS_DIR)/lanes$$lanes; options=; label="two lanes"; \
	  [ $$lanes = 1 ] && { options=+define+TB_LANES_ONE; label="one lane"; }; \
	  start=$$(date +%s%N); mkdir -p $$dir; \
	  if ! $(call access_build,$$dir,$$options,$(BENCH_RTL)); then \
	    tail -20 $$dir/build.log; echo "$(ACCESS_CASE) at $$label: build FAILED"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  built=$$(date +%s%N); \
	  $(call access_run,$$dir,$$lanes); \
	  done_at=$$(date +%s%N); \
	  grep -E '^(FAIL|access_check: cannot run)' $$dir/check.log | head -20; \
	  grep '^scoreboard:' $$dir/check.log; \
	  sed -n '/^pins:/,/^  all accesses, census/p' $$dir/check.log; \
	  $(call access_halves,$$dir); $(call halves_shown,$$dir); \
	  if [ $$status -eq 0 ] && [ $$halves -eq 0 ]; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  printf '%s at %s: %s, build %d s, run and check %d ms, %s\n' $(ACCESS_CASE) "$$label" $$result \
	    $$(((built - start) / 1000000000)) $$(((done_at - built) / 1000000)) "$$(tail -n 1 $$dir/check.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same check on closing symbols with unmodulated cells (closing_ace),
# whose words hold more pilots and the P2 symbols' reserved set
access-check-closing:
	@$(MAKE) --no-print-directory access-check ACCESS_CASE=closing_ace ACCESS_DIR=build/access_closing

# ----------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------

# Each plant is a sed script applied to a copy of rtl/ that must change exactly one line, and
# the check must then report count differences at two lanes. The copies are built without
# assertions, because the RTL's own assertions stop a planted run before the counts are
# written. Two damaged inputs of the last plant's run, a count file cut before its end and a
# log cut before BENCH PASS, must stop the check as not run. In the low-power derivative each
# plant of its wrapper must fail the macro enable check.
access-planted:
	@$(call access_census,$(words $(ACCESS_PLANTS) $(ACCESS_WRAPPER_PLANTS) x x)); \
	passed=0; failed=0; last=; \
	for plant in $(ACCESS_PLANTS); do \
	  dir=$(ACCESS_DIR)/plants/$$plant; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  for file in $$dir/rtl/*.sv; do sed -i -f tb/access/plants/$$plant.sed $$file; done; \
	  changed=$$(diff -r rtl $$dir/rtl | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then \
	    echo "$$plant: FAIL, the plant changed $$changed lines, not one"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(call access_build,$$dir,--no-assert,$(patsubst rtl/%,$$dir/rtl/%,$(BENCH_RTL))); then \
	    tail -20 $$dir/build.log; echo "$$plant: FAIL, build failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  $(call access_run,$$dir,2); \
	  rows=$$(grep -c '^FAIL segment' $$dir/check.log); \
	  if [ $$status -eq 1 ] && [ $$rows -gt 0 ]; then \
	    passed=$$((passed + 1)); last=$$dir; \
	    echo "$$plant: seen, $$rows rows differ from the census"; grep -m 3 '^FAIL' $$dir/check.log; \
	  elif [ $$status -eq 0 ]; then \
	    failed=$$((failed + 1)); echo "$$plant: FAIL, the check passed on the planted copy"; \
	  else \
	    failed=$$((failed + 1)); echo "$$plant: FAIL, the check did not compare counts"; tail -n 2 $$dir/check.log; \
	  fi; \
	done; \
	for plant in $(ACCESS_WRAPPER_PLANTS); do \
	  dir=$(ACCESS_DIR)/plants/$$plant; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  sed -i -f tb/access/plants_lp/$$plant.sed $$dir/rtl/lp/sram_1024x64.sv; \
	  changed=$$(diff -r rtl $$dir/rtl | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then \
	    echo "$$plant: FAIL, the plant changed $$changed lines, not one"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(call access_build,$$dir,--no-assert,$(patsubst rtl/%,$$dir/rtl/%,$(BENCH_RTL))); then \
	    tail -20 $$dir/build.log; echo "$$plant: FAIL, build failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  $(call access_run,$$dir,2); \
	  $(call access_halves,$$dir); $(call halves_shown,$$dir); \
	  if [ $$halves -eq 1 ]; then \
	    passed=$$((passed + 1)); echo "$$plant: seen by the macro enable check, census check status $$status"; \
	  else \
	    failed=$$((failed + 1)); echo "$$plant: FAIL, macro enable check status $$halves"; \
	  fi; \
	done; \
	for damage in counts log; do \
	  dir=$(ACCESS_DIR)/plants/damaged_$$damage; rm -rf $$dir; mkdir -p $$dir; \
	  if [ -z "$$last" ]; then \
	    failed=$$((failed + 1)); echo "damaged $$damage: FAIL, no planted run to damage"; continue; \
	  fi; \
	  cp $$last/counts.txt $$last/run.log $$dir/; \
	  if [ $$damage = counts ]; then sed -i '$$d' $$dir/counts.txt; else sed -i '/^BENCH PASS/,$$d' $$dir/run.log; fi; \
	  $(PYTHON) scripts/access_check.py --census $(ACCESS_DIR)/census.txt --counts $$dir/counts.txt \
	    --log $$dir/run.log --lanes 2 > $$dir/check.log 2>&1; status=$$?; \
	  if [ $$status -eq 2 ]; then \
	    passed=$$((passed + 1)); echo "damaged $$damage: seen, $$(head -n 1 $$dir/check.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "damaged $$damage: FAIL, check status $$status"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------
# Written-word scoreboard over mode changes and abandoned fills
# ----------------------------------------------------------------

# $(call board_run,SIMULATOR,FOLDER,CASE,CASES,LANES,OPTIONS): one case with the monitor's
# counts, and the scoreboard's check in FOLDER/check.log, leaving its status in $$status
define board_run
	rm -f $(2)/counts.txt $(2)/halves.txt $(2)/run.log $(2)/check.log; mkdir -p $(2); \
	faults=$$(sed -n -e '/^faults none/d' -e 's/^faults /+sram_fault=/p' $(4)/$(3).txt); \
	$(1) +test=$(3) +cases=$(4) $$faults +period_ns=$(BENCH_PERIOD) +access_counts=$(2)/counts.txt \
	  $(call halves_file,$(2)) > $(2)/run.log 2>&1; \
	$(PYTHON) scripts/access_check.py --scoreboard $(6) --counts $(2)/counts.txt --log $(2)/run.log \
	  --lanes $(5) > $(2)/check.log 2>&1; status=$$?
endef

# Each run must pass the bench and meet a written word with every pass read and projector
# write. The builds are those of access-check.
access-scoreboard:
	@passed=0; failed=0; \
	for lanes in 2 1; do \
	  dir=$(ACCESS_DIR)/lanes$$lanes; options=; \
	  [ $$lanes = 1 ] && options=+define+TB_LANES_ONE; \
	  start=$$(date +%s); mkdir -p $$dir; \
	  if ! $(call access_build,$$dir,$$options,$(BENCH_RTL)); then \
	    tail -20 $$dir/build.log; echo "lanes $$lanes: build FAILED"; \
	    failed=$$((failed + $(words $(ACCESS_BOARD_RUNS)))); continue; \
	  fi; \
	  echo "lanes $$lanes: built in $$(($$(date +%s) - start)) s"; \
	  for entry in $(ACCESS_BOARD_RUNS); do \
	    test=$${entry%%:*}; cases=$${entry#*:}; run=$(ACCESS_DIR)/scoreboard/lanes$$lanes/$$test; \
	    run_start=$$(date +%s%N); \
	    $(call board_run,$$dir/simv,$$run,$$test,$$cases,$$lanes,); \
	    milliseconds=$$((($$(date +%s%N) - run_start) / 1000000)); \
	    $(call access_halves,$$run); \
	    if [ $$status -eq 0 ] && [ $$halves -eq 0 ]; then passed=$$((passed + 1)); result=pass; \
	    else failed=$$((failed + 1)); result=FAIL; fi; \
	    printf '%-22s lanes %s %-4s %7d ms\n' $$test $$lanes $$result $$milliseconds; \
	    grep '^SCOREBOARD: ' $$run/run.log | sed 's/^SCOREBOARD: /  /'; \
	    grep -E '^(FAIL|access_check: cannot run)' $$run/check.log | head -12 | sed 's/^/  /'; \
	    $(call halves_shown,$$run); \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each plant is a sed script that must change exactly one line of its file in a copy of
# rtl/. The copy is built without assertions, because the RTL's null-read assertion would
# stop the run first, and its case at two lanes must end with scoreboard misses, whatever
# the bench's verdict.
access-scoreboard-planted:
	@passed=0; failed=0; \
	for plant in $(ACCESS_BOARD_PLANTS); do \
	  set -- $$(echo $$plant | tr : ' '); script=$$1; file=$$2; test=$$(basename $$3); cases=$$(dirname $$3); \
	  name=$$(basename $$script .sed); dir=$(ACCESS_DIR)/scoreboard_plants/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  sed -f $$script $$file > $$dir/$$file; \
	  changed=$$(diff rtl $$dir/rtl | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then \
	    echo "$$name: FAIL, the plant changed $$changed lines, not one"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(call access_build,$$dir,--no-assert,$(patsubst rtl/%,$$dir/rtl/%,$(BENCH_RTL))); then \
	    tail -20 $$dir/build.log; echo "$$name: FAIL, build failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  $(call board_run,$$dir/simv,$$dir/run,$$test,$$cases,2,--planted); \
	  misses=$$(grep -c '^FAIL scoreboard: .* at cycle ' $$dir/run/check.log); \
	  if [ $$status -eq 1 ] && [ $$misses -gt 0 ]; then \
	    passed=$$((passed + 1)); echo "$$name: seen in $$test at two lanes"; \
	  elif [ $$status -eq 0 ]; then \
	    failed=$$((failed + 1)); echo "$$name: FAIL, the scoreboard passed the planted copy in $$test"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: FAIL, the scoreboard did not run"; \
	  fi; \
	  grep -E '^(FAIL|access_check: cannot run)' $$dir/run/check.log | head -6 | sed 's/^/  /'; \
	  grep -m 1 'BENCH FAIL' $$dir/run/run.log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
