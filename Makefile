# ----------------------------------------------------------------
# Makefile
# Build, test and layout targets of the frame builder
# ----------------------------------------------------------------

.DEFAULT_GOAL := help

PYTHON ?= python3

SIGNOFF_CONFIG         = signoff/tarvos_fb.toml
SIGNOFF_CONFIG_120     = signoff/tarvos_fb_120.toml
SIGNOFF_CONFIG_COMPACT = signoff/tarvos_fb_compact.toml
SIGNOFF_CONFIG_LP      = signoff/tarvos_fb_lp.toml
CI_STEPS               = ci-place ci-function ci-equivalence ci-early

# The derivative's layout (VARIANT=compact) is scan tested and runs the
# memory test on its own final netlist.
ifeq ($(VARIANT),compact)
SCAN_NETLIST ?= build/tarvos_fb_compact/final.v
BIST_NETLIST ?= build/tarvos_fb_compact/final.v
endif

# So is the low-power derivative (VARIANT=lp).
ifeq ($(VARIANT),lp)
SCAN_NETLIST ?= build/tarvos_fb_lp/final.v
BIST_NETLIST ?= build/tarvos_fb_lp/final.v
endif

.PHONY: help tables ci $(CI_STEPS)

help:
	@echo "make bench          testbench runs at two lanes"
	@echo "make bench-lanes1   the same runs with the design at one lane"
	@echo "make scan-shift     scan test of the final netlist, one capture edge a pattern"
	@echo "make place          synthesis, floorplan, scan and placement (VARIANT=compact or lp for a derivative)"
	@echo "make final          clock trees, routing, ECO and GDS (VARIANT=compact or lp for a derivative)"
	@echo "make checks         the own checks of the final layout (VARIANT=compact or lp for a derivative)"
	@echo "make bench-120      the runs that the clock ratio can change, at the 120 MHz period"
	@echo "make sram-model-check  the bench's SRAM model against the kit's (SRAM_CHECK_DRAW=short or full)"
	@echo "make signoff        the three layouts to GDS, the four sign-off runs and the own checks"
	@echo "make ci             the checks that continuous integration runs"
	@echo "make handoff        views of the final layout for the chip team (HANDOFF_RUN=name of the run)"
	@echo "make test-power     power of the final layout during the memory test, at both periods"
	@echo "make diff-check     ports against release 1.6 in every cycle (release 1.7's map only)"
	@echo "make table-check    the carrier tables against the standard's set sizes, sums and CRC-32"
	@echo "make table-planted  the table check on copies of the generator with one entry or chip wrong"
	@echo "make count-check    cells and tones per symbol (closing symbols too) against the standard, every written word against the model"
	@echo "make count-planted  the count check on copies with one map term wrong, ten of them in the closing symbol"
	@echo "make map-netlist    the carrier map runs on the final netlist (VARIANT=compact for the derivative)"
	@echo "make null-timing-check  one cycle per null word between the last write and fill_done"
	@echo "make null-timing-planted  the null-timing check on a copy with the null phase one word short"
	@echo "make access-check   SRAM reads and writes per symbol and pass against the census"
	@echo "make access-scoreboard  every pass read meets a word written since its buffer's fill started"
	@echo "make access-scoreboard-planted  the scoreboard on copies of the RTL with a wrong carrier mode"
	@echo "make xcheck-power   four-state runs from power-up: no unknown at a port, the clipper or an SRAM"
	@echo "make assertion-check  each RTL assertion of the access skips fires on its planted fault"
	@echo "make wrapper-check  the low-power derivative's SRAM wrapper against the product's in every cycle"
	@echo "make pin-check      the low-power derivative's abstract against the product's (footprint, pins, straps)"
	@echo "make crossing-check a core reset in every phase of a register transfer, with split front end flops"
	@echo "make crossing-planted  the crossing check on copies of the RTL with the crossing faults planted"
	@echo "make drop-write-check  a dropped word in each cycle around a write to DROPPED, at the ports"
	@echo "make drop-write-planted  the drop-write check on copies of the RTL with faults of the clear planted"
	@echo "make read-gate-check  the read data gate's enable and its flops' resets in the synthesized and final netlists"
	@echo "make read-gate-planted  the read-gate check on netlists with an inverter, a hazard or a lost reset planted"

tables:
	$(PYTHON) scripts/gen_tables.py

include tb/bench.mk
include tb/model_check.mk
include tb/diff.mk
include tb/access.mk
include tb/power_runs.mk
include tb/assertions.mk
include tb/tables.mk
include tb/count.mk
include tb/wrapper.mk
include tb/crossing.mk
include tb/drop_write.mk
include tb/read_gate.mk
include flow/flow.mk
include flow/handoff.mk
include flow/test_power.mk

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# Each step runs even when an earlier one failed, and the summary line
# counts them.
ci:
	@passed=0; failed=0; times=; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	  times="$$times $$step $$(($$(date +%s) - start)) s,"; \
	done; \
	echo "ci: time by step:$${times%,}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lanes of CI steps run side by side (scripts/lanes.py), CI_LANES at a
