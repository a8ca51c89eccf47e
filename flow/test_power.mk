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
TEST_POWER_RUN     ?= bist_clean
TEST_POWER_SPAN    ?= test
TEST_POWER_THREADS ?= 4
TEST_POWER_CASES   ?= tests/cases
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
else ifeq ($(VARIANT),lp)
TEST_POWER_PERIODS         ?= 9.708
TEST_POWER_LIMITS_9.708    ?= tarvos_fb_lp.limits.toml
TEST_POWER_REFERENCE_9.708 ?= build/signoff/tarvos_fb_lp/report.json
TEST_POWER_DESIGN          ?= design_lp.json
else
TEST_POWER_LIMITS_9.708    ?= tarvos_fb.limits.toml
TEST_POWER_REFERENCE_9.708 ?= build/signoff/tarvos_fb/report.json
TEST_POWER_REFERENCE_8.333 ?= build/signoff/tarvos_fb_120/report.json
endif
TEST_POWER_LIMITS_8.333 ?= tarvos_fb_120.limits.toml
TEST_POWER_PERIODS      ?= 9.708 8.333
TEST_POWER_DESIGN       ?= design.json

test_power_run = $(or $(TEST_POWER_RUN_$(1)),$(TEST_POWER_RUN))
TEST_POWER_PLAN = $(foreach period,$(TEST_POWER_PERIODS),$(period):$(call test_power_run,$(period)):$(TEST_POWER_LIMITS_$(period)))

.PHONY: test-power test-power-idle test-power-workload ir-budget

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
	  case_file=$(TEST_POWER_CASES)/$$run.txt; \
	  [ -f $$case_file ] || { echo "test-power: missing $$case_file"; exit 1; }; \
	  faults=$$(sed -n -e '/^faults none/d' -e 's/^faults /+sram_fault=/p' $$case_file); \
	  cases=; [ $(TEST_POWER_CASES) = tests/cases ] || cases="+cases=$(TEST_POWER_CASES)"; \
	  $(TEST_POWER_BENCH) +test=$$run $$cases $$faults +period_ns=$$period > $$folder/window.log 2>&1; \
	  $(PYTHON) scripts/test_power.py window --log $$folder/window.log --span $(TEST_POWER_SPAN) --run $$run \
	    --config $(TEST_POWER_CONFIG) --name tarvos_fb_test_power --out $$folder/window.toml || exit 1; \
	  signoff run $$folder/window.toml --only power -j $(TEST_POWER_THREADS) --out $$folder/signoff \
	    -D layout=$(TEST_POWER_LAYOUT) -D limits=$$limits -D period=$$period -D design=$(TEST_POWER_DESIGN) \
	    -D "workload=+test=$$run$${cases:+ $$cases}$${faults:+ $$faults} +period_ns=$$period" > $$folder/signoff.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR) +power|^SIGNOFF' $$folder/signoff.log; \
	  [ $$status -eq 0 ] || { cat $$folder/signoff.log; exit 1; }; \
	done
	$(PYTHON) scripts/test_power.py table --layout $(TEST_POWER_LAYOUT) --out $(TEST_POWER_DIR)/test_power.txt \
	  $(foreach period,$(TEST_POWER_PERIODS),--measurement $(period) $(call test_power_run,$(period)) \
	    $(TEST_POWER_DIR)/$(period)) \
	  $(foreach period,$(TEST_POWER_PERIODS),$(if $(TEST_POWER_REFERENCE_$(period)),\
	    --reference $(period) $(TEST_POWER_REFERENCE_$(period))))

# The floor: the same measurement on a run with the registers set as for
# the workload and no cell, request or memory test, so that no symbol is
# in flight; the clocks run and the gates close
test-power-idle:
	@$(MAKE) --no-print-directory test-power TEST_POWER_RUN=idle TEST_POWER_RUN_8.333=idle TEST_POWER_SPAN=run \
	  TEST_POWER_CASES=tests/cases_power TEST_POWER_DIR=$(TEST_POWER_DIR)/idle

# The same measurement on the whole workload run, whose difference from
# sign-off's own figure calibrates the method
test-power-workload:
	@$(MAKE) --no-print-directory test-power TEST_POWER_RUN=workload TEST_POWER_RUN_8.333=workload \
	  TEST_POWER_SPAN=run TEST_POWER_DIR=$(TEST_POWER_DIR)/workload

# ----------------------------------------------------------------
# Static drop at the macros' budget
# ----------------------------------------------------------------

# Sign-off's power and drop checks on the workload at 103 MHz, with the
# SRAM macros set to draw IR_MACRO_MW in all: the data-independent figure
# of plan section 14.1 (extended mode, every access made but the null
# words), which the chip's supply budget takes. The low-power
# derivative's 512x64 macros draw 6.49 of the 1024x64 macros' 8.78 mW in
# normal mode (plan section 16.5), which scales 8.90 mW to 6.58 mW.
ifeq ($(VARIANT),lp)
IR_MACRO_MW ?= 6.58
IR_MACROS   ?= 16
endif
IR_MACRO_MW ?= 8.90
IR_MACROS   ?= 8
IR_DIR      ?= build/ir_budget/$(VARIANT)
IR_LIMITS    = $(TEST_POWER_LIMITS_9.708)
IR_REPORT    = $(TEST_POWER_REFERENCE_9.708)

ir-budget:
	@[ -f $(IR_REPORT) ] || { echo "ir-budget: missing $(IR_REPORT)"; exit 1; }
	mkdir -p $(IR_DIR)
	$(PYTHON) scripts/ir_budget.py --report $(IR_REPORT) --macro $(SRAM) --instances $(IR_MACROS) --macro-mw $(IR_MACRO_MW) \
	  --include $(TEST_POWER_CONFIG) --out $(IR_DIR)/ir_budget.toml
	signoff run $(IR_DIR)/ir_budget.toml --only power,ir -j $(TEST_POWER_THREADS) --out $(IR_DIR)/signoff \
	  -D layout=$(TEST_POWER_LAYOUT) -D limits=$(IR_LIMITS) -D period=9.708 -D design=$(TEST_POWER_DESIGN) \
	  -D "workload=+test=workload +period_ns=9.708" > $(IR_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR) +(power|ir)|^figures|^SIGNOFF' $(IR_DIR)/signoff.log; \
	  [ $$status -eq 0 ] || exit $$status
	$(PYTHON) scripts/current_density.py --lef $(TECH_LEF) $(IR_DIR)/signoff/ir/VDD.current.csv \
	  $(IR_DIR)/signoff/ir/VSS.current.csv

