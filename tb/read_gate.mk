# ----------------------------------------------------------------
# read_gate.mk
# Netlist check of the core read data's clock gate
# ----------------------------------------------------------------

ifndef SCAN_LIBERTY
$(error tb/read_gate.mk needs tb/bench.mk included ahead of it)
endif

READ_GATE_DIR      ?= build/read_gate
READ_GATE_NETLISTS ?= $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.v
READ_GATE_SCRIPT   := tests/read_gate/read_gate_check.py
READ_GATE_PLANTER  := tests/read_gate/plant_netlist.py
READ_GATE_PLANTS   := tests/read_gate/plants.txt

# a log name for each netlist, from its path below build/
read_gate_name = $$(echo $(1) | sed -e 's|^.*build/||' -e 's|/|_|g' -e 's|\.v$$||')

.PHONY: read-gate-check read-gate-planted

# Each netlist passes on a zero exit and CHECK PASS. A missing netlist fails.
read-gate-check:
	@mkdir -p $(READ_GATE_DIR); passed=0; failed=0; \
	for netlist in $(READ_GATE_NETLISTS); do \
	  log=$(READ_GATE_DIR)/$(call read_gate_name,$$netlist).log; \
	  $(PYTHON) $(READ_GATE_SCRIPT) --netlist $$netlist --liberty $(SCAN_LIBERTY) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "CHECK PASS" $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$netlist: $$result"; \
	  grep -v -e '^netlist:' -e '^CHECK PASS' $$log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Every plant on every netlist. A plant passes when the check fails with the plant's message.
read-gate-planted:
	@mkdir -p $(READ_GATE_DIR)/plants; passed=0; failed=0; \
	for netlist in $(READ_GATE_NETLISTS); do \
	  for plant in $$(sed -e '/^#/d' -e '/^ *$$/d' $(READ_GATE_PLANTS) | awk '{print $$1}'); do \
	    base=$(READ_GATE_DIR)/plants/$(call read_gate_name,$$netlist)_$$plant; \
	    message=$$(awk -v plant=$$plant '$$1 == plant {sub(/^[^ ]+ +/, ""); print; exit}' $(READ_GATE_PLANTS)); \
	    rm -f $$base.v $$base.log; \
	    if ! $(PYTHON) $(READ_GATE_PLANTER) --plant $$plant --netlist $$netlist --out $$base.v > $$base.log 2>&1; then \
	      failed=$$((failed + 1)); echo "$$netlist $$plant: FAIL, not planted"; sed 's/^/  /' $$base.log; continue; \
	    fi; \
	    $(PYTHON) $(READ_GATE_SCRIPT) --netlist $$base.v --liberty $(SCAN_LIBERTY) >> $$base.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && ! grep -qx "CHECK PASS" $$base.log && grep -q -F -- "$$message" $$base.log; then \
	      passed=$$((passed + 1)); result=caught; \
	    else \
	      failed=$$((failed + 1)); result=FAIL; \
	    fi; \
	    echo "$$netlist $$plant: $$result"; \
	    grep -e '^CHECK' $$base.log | sed 's/^/  /'; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
