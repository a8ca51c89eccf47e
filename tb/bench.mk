# ----------------------------------------------------------------
# bench.mk
# Testbench vectors, builds and runs
# ----------------------------------------------------------------

include tools/simulation.mk

PYTHON         ?= python3
VERILATOR      ?= verilator
BENCH_DIR      ?= build/bench
BENCH_JOBS     ?= 4
BENCH_PERIOD   ?= 9.708
PDK_ROOT       ?= /opt/pdk
RANDOM_SEEDS   ?= 1 2 3 4

SRAM_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RUNS     := workload patterns_low patterns_high l1ace registers reset_core reset_transfer windows \
                  restarts clipper xcheck counters longest_frame drop_backlog clipped_levels \
                  clipped_iterations clipped_single clipped_load_read clipped_reset clipped_restart clipped_full
BENCH_RTL      := rtl/fb_tables_pkg.sv $(filter-out rtl/fb_tables_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS   := $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_SOURCES  := $(BENCH_RTL) $(BENCH_MACROS) tb/models/sg13g2_slgcp_1.sv \
                  $(sort $(wildcard tb/tb_*.sv)) tb/tarvos_fb_tb.sv
BENCH_CASES    := $(addprefix tests/cases/,$(addsuffix .txt,$(BENCH_RUNS)))
VERILATOR_ARGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                  -DFUNCTIONAL --top-module tarvos_fb_tb

.PHONY: cases bench bench-lanes1 bench-4state xcheck xcheck-120 reset-random scan-shift

# ----------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/make_clipped_cases.py

# ----------------------------------------------------------------
# Verilator builds
# ----------------------------------------------------------------

$(BENCH_DIR)/lanes2/simv: $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_ARGS) -Mdir $(@D)/obj -o ../simv $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/lanes1/simv: $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_ARGS) +define+TB_LANES_ONE -Mdir $(@D)/obj -o ../simv $(BENCH_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/files.f: $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_SOURCES) > $@

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# Each run passes when its last line is BENCH PASS, not counting the simulator's own closing
# report (lines that start with "- "). $(1) runs one test named by $$run.
define bench_runs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(2)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(1) > $$log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; grep -m 5 "BENCH" $$log; \
	  fi; \
	  printf '%-16s %-5s %6d ms %s\n' $$run $$result $$milliseconds "$$(grep '^run ' $$log | cut -d: -f2)"; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_DIR)/lanes2/simv $(BENCH_CASES)
	$(call bench_runs,$(BENCH_DIR)/lanes2/simv +test=$$run +period_ns=$(BENCH_PERIOD),$(BENCH_DIR)/lanes2)

bench-lanes1: $(BENCH_DIR)/lanes1/simv $(BENCH_CASES)
	$(call bench_runs,$(BENCH_DIR)/lanes1/simv +test=$$run +period_ns=$(BENCH_PERIOD),$(BENCH_DIR)/lanes1)

bench-4state: $(BENCH_DIR)/files.f $(BENCH_CASES)
	mkdir -p $(BENCH_DIR)/simulator
	$(call bench_runs,$(call sim_run,$(BENCH_DIR)/files.f,+test=$$run +period_ns=$(BENCH_PERIOD)),$(BENCH_DIR)/simulator)

# ----------------------------------------------------------------
# Four-state and random-start runs
# ----------------------------------------------------------------

