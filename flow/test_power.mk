# ----------------------------------------------------------------
# test_power.mk
# Power of a final layout during the memory test
# ----------------------------------------------------------------

# Sign-off's power check measures each period on the layout's final
# DEF, with its own netlist, parasitics and gate-level activity, over the
# window that the testbench run gives. Needs tb/bench.mk and
# flow/flow.mk (VARIANT, BUILD_DIR) included first.
TEST_POWER_LAYOUT  ?= $(BUILD_DIR)
TEST_POWER_DIR     ?= build/test_power/$(VARIANT)
TEST_POWER_PERIODS ?= 9.708 8.333
TEST_POWER_RUN     ?= bist_clean
TEST_POWER_SPAN    ?= test
TEST_POWER_THREADS ?= 4
TEST_POWER_CONFIG  := signoff/tarvos_fb_test_power.toml
TEST_POWER_BENCH    = $(TEST_POWER_DIR)/bench/simv
TEST_POWER_INPUTS   = $(TEST_POWER_LAYOUT)/final.def $(TEST_POWER_LAYOUT)/synth.v $(TEST_POWER_LAYOUT)/power.toml \
                      $(foreach period,$(TEST_POWER_PERIODS),$(TEST_POWER_REFERENCE_$(period)))

# bist_clean cannot place the planned status read of its second test at
# 8.333 ns and fails there, and sign-off takes no activity from a run
# that fails. The first test of bist_netlist is clean, and the run
# passes at both periods.
TEST_POWER_RUN_8.333 ?= bist_netlist

# Limits of each period, and sign-off's report of the workload at it
ifeq ($(VARIANT),compact)
TEST_POWER_LIMITS_9.708    ?= tarvos_fb_compact.limits.toml
TEST_POWER_REFERENCE_9.708 ?= build/signoff/tarvos_fb_compact/report.json
else
TEST_POWER_LIMITS_9.708    ?= tarvos_fb.limits.toml
TEST_POWER_REFERENCE_9.708 ?= build/signoff/tarvos_fb/report.json
TEST_POWER_REFERENCE_8.333 ?= build/signoff/tarvos_fb_120/report.json
endif
TEST_POWER_LIMITS_8.333 ?= tarvos_fb_120.limits.toml

test_power_run = $(or $(TEST_POWER_RUN_$(1)),$(TEST_POWER_RUN))
TEST_POWER_PLAN = $(foreach period,$(TEST_POWER_PERIODS),$(period):$(call test_power_run,$(period)):$(TEST_POWER_LIMITS_$(period)))

.PHONY: test-power test-power-workload

# ----------------------------------------------------------------
# Testbench with the window monitor
# ----------------------------------------------------------------

$(TEST_POWER_BENCH): $(BENCH_SOURCES) scripts/test_power_window.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_ARGS) -Mdir $(@D)/obj -o ../simv $(BENCH_SOURCES) scripts/test_power_window.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ----------------------------------------------------------------
# Power by period
# ----------------------------------------------------------------

# For each period: the run in the testbench gives the window, sign-off
# measures the layout on the same run over it, and the table sets each
# period beside sign-off's workload figure where its report is named.
test-power: $(TEST_POWER_BENCH)
	@missing=0; for file in $(TEST_POWER_INPUTS); do \
	  [ -f $$file ] || { echo "test-power: missing $$file"; missing=1; }; \
	done; \
	for entry in $(TEST_POWER_PLAN); do \
	  case $$entry in *:*:*.toml) ;; *) echo "test-power: no run or limits for $$entry"; missing=1;; esac; \
	done; \
	[ $$missing -eq 0 ]
	@for entry in $(TEST_POWER_PLAN); do \
	  period=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; limits=$${rest#*:}; \
	  folder=$(TEST_POWER_DIR)/$$period; mkdir -p $$folder; \
	  rm -f $$folder/window.log $$folder/window.toml $$folder/signoff.log; \
	  faults=$(BENCH_FAULTS); \
	  $(TEST_POWER_BENCH) +test=$$run $$faults +period_ns=$$period > $$folder/window.log 2>&1; \
	  $(PYTHON) scripts/test_power.py window --log $$folder/window.log --span $(TEST_POWER_SPAN) --run $$run \
	    --config $(TEST_POWER_CONFIG) --name tarvos_fb_test_power --out $$folder/window.toml || exit 1; \
	  signoff run $$folder/window.toml --only power -j $(TEST_POWER_THREADS) --out $$folder/signoff \
	    -D layout=$(TEST_POWER_LAYOUT) -D limits=$$limits -D period=$$period \
	    -D "workload=+test=$$run$${faults:+ $$faults} +period_ns=$$period" > $$folder/signoff.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR) +power|^SIGNOFF' $$folder/signoff.log; \
	  [ $$status -eq 0 ] || { cat $$folder/signoff.log; exit 1; }; \
	done
	$(PYTHON) scripts/test_power.py table --layout $(TEST_POWER_LAYOUT) --out $(TEST_POWER_DIR)/test_power.txt \
	  $(foreach period,$(TEST_POWER_PERIODS),--measurement $(period) $(call test_power_run,$(period)) \
	    $(TEST_POWER_DIR)/$(period)) \
	  $(foreach period,$(TEST_POWER_PERIODS),$(if $(TEST_POWER_REFERENCE_$(period)),\
	    --reference $(period) $(TEST_POWER_REFERENCE_$(period))))

# The same measurement on the whole workload run, whose difference from
# sign-off's own figure calibrates the method
test-power-workload:
	@$(MAKE) --no-print-directory test-power TEST_POWER_RUN=workload TEST_POWER_RUN_8.333=workload \
	  TEST_POWER_SPAN=run TEST_POWER_DIR=$(TEST_POWER_DIR)/workload
