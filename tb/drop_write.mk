# ----------------------------------------------------------------
# drop_write.mk
# Dropped words around a write to DROPPED
# ----------------------------------------------------------------

ifndef BENCH_SOURCES
$(error tb/drop_write.mk needs tb/bench.mk included ahead of it)
endif

DROPW_DIR            ?= $(BENCH_DIR)/drop_write
DROPW_BENCH          := tests/drop_write/drop_write_tb.sv
DROPW_PLANTS         := tests/drop_write/plants.txt
DROPW_SOURCES        := $(BENCH_RTL) $(BENCH_MACROS) tb/models/sg13g2_slgcp_1.sv $(DROPW_BENCH)
DROPW_VERILATOR_ARGS := $(filter-out --top-module tarvos_fb_tb,$(VERILATOR_ARGS)) --top-module drop_write_tb

.PHONY: drop-write-check drop-write-planted

# ----------------------------------------------------------------
# Builds
# ----------------------------------------------------------------

$(DROPW_DIR)/files.f: $(DROPW_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(DROPW_SOURCES) > $@

$(DROPW_DIR)/files_lanes1.f: $(DROPW_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL +define+TB_LANES_ONE $(DROPW_SOURCES) > $@

$(DROPW_DIR)/lanes2/simv: $(DROPW_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(DROPW_VERILATOR_ARGS) -Mdir $(@D)/obj -o ../simv $(DROPW_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(DROPW_DIR)/lanes1/simv: $(DROPW_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(DROPW_VERILATOR_ARGS) +define+TB_LANES_ONE -Mdir $(@D)/obj -o ../simv $(DROPW_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# $(call dropw_judge,LOG,NAME): a run passes on a zero exit, no BENCH FAIL and a BENCH PASS line,
# which the bench prints last
define dropw_judge
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1); then \
	  passed=$$((passed + 1)); result=pass; \
	else \
	  failed=$$((failed + 1)); result=FAIL; \
	fi; \
	echo "$(2): $$result"; \
	grep -E '^(reference|hold-off|trials):' $(1) | sed 's/^/  /'; \
	grep -m 5 'BENCH FAIL' $(1) | sed 's/^/  /' || true
endef

# The trials in the simulator and in Verilator, at two lanes and one. The outcome table is
# printed from the first run.
drop-write-check: $(DROPW_DIR)/files.f $(DROPW_DIR)/files_lanes1.f $(DROPW_DIR)/lanes2/simv $(DROPW_DIR)/lanes1/simv
	@passed=0; failed=0; \
	$(call sim_top_run,$(DROPW_DIR)/files.f,drop_write_tb,) > $(DROPW_DIR)/simulator_lanes2.log 2>&1; status=$$?; \
	sed -n '/^outcome/,/^  none:/p' $(DROPW_DIR)/simulator_lanes2.log; \
	$(call dropw_judge,$(DROPW_DIR)/simulator_lanes2.log,simulator at two lanes); \
	$(call sim_top_run,$(DROPW_DIR)/files_lanes1.f,drop_write_tb,) > $(DROPW_DIR)/simulator_lanes1.log 2>&1; status=$$?; \
	$(call dropw_judge,$(DROPW_DIR)/simulator_lanes1.log,simulator at one lane); \
	$(DROPW_DIR)/lanes2/simv > $(DROPW_DIR)/verilator_lanes2.log 2>&1; status=$$?; \
	$(call dropw_judge,$(DROPW_DIR)/verilator_lanes2.log,Verilator at two lanes); \
	$(DROPW_DIR)/lanes1/simv > $(DROPW_DIR)/verilator_lanes1.log 2>&1; status=$$?; \
	$(call dropw_judge,$(DROPW_DIR)/verilator_lanes1.log,Verilator at one lane); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq 4 ]

# Each plant is a copy of the RTL with one file changed by its script. It passes when its run
# fails and shows every message that the table gives for it. A last run on the RTL places
# every word a cycle late and must fail on the scenario check.
DROPW_MISPLACED := scenario not reached: no time word at offset 0 from the write's core access (hold-off)

drop-write-planted: $(DROPW_DIR)/files.f
	@passed=0; failed=0; \
	for plant in $$(sed -e '/^#/d' -e '/^ *$$/d' $(DROPW_PLANTS) | awk '{print $$1}' | uniq); do \
	  dir=$(DROPW_DIR)/plants/$$plant; log=$$dir/run.log; \
	  file=$$(awk -v plant=$$plant '$$1 == plant {print $$2; exit}' $(DROPW_PLANTS)); \
	  rm -rf $$dir; mkdir -p $$dir; cp -R rtl $$dir/rtl; \
	  sed -f tests/drop_write/$$plant.sed rtl/$$file > $$dir/rtl/$$file; \
	  changed=$$(diff -rq rtl $$dir/rtl | sed -n 's|^Files rtl/\([^ ]*\) and .*|\1|p' | paste -sd, -); \
	  if [ "$$changed" != "$$file" ]; then \
	    failed=$$((failed + 1)); echo "$$plant: FAIL, the plant changed '$$changed', expected '$$file'"; continue; \
	  fi; \
	  printf '%s\n' +define+FUNCTIONAL $(addprefix $$dir/,$(BENCH_RTL)) \
	    $(filter-out $(BENCH_RTL),$(DROPW_SOURCES)) > $$dir/files.f; \
	  $(call sim_top_run,$$dir/files.f,drop_write_tb,) > $$log 2>&1; \
	  missing=""; \
	  while read name plant_file message; do \
	    [ "$$name" = "$$plant" ] || continue; \
	    grep -q -F -- "$$message" $$log || missing="$$missing \"$$message\""; \
	  done < $(DROPW_PLANTS); \
	  if ! grep -qx "BENCH PASS" $$log && [ -z "$$missing" ]; then \
	    passed=$$((passed + 1)); result=caught; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$plant ($$file): $$result"; \
	  [ -z "$$missing" ] || echo "  missing:$$missing"; \
	  grep -m 4 'BENCH FAIL' $$log | sed 's/^/  /' || true; \
	done; \
	dir=$(DROPW_DIR)/plants/place_shift; log=$$dir/run.log; rm -rf $$dir; mkdir -p $$dir; \
	$(call sim_top_run,$(DROPW_DIR)/files.f,drop_write_tb,+place_shift=1) > $$log 2>&1; \
	if ! grep -qx "BENCH PASS" $$log && grep -q "$(DROPW_MISPLACED)" $$log; then \
	  passed=$$((passed + 1)); result=caught; \
	else \
	  failed=$$((failed + 1)); result=FAIL; \
	fi; \
	echo "place_shift (bench, every word a cycle late): $$result"; \
	grep -m 2 'scenario not reached' $$log | sed 's/^/  /' || true; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 1 ]
