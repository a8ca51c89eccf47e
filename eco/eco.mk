# ----------------------------------------------------------------
# eco.mk
# Release 1.2 ECO on the routed layout of release 1.1
# ----------------------------------------------------------------
#
# Included after flow.mk, whose commands, paths and stamps it uses.

ECO_DIR    := $(PROJECT_DIR)/eco
ECO_SRC    ?= build/eco/src
ECO_BUILD  ?= $(PROJECT_DIR)/build/eco
ECO_LAYOUT ?= $(ECO_BUILD)/$(TOP)

include $(wildcard $(ECO_DIR)/source.mk)

# The router and the flow want the real folder behind build/
ECO_REAL        = $(shell mkdir -p $(ECO_BUILD) && realpath $(ECO_BUILD))
ECO_LAYOUT_REAL = $(shell mkdir -p $(ECO_LAYOUT) && realpath $(ECO_LAYOUT))
ECO_STAGE_DIR   = $(ECO_REAL)/layout
ECO_WORK        = $(ECO_STAGE_DIR)/flow
ECO_RESULTS     = $(ECO_WORK)/results/ihp-sg13g2/$(TOP)/eco

.PHONY: eco-layout

# ----------------------------------------------------------------
# Settings of the layout stage
# ----------------------------------------------------------------

ECO_MODULE       = clip_count
ECO_MODULE_RTL   = $(ECO_SRC)/rtl/$(ECO_MODULE).sv
ECO_MODULE_SDC   = $(ECO_DIR)/$(ECO_MODULE).sdc
ECO_MODULE_PATH  = u_clipper.u_clip_count
ECO_HOLD_CELL    = sg13g2_dlygate4sd1_1
ECO_SOURCE_STEP  = $(if $(wildcard $(ECO_DIR)/source.mk),eco-source)