# time. The three mutant draws of sign-off start first, since they take
# most of the time, and on five cores each they fill fifteen once the
# shorter lanes end (on four each, run ci-36 left three idle).
CI_LANES        ?= 5
CI_SIGNOFF_JOBS ?= 5
RUN_LANES        = $(PYTHON) scripts/lanes.py --jobs $(CI_LANES)
SUBMAKE          = $(MAKE) --no-print-directory

# sign-off of the lock, the design files, the bench, its coverage and mutants;
# the configurations read the feed points that placement writes. The
# configurations share the bench and, but for the low-power derivative's
# SRAM wrapper, the RTL, so coverage and mutants run over all modules,
# again in the memory test unit alone, and in the wrapper with the
# symbol buffer around it. The runs that the clock ratio can change run
# at 8.333 ns too. Lanes that share a build folder are one lane. CI lays
# out no final netlist, so the read data gate is checked on the
# synthesized and placed ones.
CI_READ_GATE_NETLISTS = build/$(TOP)/synth.v build/$(TOP)/placed.v build/$(TOP)_compact/placed.v \
                        build/$(TOP)_lp/placed.v

ci-function: ci-place
	@$(RUN_LANES) --logs build/ci_lanes/function \
	  --lane mutants "signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants" \
	  --lane bist_mutants \
	    "signoff run signoff/tarvos_fb_bist_mutants.toml -j $(CI_SIGNOFF_JOBS) --only mutants --out build/signoff/ci_bist_mutants" \
	  --lane lp_mutants \
	    "signoff run signoff/tarvos_fb_lp_mutants.toml -j $(CI_SIGNOFF_JOBS) --only mutants --out build/signoff/ci_lp_mutants" \
	  --lane benches \
	    "signoff run $(SIGNOFF_CONFIG_120) -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_120" \
	    "signoff run $(SIGNOFF_CONFIG_COMPACT) -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_compact" \
	    "signoff run $(SIGNOFF_CONFIG_LP) -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_lp" \
	  --lane crossing "$(SUBMAKE) crossing-check" "$(SUBMAKE) crossing-planted" \
	  --lane counts "$(SUBMAKE) count-check" "$(SUBMAKE) null-timing-check" \
	  --lane access "$(SUBMAKE) access-check" "$(SUBMAKE) access-check VARIANT=lp" \
	  --lane power_up "$(SUBMAKE) xcheck-power" "$(SUBMAKE) xcheck-power VARIANT=lp" \
	  --lane assertions "$(SUBMAKE) assertion-check" "$(SUBMAKE) assertion-check VARIANT=lp" \
	  --lane wrapper "$(SUBMAKE) wrapper-check" "$(SUBMAKE) wrapper-check-planted" \
	  --lane bench_120 "$(SUBMAKE) bench-120" \
	  --lane models "$(SUBMAKE) sram-model-check SRAM_CHECK_DRAW=short" "$(SUBMAKE) table-check" \
	    "$(SUBMAKE) table-planted" \
	  --lane drop_write "$(SUBMAKE) drop-write-check" "$(SUBMAKE) drop-write-planted" \
	  --lane read_gate "$(SUBMAKE) read-gate-check READ_GATE_NETLISTS='$(CI_READ_GATE_NETLISTS)'" \
	    "$(SUBMAKE) read-gate-planted READ_GATE_NETLISTS='$(CI_READ_GATE_NETLISTS)'"

# synthesis, floorplan, scan and placement of the three layouts, with
# their checks, side by side
ci-place:
	@mkdir -p build; status=0; pids=; \
	for variant in product compact lp; do \
	  $(MAKE) --no-print-directory place VARIANT=$$variant THREADS=4 > build/ci_place_$$variant.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in product compact lp; do echo "ci-place: $$variant"; tail -n 25 build/ci_place_$$variant.log; done; \
	exit $$status

# the placed netlists against the RTL
ci-equivalence: ci-place
	@$(RUN_LANES) --logs build/ci_lanes/equivalence \
	  --lane product "$(SUBMAKE) equivalence VARIANT=product" \
	  --lane compact "$(SUBMAKE) equivalence VARIANT=compact" \
	  --lane lp "$(SUBMAKE) equivalence VARIANT=lp"

# constraints and taps on both placed layouts, the product's at both periods
ci-early: ci-place
	@$(RUN_LANES) --logs build/ci_lanes/early \
	  --lane product "signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --early build/$(TOP)/placed.def" \
	  --lane grade_120 \
	    "signoff run $(SIGNOFF_CONFIG_120) -j $(CI_SIGNOFF_JOBS) --early build/$(TOP)/placed.def --out build/signoff/ci_120_early" \
	  --lane compact "signoff run $(SIGNOFF_CONFIG_COMPACT) -j $(CI_SIGNOFF_JOBS) --early build/$(TOP)_compact/placed.def \
	    --out build/signoff/ci_compact_early" \
	  --lane lp \
	    "signoff run $(SIGNOFF_CONFIG_LP) -j $(CI_SIGNOFF_JOBS) --early build/$(TOP)_lp/placed.def --out build/signoff/ci_lp_early"
