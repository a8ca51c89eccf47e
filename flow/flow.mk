# ----------------------------------------------------------------
# flow.mk
# Synthesis and layout targets through placement
# ----------------------------------------------------------------
#
# Each stage is keyed by a hash of the contents of its inputs and of the
# key of the stage before it, so it is redone when an input changes and
# never because of a file date.

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

THREADS     ?= 8
PYTHON      ?= python3
TOP         ?= tarvos_fb
BUILD_DIR   ?= $(PROJECT_DIR)/build/$(TOP)
RTL_FILES   ?= $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))

# The equivalence check and the layout flow want the real folder behind
# build/.
BUILD_REAL   = $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))
APPROVED_DIR = $(BUILD_REAL)/approved
SYNTH_DIR    = $(BUILD_REAL)/synth
LAYOUT_DIR   = $(BUILD_REAL)/layout
RESULTS      = $(LAYOUT_DIR)/results/ihp-sg13g2/$(TOP)/base
REPORTS      = $(LAYOUT_DIR)/reports/ihp-sg13g2/$(TOP)/base
IMAGE        = $(PROJECT_DIR)/doc/images/$(TOP)_placed.png

VIEWS        = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM         = RM_IHPSG13_1P_1024x64_c2_bm_bist
CELL_LIBERTY = $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SLOW_LIBERTY = $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
TECH_LEF     = $(VIEWS)/lef/sg13g2_tech.lef
CELL_LEFS    = $(VIEWS)/lef/sg13g2_stdcell.lef $(VIEWS)/lef/$(SRAM).lef

# ----------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------

key = $(shell (echo $(1); for file in $(sort $(2)); do echo $$file; cat $$file; done) | sha256sum | cut -c1-16)

