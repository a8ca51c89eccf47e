# ----------------------------------------------------------------
# source.mk
# Patched copy of the sources and its testbench runs
# ----------------------------------------------------------------

ECO_SRC      ?= build/eco/src
ECO_BENCH    ?= build/eco/bench
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_INPUTS   := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/scan/*)) \
                scripts/gen_tables.py design.json eco/design_copy.py eco/source.mk $(ECO_PATCHES)

# The copy is keyed by the contents of the sources and the patches, so it
# is made again when one of them changes and never because of a file date.
# The key is in the name of the stamp, which therefore has no prerequisites.
ECO_KEY      := $(shell (for file in $(ECO_INPUTS); do echo $$file; cat $$file; done) | sha256sum | cut -c1-16)
ECO_STAMP    := $(ECO_SRC)/.source-$(ECO_KEY)

ECO_RUNS     := clipped_levels clipped_iterations clipped_single clipped_load_read clipped_reset \
                clipped_restart clipped_full

.PHONY: eco-source eco-bench eco-bench-lanes1

eco-source: $(ECO_STAMP)

# ----------------------------------------------------------------
# Copy, patches and vectors
# ----------------------------------------------------------------

# The case files of the copy are all made by its own generators, so that
# none of the unpatched ones is left behind.
$(ECO_STAMP):
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb tests model $(ECO_SRC)/
	cp scripts/gen_tables.py $(ECO_SRC)/scripts/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && $(PYTHON) model/tarvos_model.py && $(PYTHON) model/make_cases.py \
	  && $(PYTHON) model/make_clipped_cases.py
	$(PYTHON) eco/design_copy.py --design design.json --copy $(ECO_SRC) --out $(ECO_SRC)/design.json
	touch $@

# ----------------------------------------------------------------
# Testbench runs of the copy
# ----------------------------------------------------------------

ECO_BENCH_RTL     = $(ECO_SRC)/rtl/fb_tables_pkg.sv \
                    $(filter-out %/fb_tables_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_BENCH_SOURCES = $(ECO_BENCH_RTL) $(BENCH_MACROS) $(ECO_SRC)/tb/models/sg13g2_slgcp_1.sv \
                    $(sort $(wildcard $(ECO_SRC)/tb/tb_*.sv)) $(ECO_SRC)/tb/tarvos_fb_tb.sv

# The sources are known only once the copy exists, so each build runs in a
# second make.
eco-bench: eco-source
	@$(MAKE) --no-print-directory eco-bench-runs ECO_LANES=lanes2

eco-bench-lanes1: eco-source
	@$(MAKE) --no-print-directory eco-bench-runs ECO_LANES=lanes1 ECO_DEFINES=+define+TB_LANES_ONE

.PHONY: eco-bench-runs
eco-bench-runs: BENCH_RUNS := $(BENCH_RUNS) $(ECO_RUNS)
eco-bench-runs: $(ECO_BENCH)/$(ECO_LANES)/simv
	$(call bench_runs,$(ECO_BENCH)/$(ECO_LANES)/simv +test=$$run +cases=$(ECO_SRC)/tests/cases \
	  +period_ns=$(BENCH_PERIOD),$(ECO_BENCH)/$(ECO_LANES))

$(ECO_BENCH)/$(ECO_LANES)/simv: $(ECO_STAMP) $(ECO_BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_ARGS) $(ECO_DEFINES) -Mdir $(@D)/obj -o ../simv $(ECO_BENCH_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
