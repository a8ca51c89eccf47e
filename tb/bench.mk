# ----------------------------------------------------------------
# bench.mk
# Testbench vectors, builds and runs
# ----------------------------------------------------------------

include tools/simulation.mk

PYTHON         ?= python3
VERILATOR      ?= verilator
BENCH_JOBS     ?= 4
BENCH_PERIOD   ?= 9.708
PDK_ROOT       ?= /opt/pdk
RANDOM_SEEDS   ?= 1 2 3 4

BIST_RUNS      := bist_clean bist_stuck bist_transition bist_alias bist_coupling bist_each_sram bist_refused \
                  bist_during bist_resets bist_scan bist_undetected bist_netlist
MAP_RUNS       := map_tr_extended map_reference map_group2 map_p2 map_sequence map_pp6 map_pn_last
CLOSING_RUNS   := map_closing map_closing_group2 map_closing_sequence map_closing_cut closing_ace closing_register
BENCH_RUNS     := workload patterns_low patterns_high l1ace registers reset_core reset_transfer windows \
                  restarts clipper xcheck counters longest_frame drop_backlog clipped_levels \
                  clipped_iterations clipped_single clipped_load_read clipped_reset clipped_restart clipped_full \
                  $(BIST_RUNS) $(MAP_RUNS) $(CLOSING_RUNS) drop_clear reset_tones
