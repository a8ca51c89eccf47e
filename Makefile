# ----------------------------------------------------------------
# Makefile
# Build, test and layout targets of the frame builder
# ----------------------------------------------------------------

.DEFAULT_GOAL := help

PYTHON ?= python3

SIGNOFF_CONFIG = signoff/tarvos_fb.toml
CI_STEPS       = ci-place ci-function ci-equivalence ci-early ci-eco

.PHONY: help tables ci $(CI_STEPS)

help:
	@echo "make bench          testbench runs at two lanes"
	@echo "make bench-lanes1   the same runs with the design at one lane"
	@echo "make scan-shift     scan test of the final netlist, one capture edge a pattern"
	@echo "make place          synthesis, floorplan, scan and placement"
	@echo "make final          clock trees, routing, ECO and GDS"
	@echo "make checks         the own checks of the final layout"
	@echo "make signoff        build to GDS, the full sign-off run and the own checks"
	@echo "make ci             the checks that continuous integration runs"
	@echo "make handoff        views of the final layout for the chip team (HANDOFF_RUN=name of the run)"
	@echo "make eco-layout     the release 1.2 ECO on the release 1.1 layout"
	@echo "make eco-source     copy of the sources with the ECO patches applied"
	@echo "make eco-bench      testbench runs of the patched copy (eco-bench-lanes1 at one lane)"
	@echo "make eco-checks     the own checks of the ECO layout"

tables:
	$(PYTHON) scripts/gen_tables.py

include tb/bench.mk
include flow/flow.mk
# The views are those of the release 1.2 ECO layout.
HANDOFF_SOURCE = $(ECO_RESULTS) $(ECO_LAYOUT_REAL)

include flow/handoff.mk
include eco/eco.mk

# make signoff signs off the release 1.2 ECO layout first, and then the
# release 1.1 layout that the ECO starts from.
signoff: eco-signoff

handoff: eco-layout

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# Each step runs even when an earlier one failed, and the summary line
# counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off of the lock, the design files, the bench, its coverage and mutants;
# the configuration reads the feed points that placement writes
ci-function: ci-place
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# synthesis, floorplan, scan and placement with their checks
ci-place: place

# the placed netlist against the RTL
ci-equivalence: ci-place
	$(MAKE) --no-print-directory equivalence

# constraints and taps on the placed layout
ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early build/$(TOP)/placed.def

# lock, design files and bench of the patched copy of release 1.2; these
# checks read no layout, so the feed points of the placed release 1.1
# layout stand in for those of the ECO layout, which CI does not build
ci-eco: ci-place eco-source
	signoff run $(ECO_CONFIG) -D layout=build/$(TOP) --only lock,design,bench
