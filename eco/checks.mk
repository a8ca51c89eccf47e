# ----------------------------------------------------------------
# checks.mk
# Synthesis and own checks of the ECO layout
# ----------------------------------------------------------------
#
# Included after flow.mk and source.mk, whose commands and paths it uses.

ECO_SRC        ?= build/eco/src
ECO_BUILD      ?= $(PROJECT_DIR)/build/eco
ECO_LAYOUT     ?= $(ECO_BUILD)/$(TOP)
ECO_CONFIG      = signoff/$(TOP)_eco1.toml
ECO_SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff/$(TOP)_eco1
ECO_RTL         = $$(ls $(ECO_SRC)/rtl/*_pkg.sv) $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$')

# ----------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------

# The patched RTL, synthesized as release 1.1 was, is the netlist that
# sign-off's equiv compares the ECO's final netlist with.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth

eco-synth: eco-source $(APPROVED_STAMP)
	@key=$$(cat $(ECO_RTL) $(TOOLS_DIR)/synth.tcl $(PROJECT_DIR)/constraints/func.sdc | sha256sum | cut -c1-16); \
	if [ -f $(ECO_SYNTH_DIR)/.done-$$key ]; then echo "eco-synth: up to date"; exit 0; fi; \
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR) $(ECO_LAYOUT) && \
	$(call synthesize_in,$(ECO_SYNTH_DIR),$(ECO_RTL)) && \
	cp $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_LAYOUT)/synth.v && touch $(ECO_SYNTH_DIR)/.done-$$key

# ----------------------------------------------------------------
# Equivalence with release 1.1
# ----------------------------------------------------------------

# The patched RTL with the read case of 0x050 taken out again must equal
# the RTL of release 1.1 on every output and register. Without that case
# nothing reads the count, so synthesis drops its registers. ECO_MASK=no
# leaves the case in, which must fail on the read data flops.
ECO_MASK      ?= yes
ECO_BASE_DIR   = $(ECO_BUILD)/base_equivalence
ECO_BASE_RTL   = $$(ls $(ECO_BASE_DIR)/rtl/*_pkg.sv) $$(ls $(ECO_BASE_DIR)/rtl/*.sv | grep -v '_pkg\.sv$$')

eco-equivalence-base: eco-source $(APPROVED_STAMP)
	rm -rf $(ECO_BASE_DIR) && mkdir -p $(ECO_BASE_DIR)/synth
	cp -r $(ECO_SRC)/rtl $(ECO_BASE_DIR)/rtl
	if [ "$(ECO_MASK)" = yes ]; then patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_BASE_DIR) < $(PROJECT_DIR)/eco/checks/mask_read.patch; fi
	$(call synthesize_in,$(ECO_BASE_DIR)/synth,$(ECO_BASE_RTL))
	$(EQUIVALENCE) --top $(TOP) --rtl $(RTL_FILES) --netlist $(ECO_BASE_DIR)/synth/$(TOP).v \
	    --liberty $(SLOW_LIBERTY) --hints $(ECO_BASE_DIR)/synth/stages --work $(ECO_BASE_DIR)/proof \
	    --remove-port scan_out --constant scan_en=0 --clock clk --clock reg_clk --threads $(THREADS)

# ----------------------------------------------------------------
# Own checks of the ECO layout
# ----------------------------------------------------------------

# The checks of flow.mk, run on the ECO's folder with the parasitics of
# the ECO's sign-off run. The start netlists of the tree and the route
# are those of release 1.1.
ECO_CHECK_ARGS = BUILD_DIR=$(ECO_LAYOUT) FINAL_STAMP= SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) APPROVED_DIR=$(APPROVED_DIR)

eco-check-cells eco-check-clocks eco-check-hold eco-check-utilization: eco-%:
	@test -f $(ECO_LAYOUT)/final.def || { echo "$@: no ECO layout in $(ECO_LAYOUT)"; exit 1; }
	@for stage in cts routed; do ln -sfn $(BUILD_REAL)/$$stage.v $(ECO_LAYOUT)/$$stage.v; done
	$(MAKE) --no-print-directory $* $(ECO_CHECK_ARGS)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_DIR=$(ECO_BUILD)/scan

# The four-state run of the patched copy: the clean run must pass, and
# one with an unknown loop_time_valid must fail on the unknown check.
eco-xcheck: eco-source
	@$(MAKE) --no-print-directory eco-xcheck-run

eco-xcheck-run:
	mkdir -p $(ECO_BENCH)/xcheck
	printf '%s\n' +define+FUNCTIONAL $(ECO_BENCH_SOURCES) > $(ECO_BENCH)/files.f
	$(call sim_run,$(ECO_BENCH)/files.f,+test=xcheck +cases=$(ECO_SRC)/tests/cases +period_ns=$(BENCH_PERIOD)) \
	  > $(ECO_BENCH)/xcheck/clean.log 2>&1 || true
	$(call sim_run,$(ECO_BENCH)/files.f,+test=xcheck +cases=$(ECO_SRC)/tests/cases +inject_x_word=100 \
	  +period_ns=$(BENCH_PERIOD)) > $(ECO_BENCH)/xcheck/injected.log 2>&1 || true
	@grep -v '^- ' $(ECO_BENCH)/xcheck/clean.log | tail -n 1
	@grep -m 1 "BENCH FAIL" $(ECO_BENCH)/xcheck/injected.log || echo "injected run did not fail"
	@[ "$$(grep -v '^- ' $(ECO_BENCH)/xcheck/clean.log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q "BENCH FAIL" $(ECO_BENCH)/xcheck/clean.log \
	  && grep -q "BENCH FAIL: protocol: unknown control output" $(ECO_BENCH)/xcheck/injected.log \
	  && echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }

ECO_CHECKS = eco-check-cells eco-check-clocks eco-check-hold eco-check-utilization eco-scan-shift \
             eco-xcheck eco-equivalence-base

eco-checks:
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "eco-checks: $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: eco-synth eco-equivalence-base eco-xcheck eco-xcheck-run eco-check-cells eco-check-clocks eco-check-hold eco-check-utilization \
        eco-scan-shift eco-checks

# ----------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------

# The sign-off run records its figures, and the own checks follow it, so
# that the clock check reads its SPEF files. Either failing fails it.
eco-signoff: eco-layout eco-synth
	@status=0; \
	signoff run $(ECO_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

.PHONY: eco-signoff