# The clean run must pass, and a run with an unknown loop_time_valid inside a time pass
# must fail on the unknown-value check, so that the check is seen to act.
xcheck: $(BENCH_DIR)/files.f tests/cases/xcheck.txt
	mkdir -p $(BENCH_DIR)/xcheck
	$(call sim_run,$(BENCH_DIR)/files.f,+test=xcheck +period_ns=$(BENCH_PERIOD)) \
	  > $(BENCH_DIR)/xcheck/clean.log 2>&1 || true
	$(call sim_run,$(BENCH_DIR)/files.f,+test=xcheck +inject_x_word=100 +period_ns=$(BENCH_PERIOD)) \
	  > $(BENCH_DIR)/xcheck/injected.log 2>&1 || true
	@grep -v '^- ' $(BENCH_DIR)/xcheck/clean.log | tail -n 1
	@grep -m 1 "BENCH FAIL" $(BENCH_DIR)/xcheck/injected.log || echo "injected run did not fail"
	@[ "$$(grep -v '^- ' $(BENCH_DIR)/xcheck/clean.log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q "BENCH FAIL" $(BENCH_DIR)/xcheck/clean.log \
	  && grep -q "BENCH FAIL: protocol: unknown control output" $(BENCH_DIR)/xcheck/injected.log \
	  && echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }

# The same check with clk at the period of the 120 MHz grade, which
# changes how the register port's transfers fall against clk
xcheck-120:
	@$(MAKE) --no-print-directory xcheck BENCH_PERIOD=8.333 BENCH_DIR=build/bench_120

reset-random: $(BENCH_DIR)/files.f tests/cases/reset_transfer.txt
	mkdir -p $(BENCH_DIR)/random
	@passed=0; failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	  log=$(BENCH_DIR)/random/seed$$seed.log; \
	  $(call sim_run,$(BENCH_DIR)/files.f,$(call sim_random_start,$$seed) +test=reset_transfer +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "seed $$seed pass"; \
	  else \
	    failed=$$((failed + 1)); echo "seed $$seed FAIL"; grep -m 5 "BENCH" $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------
# Scan test of the final netlist
# ----------------------------------------------------------------

# The vectors are computed from SCAN_PATTERN_NETLIST and the Liberty functions, and played
# on SCAN_NETLIST. They are made again on every run, because a change of either variable
# does not show in file dates.
SCAN_NETLIST         ?= build/tarvos_fb/final.v
SCAN_PATTERN_NETLIST ?= $(SCAN_NETLIST)
SCAN_DIR             ?= build/scan
SCAN_PATTERNS        ?= 4
SCAN_SEED            ?= 1
SCAN_LIBERTY         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_CELL_MODELS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_SOURCES         := $(SCAN_CELL_MODELS) $(BENCH_MACROS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv
SCAN_INPUTS          := $(SCAN_SOURCES) $(SCAN_PATTERN_NETLIST) $(SCAN_LIBERTY) tests/scan/scan_capture.py \
                        tests/scan/scan_chains.py

# A missing input, a failed vector run or a log without its summary fails every chain.
scan-shift:
	@mkdir -p $(SCAN_DIR); rm -f $(SCAN_DIR)/capture.txt $(SCAN_DIR)/capture.args $(SCAN_DIR)/vectors.hex \
	  $(SCAN_DIR)/bits.txt $(SCAN_DIR)/files.f $(SCAN_DIR)/shift.log; \
	missing=0; for file in $(SCAN_INPUTS); do \
	  [ -f $$file ] || { echo "scan-shift: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "0 passed, 8 failed"; exit 1; }; \
	$(PYTHON) tests/scan/scan_capture.py --netlist $(SCAN_PATTERN_NETLIST) --liberty $(SCAN_LIBERTY) \
	  --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --vectors $(SCAN_DIR)/vectors.hex \
	  --args $(SCAN_DIR)/capture.args --bits $(SCAN_DIR)/bits.txt > $(SCAN_DIR)/capture.txt 2>&1; \
	status=$$?; cat $(SCAN_DIR)/capture.txt; \
	if [ $$status -ne 0 ] || ! grep -q "captured bits unknown and masked" $(SCAN_DIR)/capture.txt; then \
	  echo "scan-shift: no vectors from $(SCAN_PATTERN_NETLIST)"; echo "0 passed, 8 failed"; exit 1; \
	fi; \
	printf '%s\n' $(SCAN_SOURCES) > $(SCAN_DIR)/files.f; \
	$(call sim_netlist_run,$(SCAN_DIR)/files.f,scan_shift_tb,$$(cat $(SCAN_DIR)/capture.args)) \
	  > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -v '^- ' $(SCAN_DIR)/shift.log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SCAN_DIR)/shift.log | tail -n 1); \
	if [ -z "$$summary" ]; then \
	  echo "scan-shift: no summary in $(SCAN_DIR)/shift.log"; echo "0 passed, 8 failed"; exit 1; \
	fi; \
	[ $$status -eq 0 ] && grep -qx "SCAN PASS" $(SCAN_DIR)/shift.log && ! grep -q "SCAN FAIL" $(SCAN_DIR)/shift.log \
	  && [ "$${summary#* passed, }" = "0 failed" ]