ECO_LAYOUT_FILES = $(ECO_DIR)/eco.mk $(ECO_MODULE_SDC) $(ECO_DIR)/netlist_cells.py \
                   $(wildcard $(ECO_DIR)/layout/*.tcl) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
                   $(PROJECT_DIR)/scripts/extraction.tcl $(PROJECT_DIR)/scripts/power_sources.tcl \
                   $(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------
# Commands
# ----------------------------------------------------------------

# The module alone, with the libraries and cell lists of the design
ECO_SYNTHESIZE = env SYNTH_TOP=$(ECO_MODULE) SYNTH_NETLIST=$(ECO_STAGE_DIR)/$(ECO_MODULE).v \
	    SYNTH_REPORTS=$(ECO_STAGE_DIR)/synth_reports SYNTH_STAGES=$(ECO_STAGE_DIR)/synth_stages \
	    SYNTH_THREADS=$(THREADS) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	    SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_DONT_USE=$(APPROVED_DIR)/dont_use.txt \
	    SYNTH_RTL=$(ECO_MODULE_RTL) SYNTH_SDC=$(ECO_MODULE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	    $(SYNTHESIZE) > $(ECO_STAGE_DIR)/synth.log 2>&1 || (tail -20 $(ECO_STAGE_DIR)/synth.log; exit 1)

ECO_PATCH = cd $(ECO_STAGE_DIR) && env ODB=$(RESULTS)/6_final.odb CELLS=$(ECO_STAGE_DIR)/cells.tcl \
            OUT=$(ECO_STAGE_DIR)/patched.odb REPORT=$(ECO_STAGE_DIR)/patch.txt \
            $(LAYOUT_RUN) $(ECO_DIR)/layout/patch.tcl

ECO_HOLD = cd $(ECO_STAGE_DIR) && env ODB=$(ECO_STAGE_DIR)/patched.odb OUT=$(ECO_RESULTS)/6_1_fill.odb \
           REPORT=$(ECO_STAGE_DIR)/hold.txt SLOW_LIBERTY="$(SLOW_LIBERTY)" FAST_LIBERTY="$(LIBERTY_fast)" \
           TECH_LEF=$(TECH_LEF) EXTRACTION_RULES=$(EXTRACTION_RULES) CAP_SCALE="$(call config_value,CAP_SCALE)" \
           SDC=$(PROJECT_DIR)/constraints/func.sdc SCAN_CONTROLS_FREE=1 \
           ECO_HOLD_MARGIN=$(call config_value,ECO_HOLD_MARGIN) HOLD_CELL=$(ECO_HOLD_CELL) \
           $(LAYOUT_RUN) $(ECO_DIR)/layout/hold.tcl

# The final report and GDS merge of the flow, on a variant of its own
ECO_FLOW = cd $(ECO_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
           NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) \
           SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v APPROVED_DIR=$(APPROVED_DIR)

ECO_POWER_SOURCES = cd $(ECO_STAGE_DIR) && env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
                    DEF=$(ECO_LAYOUT_REAL)/final.def OUT=$(ECO_LAYOUT_REAL)/power.toml \
                    $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/power_sources.tcl

# ----------------------------------------------------------------
# Layout stage
# ----------------------------------------------------------------

# Keyed in the recipe, because the patched RTL is made by make itself.
# The key holds the stamp of the release 1.1 layout.
eco-layout: $(FINAL_STAMP) $(ECO_SOURCE_STEP)
	@test -f $(ECO_MODULE_RTL) || { echo "eco-layout: $(ECO_MODULE_RTL) is missing"; exit 1; }
	@key=$$( (echo $(FINAL_KEY) $(ECO_MODULE_PATH) $(ECO_HOLD_CELL); cat $(ECO_MODULE_RTL) $(ECO_LAYOUT_FILES)) \
	    | sha256sum | cut -c1-16); \
	if [ -f $(ECO_STAGE_DIR)/.done-$$key ]; then echo "eco-layout: up to date"; exit 0; fi; \
	$(MAKE) --no-print-directory eco-layout-run && touch $(ECO_STAGE_DIR)/.done-$$key

.PHONY: eco-layout-run
eco-layout-run:
	rm -rf $(ECO_STAGE_DIR) $(ECO_LAYOUT_REAL)/final.* $(ECO_LAYOUT_REAL)/power.toml
	mkdir -p $(ECO_STAGE_DIR) $(ECO_RESULTS)
	$(ECO_SYNTHESIZE)
	$(call logged,$(subst --top $(TOP),--top $(ECO_MODULE),$(CELL_AUDIT)) $(ECO_STAGE_DIR)/$(ECO_MODULE).v,$(ECO_STAGE_DIR)/cell_audit_module.txt)
	$(PYTHON) $(ECO_DIR)/netlist_cells.py --netlist $(ECO_STAGE_DIR)/$(ECO_MODULE).v \
	    --prefix $(ECO_MODULE_PATH) --out $(ECO_STAGE_DIR)/cells.tcl
	$(ECO_PATCH) > $(ECO_STAGE_DIR)/patch.log 2>&1 || (tail -20 $(ECO_STAGE_DIR)/patch.log; exit 1)
	$(ECO_HOLD) > $(ECO_STAGE_DIR)/hold.log 2>&1 || (tail -20 $(ECO_STAGE_DIR)/hold.log; exit 1)
	cat $(ECO_STAGE_DIR)/patch.txt $(ECO_STAGE_DIR)/hold.txt > $(ECO_STAGE_DIR)/report.txt
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT_REAL)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT_REAL)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT_REAL)/final.gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LAYOUT_REAL)/final.odb
	cp $(ECO_STAGE_DIR)/report.txt $(ECO_LAYOUT_REAL)/eco_layout.txt
	$(call logged,$(CELL_AUDIT) $(ECO_LAYOUT_REAL)/final.v,$(ECO_STAGE_DIR)/cell_audit_final.txt)
	$(call logged,$(CELL_AUDIT) $(ECO_LAYOUT_REAL)/final.def,$(ECO_STAGE_DIR)/cell_audit_final_def.txt)
	$(call logged,$(ECO_POWER_SOURCES),$(ECO_STAGE_DIR)/power_sources.txt)
	@grep -E "^(cells added|cells_moved|fill cells removed|nets rerouted|router DRC|delay cells|final )" \
	    $(ECO_STAGE_DIR)/report.txt

include $(wildcard $(ECO_DIR)/checks.mk)
