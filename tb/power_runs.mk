# ----------------------------------------------------------------
# power_runs.mk
# Four-state runs from reset and from power-up
# ----------------------------------------------------------------

# Included after bench.mk, whose sources, Verilator options, period and simulator commands
# it uses
ifndef BENCH_SOURCES
$(error power_runs.mk must be included after tb/bench.mk)
endif

# The low-power derivative's sixteen macros each report their pin check and unknown words.
ifeq ($(VARIANT),lp)
XPOWER_DIR     ?= build/xpower_lp
XPOWER_WORDS   := tb/xmonitor/sram_unknown_words_512x64.sv
XPOWER_HOLDERS := the macros of SRAMs 0 to 7
else
XPOWER_DIR     ?= build/xpower
XPOWER_WORDS   := tb/xmonitor/sram_unknown_words.sv
XPOWER_HOLDERS := SRAMs 0 to 7
endif

XPOWER_CASES   := tests/cases_power
XPOWER_MONITOR := tb/xmonitor/tarvos_fb_xmonitor.sv $(XPOWER_WORDS)
XPOWER_PERIOD  ?= $(BENCH_PERIOD)

# Each plant as KIND:FILE, a sed script in tb/xmonitor/plants and the RTL file it edits
XPOWER_PLANTS  := read_mask:rtl/symbol_buffer.sv null_mode:rtl/loop_stream.sv
XPOWER_INPUTS  := $(BENCH_SOURCES) $(XPOWER_MONITOR) tests/cases/xcheck.txt tests/cases/bist_netlist.txt \
                  $(XPOWER_CASES)/power_up.txt $(XPOWER_CASES)/power_up_normal_first.txt \
                  $(foreach plant,$(XPOWER_PLANTS),tb/xmonitor/plants/$(firstword $(subst :, ,$(plant))).sed)

# Each run as TEST:SIMULATOR:LANES:KIND. A clean run must pass. A planted run must fail on
# the monitor: read_mask on a copy of the buffer without its read-data mask, null_mode on a
# copy of the loop stream that takes its null words from the extended mode in every symbol,
# time_valid with the bench's unknown loop_time_valid, which reaches the clipper's input.
XPOWER_RUNS := xcheck:four_state:2:clean xcheck:four_state:1:clean \
               bist_netlist:four_state:2:clean bist_netlist:four_state:1:clean \
               power_up:four_state:2:clean power_up:four_state:1:clean \
               power_up:verilator:2:clean power_up:verilator:1:clean \
               power_up_normal_first:four_state:2:clean power_up_normal_first:four_state:1:clean \
               power_up_normal_first:verilator:2:clean power_up_normal_first:verilator:1:clean \
               power_up:four_state:2:read_mask power_up_normal_first:four_state:2:null_mode \
               xcheck:four_state:2:time_valid

.PHONY: power-cases xcheck-power

power-cases:
	$(PYTHON) model/make_power_cases.py

# ----------------------------------------------------------------
# Verilator builds of the bench alone
# ----------------------------------------------------------------

