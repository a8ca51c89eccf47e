# ----------------------------------------------------------------
# assertions.mk
# Design assertions fired on planted RTL faults
# ----------------------------------------------------------------

ifndef BENCH_SOURCES
$(error tb/assertions.mk needs tb/bench.mk included ahead of it)
endif

ASSERT_PLANTS := tb/assertions/plants
ASSERT_BENCH  := $(filter-out $(BENCH_RTL),$(BENCH_SOURCES))

# The low-power derivative runs the product's plants and those of its SRAM wrapper on its
# own RTL, which takes rtl/lp/ as well.
ifeq ($(VARIANT),lp)
ASSERT_DIR    ?= build/assertions_lp
ASSERT_TABLE  := tb/assertions/plants.txt tb/assertions/plants_lp.txt
ASSERT_FILES  := *.sv lp/*.sv
else
ASSERT_DIR    ?= build/assertions
ASSERT_TABLE  := tb/assertions/plants.txt
ASSERT_FILES  := *.sv
endif

.PHONY: assertion-check

# ----------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------

# $(call assert_copy,FOLDER): a fresh copy of rtl/ and the file list of the bench on it
define assert_copy
	rm -rf $(1); mkdir -p $(1)/rtl; \
	for file in $$(cd rtl && ls $(ASSERT_FILES)); do \
	  mkdir -p $(1)/rtl/$$(dirname $$file); cp rtl/$$file $(1)/rtl/$$file; \
	done; \
	printf '%s\n' +define+FUNCTIONAL $(addprefix $(1)/,$(BENCH_RTL)) $(ASSERT_BENCH) > $(1)/files.f
endef

# $(call assert_run,FOLDER,LOG): the bench on the copy for the case named by $$run, timed
define assert_run
	run_start=$$(date +%s%N); \
	$(call sim_run,$(1)/files.f,+test=$$run $(BENCH_FAULTS) +period_ns=$(BENCH_PERIOD)) < /dev/null > $(2) 2>&1; \
	status=$$?; \
	milliseconds=$$((($$(date +%s%N) - run_start) / 1000000)); \
	bench=$$(grep -v '^- ' $(2) | grep -m 1 -e '^BENCH FAIL' -e '^BENCH PASS' || echo "no BENCH line"); \
	others=""; \
	while read other other_case other_files other_message; do \
	  grep -q -F -- "$$other_message" $(2) && others="$$others $$other"; \
	done < $(ASSERT_DIR)/table.txt
endef

# ----------------------------------------------------------------
# Planted faults and clean runs
# ----------------------------------------------------------------

# A plant passes when its run shows the message of its assertion. A script or patch that
# fails, misses one of its files or changes another fails it. The clean copy must pass
# every case of the table with no message of the table and a zero exit.
assertion-check:
	@mkdir -p $(ASSERT_DIR); \
	sed -e '/^#/d' -e '/^ *$$/d' $(ASSERT_TABLE) > $(ASSERT_DIR)/table.txt; \
	passed=0; failed=0; \
	while read plant run files message; do \
	  dir=$(ASSERT_DIR)/$$plant; log=$$dir/$$run.log; \
	  $(call assert_copy,$$dir); \
	  applied=yes; \
	  if [ -f $(ASSERT_PLANTS)/$$plant.sed ]; then \
	    for file in $$(echo $$files | tr , ' '); do \
	      sed -f $(ASSERT_PLANTS)/$$plant.sed rtl/$$file > $$dir/rtl/$$file || applied=no; \
	    done; \
	  elif [ -f $(ASSERT_PLANTS)/$$plant.patch ]; then \
	    patch -p1 -d $$dir --batch --forward --fuzz=0 --no-backup-if-mismatch \
	      < $(ASSERT_PLANTS)/$$plant.patch > $$dir/patch.log 2>&1 || applied=no; \
	  else \
	    applied=no; echo "$$plant: no script or patch in $(ASSERT_PLANTS)" > $$dir/patch.log; \
	  fi; \
	  changed=$$(for file in $$(cd rtl && ls $(ASSERT_FILES)); do \
	    cmp -s rtl/$$file $$dir/rtl/$$file || echo $$file; done | sort | paste -sd, -); \
	  expected=$$(echo $$files | tr , '\n' | sort | paste -sd, -); \
	  if [ $$applied = no ] || [ "$$changed" != "$$expected" ]; then \
	    failed=$$((failed + 1)); \
	    echo "$$plant: FAIL, the plant does not apply: changed '$$changed', expected '$$expected'"; \
	    [ -f $$dir/patch.log ] && sed 's/^/  /' $$dir/patch.log; \
	    continue; \
	  fi; \
	  $(call assert_run,$$dir,$$log); \
	  line=$$(grep -m 1 -F -- "$$message" $$log); \
	  if [ -n "$$line" ]; then \
	    passed=$$((passed + 1)); result=fired; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-18s %-9s %-5s %6d ms  exit %d  %s\n' $$plant $$run $$result $$milliseconds $$status "$$bench"; \
	  echo "  fired:$${others:- none}"; \
	  if [ $$result = fired ]; then echo "  $$line"; \
	  else echo "  no \"$$message\" in $$log; last lines:"; grep -v '^- ' $$log | tail -n 3 | sed 's/^/    /'; fi; \
	done < $(ASSERT_DIR)/table.txt; \
	dir=$(ASSERT_DIR)/clean; \
	$(call assert_copy,$$dir); \
	for run in $$(awk '{print $$2}' $(ASSERT_DIR)/table.txt | sort -u); do \
	  log=$$dir/$$run.log; \
	  $(call assert_run,$$dir,$$log); \
	  if [ $$status -eq 0 ] && [ -z "$$others" ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-18s %-9s %-5s %6d ms  exit %d  %s\n' clean $$run $$result $$milliseconds $$status "$$bench"; \
	  echo "  fired:$${others:- none}"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