BENCH_RTL      := rtl/fb_tables_pkg.sv $(filter-out rtl/fb_tables_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The bench's own model of the SRAM replaces the kit's in every simulation, so that faults
# can be injected.
BENCH_MACROS   := tb/models/sram_1024x64.sv
SRAM_MACROS    := 8

# The low-power derivative builds each SRAM from two 512x64 macros. Its bench has its own
# folder and two more memory test runs, on faults either side of the macro select.
ifeq ($(VARIANT),lp)
BENCH_DIR      ?= build/bench_lp
BENCH_RTL      := $(filter-out rtl/sram_1024x64.sv,$(BENCH_RTL)) rtl/lp/sram_1024x64.sv
BENCH_MACROS   := tb/models/sram_512x64.sv
SRAM_MACROS    := 16
BIST_RUNS      += bist_halves bist_each_half
BENCH_RUNS     += bist_halves bist_each_half
endif
BENCH_DIR      ?= build/bench

BENCH_SOURCES  := $(BENCH_RTL) $(BENCH_MACROS) tb/models/sg13g2_slgcp_1.sv \
                  $(sort $(wildcard tb/tb_*.sv)) tb/tarvos_fb_tb.sv
BENCH_CASES    := $(addprefix tests/cases/,$(addsuffix .txt,$(BENCH_RUNS)))
VERILATOR_ARGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                  -DFUNCTIONAL --top-module tarvos_fb_tb

# a run's fault plusarg, from the faults line of its case file
BENCH_FAULTS    = $$(sed -n -e '/^faults none/d' -e 's/^faults /+sram_fault=/p' tests/cases/$$run.txt)

.PHONY: cases bench bench-lanes1 bench-4state xcheck xcheck-120 reset-random scan-shift bist-netlist map-netlist

# ----------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/make_clipped_cases.py
	$(PYTHON) model/make_bist_cases.py
	$(PYTHON) model/make_map_cases.py
	$(PYTHON) model/make_closing_cases.py
	$(PYTHON) model/make_reset_cases.py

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

# Each run passes when it exits with status 0, which a failed assertion in the simulator
# prevents, and its last line is BENCH PASS, not counting the simulator's own closing
# report (lines that start with "- "). $(1) runs one test named by $$run.
define bench_runs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(2)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(1) > $$log 2>&1; status=$$?; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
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
	$(call bench_runs,$(BENCH_DIR)/lanes2/simv +test=$$run $(BENCH_FAULTS) +period_ns=$(BENCH_PERIOD),$(BENCH_DIR)/lanes2)

bench-lanes1: $(BENCH_DIR)/lanes1/simv $(BENCH_CASES)
	$(call bench_runs,$(BENCH_DIR)/lanes1/simv +test=$$run $(BENCH_FAULTS) +period_ns=$(BENCH_PERIOD),$(BENCH_DIR)/lanes1)

bench-4state: $(BENCH_DIR)/files.f $(BENCH_CASES)
	mkdir -p $(BENCH_DIR)/simulator
	$(call bench_runs,$(call sim_run,$(BENCH_DIR)/files.f,+test=$$run $(BENCH_FAULTS) +period_ns=$(BENCH_PERIOD)),$(BENCH_DIR)/simulator)

# ----------------------------------------------------------------
# Four-state and random-start runs
# ----------------------------------------------------------------

# The clean run and a memory test must pass, and a run with an unknown loop_time_valid inside
# a time pass must fail on the unknown-value check, so that the check is seen to act. In the
# first two the SRAM model requires its control and tied pins known from the core reset on,
# and each SRAM macro (eight, or sixteen in the low-power derivative) must report that it
# checked them. The memory test reads the BIST registers under a full mask.
xcheck: $(BENCH_DIR)/files.f tests/cases/xcheck.txt tests/cases/bist_netlist.txt
	mkdir -p $(BENCH_DIR)/xcheck
	$(call sim_run,$(BENCH_DIR)/files.f,+test=xcheck +sram_check_known +period_ns=$(BENCH_PERIOD)) \
	  > $(BENCH_DIR)/xcheck/clean.log 2>&1 || true
	run=bist_netlist; $(call sim_run,$(BENCH_DIR)/files.f,+test=$$run $(BENCH_FAULTS) +sram_check_known \
	  +period_ns=$(BENCH_PERIOD)) > $(BENCH_DIR)/xcheck/bist.log 2>&1 || true
	$(call sim_run,$(BENCH_DIR)/files.f,+test=xcheck +inject_x_word=100 +period_ns=$(BENCH_PERIOD)) \
	  > $(BENCH_DIR)/xcheck/injected.log 2>&1 || true
	@grep -v '^- ' $(BENCH_DIR)/xcheck/clean.log | tail -n 1
	@grep -v '^- ' $(BENCH_DIR)/xcheck/bist.log | tail -n 1
	@grep -m 1 "BENCH FAIL" $(BENCH_DIR)/xcheck/injected.log || echo "injected run did not fail"
	@[ "$$(grep -v '^- ' $(BENCH_DIR)/xcheck/clean.log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q "BENCH FAIL" $(BENCH_DIR)/xcheck/clean.log \
	  && [ "$$(grep -c '^sram pins of SRAM [0-7] ' $(BENCH_DIR)/xcheck/clean.log)" = $(SRAM_MACROS) ] \
	  && [ "$$(grep -v '^- ' $(BENCH_DIR)/xcheck/bist.log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q "BENCH FAIL" $(BENCH_DIR)/xcheck/bist.log \
	  && [ "$$(grep -c '^sram pins of SRAM [0-7] ' $(BENCH_DIR)/xcheck/bist.log)" = $(SRAM_MACROS) ] \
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

# ----------------------------------------------------------------
# Memory test of the final netlist
# ----------------------------------------------------------------

# The bench plays bist_netlist, a clean test and a test with one stuck-at fault, on a netlist
# with the kit's cell models and the bench's SRAM model, the scan ports held at 0. It passes
# only on BENCH PASS. A missing input fails it.
BIST_NETLIST     ?= build/tarvos_fb/final.v
BIST_DIR         ?= build/bist_netlist
BIST_NETLIST_RUN ?= bist_netlist
BIST_CASES       ?= tests/cases
BIST_TB          := $(filter-out tb/tb_counter_preload.sv,$(sort $(wildcard tb/tb_*.sv))) tb/tarvos_fb_tb.sv
BIST_SOURCES     := $(SCAN_CELL_MODELS) $(BENCH_MACROS) $(BIST_NETLIST) $(BIST_TB)

bist-netlist:
	@mkdir -p $(BIST_DIR); rm -f $(BIST_DIR)/files.f $(BIST_DIR)/run.log; \
	missing=0; for file in $(BIST_SOURCES) $(BIST_CASES)/$(BIST_NETLIST_RUN).txt; do \
	  [ -f $$file ] || { echo "bist-netlist: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }; \
	printf '%s\n' +define+FUNCTIONAL $(BIST_SOURCES) > $(BIST_DIR)/files.f; \
	run=$(BIST_NETLIST_RUN); faults=$$(sed -n -e '/^faults none/d' -e 's/^faults /+sram_fault=/p' \
	  $(BIST_CASES)/$$run.txt); \
	$(call sim_netlist_run,$(BIST_DIR)/files.f,tarvos_fb_tb,+test=$$run +cases=$(BIST_CASES) $$faults \
	  +period_ns=$(BENCH_PERIOD)) > $(BIST_DIR)/run.log 2>&1; \
	grep -E '^(sram fault|memory test|run |BENCH)' $(BIST_DIR)/run.log; \
	if [ "$$(grep -v '^- ' $(BIST_DIR)/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BIST_DIR)/run.log; \
	then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

# ----------------------------------------------------------------
# Carrier map runs on the final netlist
# ----------------------------------------------------------------

# Each carrier map run and each frame closing run plays on the same netlist and cell models
# as the memory test run.
MAP_NETLIST_DIR ?= build/map_netlist

map-netlist:
	@mkdir -p $(MAP_NETLIST_DIR); passed=0; failed=0; \
	for run in $(MAP_RUNS) $(CLOSING_RUNS); do \
	  if $(MAKE) --no-print-directory bist-netlist BIST_NETLIST=$(BIST_NETLIST) BIST_NETLIST_RUN=$$run \
	       BIST_DIR=$(MAP_NETLIST_DIR)/$$run > $(MAP_NETLIST_DIR)/$$run.log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-16s %-5s %s\n' $$run $$result "$$(grep '^run ' $(MAP_NETLIST_DIR)/$$run.log | cut -d: -f2)"; \
	done; \
	echo "$$passed passed, $$failed failed on $(BIST_NETLIST)"; \
	[ $$failed -eq 0 ]