$(XPOWER_DIR)/verilator/lanes2/simv: $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_ARGS) -Mdir $(@D)/obj -o ../simv $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(XPOWER_DIR)/verilator/lanes1/simv: $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_ARGS) +define+TB_LANES_ONE -Mdir $(@D)/obj -o ../simv $(BENCH_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# The simulator runs the bench with the monitor bound into the design and the SRAM model's
# pin check on. A clean four-state run passes on BENCH PASS and XMONITOR PASS, with no
# assertion error, an exit status of 0, the pin check reported by every SRAM macro (eight, or
# sixteen in the low-power derivative) and, but for the memory test, checked loop_sym words. A
# run from power-up must also end with unknown words in every macro, so that it is seen to
# start from unknown contents. A Verilator build that fails leaves its runs without a
# simulator, so they fail, and a plant that leaves its file unchanged fails its run.
xcheck-power:
	@mkdir -p $(XPOWER_DIR)/plant; \
	start=$$(date +%s%N); \
	missing=0; for file in $(XPOWER_INPUTS); do \
	  [ -f $$file ] || { echo "xcheck-power: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "0 passed, $(words $(XPOWER_RUNS)) failed"; exit 1; }; \
	printf '%s\n' +define+FUNCTIONAL $(BENCH_SOURCES) $(XPOWER_MONITOR) > $(XPOWER_DIR)/lanes2.f; \
	printf '%s\n' +define+FUNCTIONAL +define+TB_LANES_ONE $(BENCH_SOURCES) $(XPOWER_MONITOR) \
	  > $(XPOWER_DIR)/lanes1.f; \
	for plant in $(XPOWER_PLANTS); do \
	  kind=$${plant%%:*}; source=$${plant#*:}; planted=$(XPOWER_DIR)/plant/$$kind/$$(basename $$source); \
	  mkdir -p $$(dirname $$planted); sed -f tb/xmonitor/plants/$$kind.sed $$source > $$planted; \
	  sed "s#^$$source\$$#$$planted#" $(XPOWER_DIR)/lanes2.f > $(XPOWER_DIR)/$$kind.f; \
	  cmp -s $$planted $$source && rm -f $(XPOWER_DIR)/$$kind.f; \
	done; \
	for lanes in 2 1; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(XPOWER_DIR)/verilator/lanes$$lanes/simv \
	    || echo "xcheck-power: Verilator build at $$lanes lanes failed"; \
	done; \
	passed=0; failed=0; \
	for run in $(XPOWER_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); test=$$1; simulator=$$2; lanes=$$3; kind=$$4; \
	  log=$(XPOWER_DIR)/$${test}_$${simulator}_lanes$${lanes}_$$kind.log; \
	  case $$test in power_*) cases=$(XPOWER_CASES) ;; *) cases=tests/cases ;; esac; \
	  faults=$$(sed -n -e '/^faults none/d' -e 's/^faults /+sram_fault=/p' $$cases/$$test.txt); \
	  files=$(XPOWER_DIR)/lanes$$lanes.f; extra=+sram_check_known; \
	  case $$kind in \
	    read_mask|null_mode) files=$(XPOWER_DIR)/$$kind.f; expected=loop_sym_data ;; \
	    time_valid) extra=+inject_x_word=100; expected=u_clipper.time_valid ;; \
	  esac; \
	  arguments="+test=$$test +cases=$$cases $$faults $$extra +period_ns=$(XPOWER_PERIOD)"; \
	  run_start=$$(date +%s%N); \
	  if [ $$simulator = verilator ]; then \
	    if [ -x $(XPOWER_DIR)/verilator/lanes$$lanes/simv ]; then \
	      $(XPOWER_DIR)/verilator/lanes$$lanes/simv +test=$$test +cases=$$cases $$faults \
	        +period_ns=$(XPOWER_PERIOD) > $$log 2>&1; \
	    else echo "no Verilator build at $$lanes lanes" > $$log; false; fi; \
	  else \
	    $(call sim_run,$$files,$$arguments) > $$log 2>&1; \
	  fi; \
	  status=$$?; \
	  milliseconds=$$((($$(date +%s%N) - run_start) / 1000000)); \
	  summary=$$(grep '^XMONITOR: lanes ' $$log); \
	  words=$$(echo "$$summary" | sed -n 's/.* clk cycles, \([0-9]*\) loop_sym words.*/\1/p'); \
	  unknown_words=$$(sed -n 's/^XMONITOR SRAM .*: \([0-9]*\) unknown words.*/\1/p' $$log | paste -sd' ' -); \
	  unknown_srams=$$(grep -c '^XMONITOR SRAM .*: [1-9][0-9]* unknown words' $$log); \
	  bench=0; grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && bench=1; \
	  monitor=0; grep -qx 'XMONITOR PASS' $$log && ! grep -q -e 'XMONITOR FAIL' -e 'XMONITOR UNKNOWN' $$log \
	    && monitor=1; \
	  result=FAIL; \
	  case $$simulator:$$kind in \
	    verilator:clean) \
	      [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	        && ! grep -q 'BENCH FAIL' $$log && result=pass ;; \
	    four_state:clean) \
	      [ $$status -eq 0 ] && [ $$bench = 1 ] && [ $$monitor = 1 ] && ! grep -q '^ERROR' $$log \
	        && [ "$$(grep -c '^sram pins of SRAM [0-7] ' $$log)" = $(SRAM_MACROS) ] \
	        && { [ $$test = bist_netlist ] || [ "$${words:-0}" -gt 0 ]; } \
	        && { case $$test in power_*) [ $$unknown_srams = $(SRAM_MACROS) ] ;; esac; } && result=pass ;; \
	    *) \
	      [ $$monitor = 0 ] && grep -q "^XMONITOR UNKNOWN: $$expected " $$log && grep -q '^XMONITOR FAIL' $$log \
	        && result=pass ;; \
	  esac; \
	  if [ $$result = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-21s %-10s %d lanes %-10s %-4s %7d ms  %s\n' $$test $$simulator $$lanes $$kind $$result \
	    $$milliseconds "$$(grep '^run ' $$log | cut -d: -f2)"; \
	  [ -n "$$summary" ] && echo "  $$summary"; \
	  [ -n "$$unknown_words" ] && echo "  unknown words left in $(XPOWER_HOLDERS): $$unknown_words"; \
	  grep -e '^XMONITOR NOTE' -e '^XMONITOR FAIL' $$log | sed 's/^/  /'; \
	  grep -m 1 '^XMONITOR UNKNOWN' $$log | sed 's/^/  /'; \
	  if [ $$result = FAIL ]; then \
	    lines=$$(grep -m 3 -e 'BENCH FAIL' -e '^ERROR' $$log); \
	    if [ -n "$$lines" ]; then echo "$$lines" | sed 's/^/  /'; \
	    else echo "  status $$status, last line of $$log: $$(tail -n 1 $$log)"; fi; \
	  fi; \
	done; \
	echo "xcheck-power: $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