APPROVED_KEY  := $(call key,,$(PROJECT_DIR)/scripts/approved_cells.py $(CELL_LIBERTY))
SYNTH_KEY     := $(call key,$(APPROVED_KEY) $(TOP),$(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
                   $(PROJECT_DIR)/constraints/func.sdc $(SLOW_LIBERTY) $(CELL_LEFS) $(TECH_LEF))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(wildcard $(PROJECT_DIR)/flow/*.tcl) $(PROJECT_DIR)/flow/config.mk \
                   $(PROJECT_DIR)/flow/flow.mk)
PLACE_KEY     := $(call key,$(FLOORPLAN_KEY),$(PROJECT_DIR)/scripts/check_floorplan.py \
                   $(PROJECT_DIR)/scripts/cell_audit.py)

APPROVED_STAMP  = $(APPROVED_DIR)/.done-$(APPROVED_KEY)
SYNTH_STAMP     = $(SYNTH_DIR)/.done-$(SYNTH_KEY)
FLOORPLAN_STAMP = $(LAYOUT_DIR)/.floorplan-$(FLOORPLAN_KEY)
PLACE_STAMP     = $(LAYOUT_DIR)/.place-$(PLACE_KEY)

# ----------------------------------------------------------------
# Commands
# ----------------------------------------------------------------

CELL_AUDIT = $(PYTHON) $(PROJECT_DIR)/scripts/cell_audit.py --top $(TOP) --macro $(SRAM) \
             --approved $(APPROVED_DIR)/approved_cells.txt --library $(APPROVED_DIR)/library_cells.txt

CHECK_FLOORPLAN = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --def $(BUILD_REAL)/placed.def \
                  --synth $(SYNTH_DIR)/$(TOP).v --config $(PROJECT_DIR)/flow/config.mk --lef $(TECH_LEF) $(CELL_LEFS)

LAYOUT_FLOW = cd $(LAYOUT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
              NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) \
              SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v APPROVED_DIR=$(APPROVED_DIR)

FLOW_CHECKS = cd $(LAYOUT_DIR) && env PROJECT_DIR=$(PROJECT_DIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
              SCAN_CONTROLS_FREE=1 SLOW_LIB_FILES="$(SLOW_LIBERTY)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
              $(LAYOUT_RUN) $(PROJECT_DIR)/flow/flow_checks.tcl

# A command whose output is kept in a file and shown, keeping its status
logged = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

.PHONY: approved synth floorplan place placed-def equivalence layout-image check-floorplan flow-clean

# ----------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------

approved: $(APPROVED_STAMP)

$(APPROVED_STAMP):
	rm -f $(APPROVED_DIR)/.done-*
	$(PYTHON) $(PROJECT_DIR)/scripts/approved_cells.py --out $(APPROVED_DIR) --liberty $(CELL_LIBERTY)
	touch $@

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP): $(APPROVED_STAMP)
	rm -rf $(SYNTH_DIR) $(BUILD_REAL)/placed.v $(BUILD_REAL)/placed.def && mkdir -p $(SYNTH_DIR)
	env SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	    SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_THREADS=$(THREADS) \
	    SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_LIBERTY="$(SLOW_LIBERTY)" \
	    SYNTH_DONT_USE=$(APPROVED_DIR)/dont_use.txt SYNTH_RTL="$(RTL_FILES)" \
	    SYNTH_SDC=$(PROJECT_DIR)/constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff SCAN_CONTROLS_FREE=1 \
	    $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(call logged,$(CELL_AUDIT) $(SYNTH_DIR)/$(TOP).v,$(SYNTH_DIR)/cell_audit.txt)
	cp $(SYNTH_DIR)/$(TOP).v $(BUILD_REAL)/synth.v
	touch $@

# ----------------------------------------------------------------
# Floorplan: outline, macros, scan swap, pins, power grid
# ----------------------------------------------------------------

floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -rf $(LAYOUT_DIR) $(BUILD_REAL)/placed.v $(BUILD_REAL)/placed.def && mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(PROJECT_DIR)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	touch $@

# ----------------------------------------------------------------
# Placement, placed views and their checks
# ----------------------------------------------------------------

place: $(PLACE_STAMP)

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(LAYOUT_DIR)/.place-*
	$(LAYOUT_FLOW) do-place
	$(call logged,$(FLOW_CHECKS),$(REPORTS)/flow_checks.txt)
	cd $(LAYOUT_DIR) && env ODB=$(RESULTS)/3_place.odb DEF=$(BUILD_REAL)/placed.def NETLIST=$(BUILD_REAL)/placed.v \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/export.tcl
	$(call logged,$(CELL_AUDIT) $(BUILD_REAL)/placed.def,$(REPORTS)/cell_audit_def.txt)
	$(call logged,$(CELL_AUDIT) $(BUILD_REAL)/placed.v,$(REPORTS)/cell_audit_netlist.txt)
	$(call logged,$(CHECK_FLOORPLAN),$(REPORTS)/check_floorplan.txt)
	touch $@

placed-def: $(PLACE_STAMP)

check-floorplan: $(PLACE_STAMP)
	$(CHECK_FLOORPLAN)

# ----------------------------------------------------------------
# Equivalence of the last netlist against the RTL
# ----------------------------------------------------------------

LAST_NETLIST = $(if $(wildcard $(BUILD_REAL)/placed.v),$(BUILD_REAL)/placed.v,$(BUILD_REAL)/synth.v)

equivalence: $(SYNTH_STAMP)
	$(EQUIVALENCE) --top $(TOP) --rtl $(RTL_FILES) --netlist $(LAST_NETLIST) \
	    --liberty $(SLOW_LIBERTY) --hints $(SYNTH_DIR)/stages --work $(BUILD_REAL)/equivalence \
	    --remove-port scan_out --constant scan_en=0 --clock clk --clock reg_clk --threads $(THREADS)

# ----------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------

layout-image: $(PLACE_STAMP)
	mkdir -p $(dir $(IMAGE))
	cd $(LAYOUT_DIR) && env QT_QPA_PLATFORM=offscreen DEF=$(BUILD_REAL)/placed.def IMAGE=$(IMAGE) \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl

flow-clean:
	rm -rf $(APPROVED_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD_REAL)/equivalence
