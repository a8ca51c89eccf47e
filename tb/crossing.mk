# ----------------------------------------------------------------
# crossing.mk
# Core reset against the register port handshake
# ----------------------------------------------------------------

ifndef BENCH_SOURCES
$(error tb/crossing.mk needs tb/bench.mk included ahead of it)
endif

CROSS_DIR            ?= $(BENCH_DIR)/crossing
CROSS_BENCH          := tests/reg_cross/reg_cross_tb.sv
CROSS_PLANTS         := tests/reg_cross/plants.txt
CROSS_SOURCES        := $(BENCH_RTL) $(BENCH_MACROS) tb/models/sg13g2_slgcp_1.sv $(CROSS_BENCH)
CROSS_VERILATOR_ARGS := $(filter-out --top-module tarvos_fb_tb,$(VERILATOR_ARGS)) --top-module reg_cross_tb

.PHONY: crossing-check crossing-planted

# ----------------------------------------------------------------
# Builds
# ----------------------------------------------------------------

$(CROSS_DIR)/files.f: $(CROSS_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(CROSS_SOURCES) > $@

$(CROSS_DIR)/files_lanes1.f: $(CROSS_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL +define+TB_LANES_ONE $(CROSS_SOURCES) > $@

$(CROSS_DIR)/lanes2/simv: $(CROSS_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(CROSS_VERILATOR_ARGS) -Mdir $(@D)/obj -o ../simv $(CROSS_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(CROSS_DIR)/lanes1/simv: $(CROSS_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(CROSS_VERILATOR_ARGS) +define+TB_LANES_ONE -Mdir $(@D)/obj -o ../simv $(CROSS_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# $(call cross_judge,LOG,NAME): a run passes on a zero exit, no BENCH FAIL and a BENCH PASS
# line, which the bench prints last, after the summary of its checks
define cross_judge
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1); then \
	  passed=$$((passed + 1)); result=pass; \
	else \
	  failed=$$((failed + 1)); result=FAIL; \
	fi; \
	echo "$(2): $$result"; \
	grep -E '^(reference|scenario|monitor: [0-9]+ (asynchronous|trials)|split trials|split: .*FAIL)' $(1) | sed 's/^/  /'; \
	grep -m 5 'BENCH FAIL' $(1) | sed 's/^/  /' || true
endef

# The sweep in the simulator and in Verilator, at two lanes and one. The outcome tables are
# printed from the first run.
crossing-check: $(CROSS_DIR)/files.f $(CROSS_DIR)/files_lanes1.f $(CROSS_DIR)/lanes2/simv $(CROSS_DIR)/lanes1/simv
	@passed=0; failed=0; \
	$(call sim_top_run,$(CROSS_DIR)/files.f,reg_cross_tb,) > $(CROSS_DIR)/simulator_lanes2.log 2>&1; status=$$?; \
	sed -n '/^outcome/,/^  state:/p' $(CROSS_DIR)/simulator_lanes2.log; \
	$(call cross_judge,$(CROSS_DIR)/simulator_lanes2.log,simulator at two lanes); \
	$(call sim_top_run,$(CROSS_DIR)/files_lanes1.f,reg_cross_tb,) > $(CROSS_DIR)/simulator_lanes1.log 2>&1; status=$$?; \
	$(call cross_judge,$(CROSS_DIR)/simulator_lanes1.log,simulator at one lane); \
	$(CROSS_DIR)/lanes2/simv > $(CROSS_DIR)/verilator_lanes2.log 2>&1; status=$$?; \
	$(call cross_judge,$(CROSS_DIR)/verilator_lanes2.log,Verilator at two lanes); \
	$(CROSS_DIR)/lanes1/simv > $(CROSS_DIR)/verilator_lanes1.log 2>&1; status=$$?; \
	$(call cross_judge,$(CROSS_DIR)/verilator_lanes1.log,Verilator at one lane); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq 4 ]

# Each plant is a copy of the RTL with one file changed by its script. It passes when its run
# fails and shows every message that the table gives for it.
crossing-planted: $(CROSS_DIR)/files.f
	@passed=0; failed=0; \
	for plant in $$(sed -e '/^#/d' -e '/^ *$$/d' $(CROSS_PLANTS) | awk '{print $$1}' | uniq); do \
	  dir=$(CROSS_DIR)/plants/$$plant; log=$$dir/run.log; \
	  file=$$(awk -v plant=$$plant '$$1 == plant {print $$2; exit}' $(CROSS_PLANTS)); \
	  rm -rf $$dir; mkdir -p $$dir; cp -R rtl $$dir/rtl; \
	  sed -f tests/reg_cross/$$plant.sed rtl/$$file > $$dir/rtl/$$file; \
	  changed=$$(diff -rq rtl $$dir/rtl | sed -n 's|^Files rtl/\([^ ]*\) and .*|\1|p' | paste -sd, -); \
	  if [ "$$changed" != "$$file" ]; then \
	    failed=$$((failed + 1)); echo "$$plant: FAIL, the plant changed '$$changed', expected '$$file'"; continue; \
	  fi; \
	  printf '%s\n' +define+FUNCTIONAL $(addprefix $$dir/,$(BENCH_RTL)) \
	    $(filter-out $(BENCH_RTL),$(CROSS_SOURCES)) > $$dir/files.f; \
	  $(call sim_top_run,$$dir/files.f,reg_cross_tb,) > $$log 2>&1; \
	  missing=""; \
	  while read name plant_file message; do \
	    [ "$$name" = "$$plant" ] || continue; \
	    grep -q -F -- "$$message" $$log || missing="$$missing \"$$message\""; \
	  done < $(CROSS_PLANTS); \
	  if ! grep -qx "BENCH PASS" $$log && [ -z "$$missing" ]; then \
	    passed=$$((passed + 1)); result=caught; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$plant ($$file): $$result"; \
	  [ -z "$$missing" ] || echo "  missing:$$missing"; \
	  grep -E '^(monitor: [0-9]+ (asynchronous|trials)|split trials|split: .*FAIL)' $$log | sed 's/^/  /'; \
	  grep -m 3 'BENCH FAIL' $$log | sed 's/^/  /' || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
