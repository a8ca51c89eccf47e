# ----------------------------------------------------------------
# flow.mk
# Synthesis, layout and check targets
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
RTL_FILES   ?= $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))

# Three layouts: the product (VARIANT=product), whose layout serves both
# speed grades and is built at the period of the faster one, the compact
# derivative (VARIANT=compact) in its square slot, and the low-power
# derivative (VARIANT=lp) in the product's outline, whose SRAM wrapper
# holds two 512x64 macros. Both derivatives are built and signed off at
# 103 MHz. Each has its own build folder, its layout settings (config.mk,
# and for a derivative its own file over it) and its sign-off
# configuration. Every reader of the constraints takes the period from
# CLK_PERIOD.
VARIANT ?= product
ifeq ($(VARIANT),product)
BUILD_DIR         ?= $(PROJECT_DIR)/build/$(TOP)
CONFIG_FILES       = $(PROJECT_DIR)/flow/config.mk
SIGNOFF_NAME       = $(TOP)
LAYOUT_PERIOD     ?= 8.333
OVERFLOW_LIMIT    ?= 0
UTILIZATION_LIMIT ?= 65
FLOORPLAN_TARGETS ?= --utilization 52 --aspect 1.5 --channel 160 200
else ifeq ($(VARIANT),compact)
BUILD_DIR         ?= $(PROJECT_DIR)/build/$(TOP)_compact
CONFIG_FILES       = $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/compact.mk
SIGNOFF_NAME       = $(TOP)_compact
LAYOUT_PERIOD     ?= 9.708
OVERFLOW_LIMIT    ?= 0
UTILIZATION_LIMIT ?= 68
FLOORPLAN_TARGETS ?= --utilization 66 --aspect 1.0 --channel 160 200 --pin-order $(PROJECT_DIR)/flow/pin_positions.tcl
else ifeq ($(VARIANT),lp)
BUILD_DIR         ?= $(PROJECT_DIR)/build/$(TOP)_lp
CONFIG_FILES       = $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/lp.mk
SIGNOFF_NAME       = $(TOP)_lp
LAYOUT_PERIOD     ?= 9.708
OVERFLOW_LIMIT    ?= 0
UTILIZATION_LIMIT ?= 62
FLOORPLAN_TARGETS ?= --utilization 59 --aspect 1.5 --channel 130 150 --rows 8 --pin-order $(PROJECT_DIR)/flow/pin_positions.tcl --pin-exact
SRAM               = RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES         := $(filter-out $(PROJECT_DIR)/rtl/sram_1024x64.sv,$(RTL_FILES)) $(PROJECT_DIR)/rtl/lp/sram_1024x64.sv
else
$(error VARIANT is product, compact or lp, not $(VARIANT))
endif
# Set here rather than taken from the environment, where a make of the
# other layout has exported its own period; the command line still wins.
export CLK_PERIOD = $(LAYOUT_PERIOD)

PIN_POSITIONS = $(subst $$(FLOW_DIR),$(PROJECT_DIR)/flow,$(call config_value,PIN_POSITIONS))

# The equivalence check and the layout flow want the real folder behind
# build/.
BUILD_REAL   = $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))
APPROVED_DIR = $(BUILD_REAL)/approved
SYNTH_DIR    = $(BUILD_REAL)/synth
LAYOUT_DIR   = $(BUILD_REAL)/layout
RESULTS      = $(LAYOUT_DIR)/results/ihp-sg13g2/$(TOP)/base
REPORTS      = $(LAYOUT_DIR)/reports/ihp-sg13g2/$(TOP)/base
IMAGE        = $(PROJECT_DIR)/doc/images/$(SIGNOFF_NAME)_placed.png
FINAL_IMAGE  = $(PROJECT_DIR)/doc/images/$(SIGNOFF_NAME)_final.png

# Check limits and names, set per layout above. Every layout goes on to
# detailed route only with no global route overflow (OVERFLOW_LIMIT 0).

# The specification allows hold buffers under 8% of the cell area;
# release 1.1 holds them to 3%, its goal.
HOLD_SHARE_LIMIT       ?= 3
HOLD_PREFIX            ?= hold
ifeq ($(VARIANT),lp)
FINAL_IMAGE_RESOLUTION ?= 4.3
endif
FINAL_IMAGE_RESOLUTION ?= 4.0

VIEWS        = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM        ?= RM_IHPSG13_1P_1024x64_c2_bm_bist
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

# Settings of config.mk by section, so that a change of the tree, routing
# or fill settings restarts the flow at that stage
HASH         := \#
CONFIG       := $(lastword $(CONFIG_FILES))
config_part   = $(shell awk 'FNR == 1 { prev = "" } prev ~ /^$(HASH) -+$$/ && /^$(HASH) [A-Z]/ { title = substr($$0, 3) } \
                  { prev = $$0 } $(1)' $(CONFIG_FILES) | sha256sum | cut -c1-16)
EARLY_SETTINGS := $(call config_part,title !~ /^(Clock tree|Routing|ECO|Fill)$$/)
TREE_SETTINGS  := $(call config_part,title == "Clock tree")
ROUTE_SETTINGS := $(call config_part,title == "Routing" || title == "Fill")
ECO_SETTINGS   := $(call config_part,title == "ECO")

# A setting of config.mk as written, for the stages that run outside the
# layout flow
config_value = $(shell awk '$$1 == "export" && $$2 == "$(1)" { sub(/^[^=]*= */, ""); value = $$0 } END { print value }' \
                 $(CONFIG_FILES))
EXTRACTION_RULES = $(subst $$(PDK_ROOT),$(PDK_ROOT),$(call config_value,EXTRACTION_RULES))

FLOORPLAN_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,macro_place.tcl macro_rows.tcl pins.tcl pdn.tcl tracks.tcl \
                    fastroute.tcl scan_swap.tcl scan_stitch.tcl flow_checks.tcl export.tcl post_floorplan.tcl \
                    unit_region.tcl gap_rows.tcl) $(PIN_POSITIONS)

# The low-power derivative's read selects and clock gate copies are made
# by hooks of its own
PLACE_HOOKS    = $(if $(filter lp,$(VARIANT)),$(PROJECT_DIR)/flow/read_mux.tcl $(PROJECT_DIR)/flow/read_select.tcl)
TREE_HOOKS     = $(if $(filter lp,$(VARIANT)),$(PROJECT_DIR)/flow/gate_copies.tcl)

APPROVED_KEY  := $(call key,,$(PROJECT_DIR)/scripts/approved_cells.py $(CELL_LIBERTY))
SYNTH_KEY     := $(call key,$(APPROVED_KEY) $(TOP) $(CLK_PERIOD),$(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
                   $(PROJECT_DIR)/constraints/func.sdc $(SLOW_LIBERTY) $(CELL_LEFS) $(TECH_LEF))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(EARLY_SETTINGS),$(FLOORPLAN_HOOKS))
PLACE_KEY     := $(call key,$(FLOORPLAN_KEY),$(PROJECT_DIR)/flow/tie_share.tcl $(PROJECT_DIR)/flow/place_recover.tcl \
                   $(PLACE_HOOKS) \
                   $(PROJECT_DIR)/scripts/check_floorplan.py \
                   $(PROJECT_DIR)/scripts/cell_audit.py $(PROJECT_DIR)/scripts/tie_check.py)
CTS_KEY       := $(call key,$(PLACE_KEY) $(TREE_SETTINGS) $(LAYOUT_TREE_OPTIONS),$(PROJECT_DIR)/flow/clock_tree.tcl \
                   $(PROJECT_DIR)/flow/clock_balance.tcl $(PROJECT_DIR)/flow/post_cts.tcl $(PROJECT_DIR)/flow/tie_share.tcl \
                   $(TREE_HOOKS))
ROUTE_KEY     := $(call key,$(CTS_KEY) $(ROUTE_SETTINGS),$(PROJECT_DIR)/flow/global_route.tcl \
                   $(PROJECT_DIR)/flow/route_final.tcl $(PROJECT_DIR)/flow/tie_share.tcl $(TOOLS_DIR)/tools.mk \
                   $(PROJECT_DIR)/scripts/route_overflow.py)
FINAL_KEY     := $(call key,$(ROUTE_KEY) $(ECO_SETTINGS) $(LAYOUT_HOLD_OPTIONS),$(PROJECT_DIR)/flow/eco.tcl \
                   $(PROJECT_DIR)/flow/tie_share.tcl \
                   $(PROJECT_DIR)/flow/clock_balance.tcl $(PROJECT_DIR)/scripts/extraction.tcl \
                   $(PROJECT_DIR)/scripts/power_sources.tcl)

APPROVED_STAMP  = $(APPROVED_DIR)/.done-$(APPROVED_KEY)
SYNTH_STAMP     = $(SYNTH_DIR)/.done-$(SYNTH_KEY)
FLOORPLAN_STAMP = $(LAYOUT_DIR)/.floorplan-$(FLOORPLAN_KEY)
PLACE_STAMP     = $(LAYOUT_DIR)/.place-$(PLACE_KEY)
CTS_STAMP       = $(LAYOUT_DIR)/.cts-$(CTS_KEY)
ROUTE_STAMP     = $(LAYOUT_DIR)/.route-$(ROUTE_KEY)
FINAL_STAMP     = $(LAYOUT_DIR)/.final-$(FINAL_KEY)

# ----------------------------------------------------------------
# Commands
# ----------------------------------------------------------------

CELL_AUDIT = $(PYTHON) $(PROJECT_DIR)/scripts/cell_audit.py --top $(TOP) --macro $(SRAM) \
             --approved $(APPROVED_DIR)/approved_cells.txt --library $(APPROVED_DIR)/library_cells.txt

# Feed points of the power grid for sign-off, from a DEF of the layout
POWER_SOURCES = cd $(LAYOUT_DIR) && env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(1) OUT=$(BUILD_REAL)/power.toml \
                $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/power_sources.tcl

# Shared tie cells, on a placed or final DEF. A routed tie net may carry
# no more wire than its weakest gate allows alone, at the routing layers'
# cumulative antenna ratio of 200 and 0.20 um wires (technology LEF).
TIE_CELLS     = $(shell awk '$$1 == "export" && $$2 ~ /^TIE(HI|LO)_CELL_AND_PORT$$/ { print "--tie", $$4, $$5 }' $(VIEWS)/config.mk)
TIE_HIGH_CELL = $(shell awk '$$1 == "export" && $$2 == "TIEHI_CELL_AND_PORT" { print $$4, $$5 }' $(VIEWS)/config.mk)
TIE_LOW_CELL  = $(shell awk '$$1 == "export" && $$2 == "TIELO_CELL_AND_PORT" { print $$4, $$5 }' $(VIEWS)/config.mk)
TIE_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/tie_check.py --lef $(CELL_LEFS) $(TIE_CELLS) \
            --max-loads $(call config_value,TIE_MAX_LOADS) --span-macro $(call config_value,TIE_SPAN_MACRO) \
            --span-logic $(call config_value,TIE_SPAN_LOGIC) --antenna-ratio 200 --wire-width 0.20

CHECK_FLOORPLAN = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --def $(BUILD_REAL)/placed.def \
                  --synth $(SYNTH_DIR)/$(TOP).v --config $(CONFIG_FILES) --lef $(TECH_LEF) $(CELL_LEFS) $(FLOORPLAN_TARGETS)

LAYOUT_FLOW = cd $(LAYOUT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(LAYOUT_DIR) \
              NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) \
              SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v APPROVED_DIR=$(APPROVED_DIR) \
              CTS_TOOL_OPTIONS="$(LAYOUT_TREE_OPTIONS)"

EXPORT = cd $(LAYOUT_DIR) && env ODB=$(RESULTS)/$(1).odb NETLIST=$(2) $(LAYOUT_RUN) $(PROJECT_DIR)/flow/export.tcl

FLOW_CHECKS = cd $(LAYOUT_DIR) && env PROJECT_DIR=$(PROJECT_DIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
              SCAN_CONTROLS_FREE=1 SLOW_LIB_FILES="$(SLOW_LIBERTY)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
              $(LAYOUT_RUN) $(PROJECT_DIR)/flow/flow_checks.tcl

# Synthesis of an RTL list into a folder: $(call synthesize_in,FOLDER,RTL)
synthesize_in = env SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(1)/$(TOP).v SYNTH_REPORTS=$(1)/reports \
	    SYNTH_STAGES=$(1)/stages SYNTH_THREADS=$(THREADS) \
	    SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_LIBERTY="$(SLOW_LIBERTY)" \
	    SYNTH_DONT_USE=$(APPROVED_DIR)/dont_use.txt SYNTH_RTL="$(2)" \
	    SYNTH_SDC=$(PROJECT_DIR)/constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff SCAN_CONTROLS_FREE=1 \
	    $(SYNTHESIZE) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)

# A command whose output is kept in a file and shown, keeping its status
logged = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

.PHONY: approved synth floorplan place placed-def equivalence equivalence-frozen layout-image path-classes check-floorplan flow-clean \
        cts route final gds final-image check-cells check-clocks check-ties check-hold check-utilization checks signoff signoff-layout \
        bench-120 sram-model-check-full gap-usage gap-demand gap-picture sram-power check-macro-power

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
	$(call synthesize_in,$(SYNTH_DIR),$(RTL_FILES))
	$(call logged,$(CELL_AUDIT) $(SYNTH_DIR)/$(TOP).v,$(SYNTH_DIR)/cell_audit.txt)
	cp $(SYNTH_DIR)/$(TOP).v $(BUILD_REAL)/synth.v
	touch $@

# ----------------------------------------------------------------
# Floorplan: outline, macros, scan swap, pins, power grid
# ----------------------------------------------------------------

floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -rf $(LAYOUT_DIR) $(BUILD_REAL)/placed.v $(BUILD_REAL)/placed.def $(BUILD_REAL)/power.toml && mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(PROJECT_DIR)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	touch $@

# ----------------------------------------------------------------
# Placement, placed views and their checks
# ----------------------------------------------------------------

place: $(PLACE_STAMP)

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(LAYOUT_DIR)/.place-* $(LAYOUT_DIR)/.cts-* $(LAYOUT_DIR)/.route-* $(LAYOUT_DIR)/.final-*
	$(LAYOUT_FLOW) do-place
	$(call logged,$(FLOW_CHECKS),$(REPORTS)/flow_checks.txt)
	cd $(LAYOUT_DIR) && env ODB=$(RESULTS)/3_place.odb DEF=$(BUILD_REAL)/placed.def NETLIST=$(BUILD_REAL)/placed.v \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/export.tcl
	$(call logged,$(CELL_AUDIT) $(BUILD_REAL)/placed.def,$(REPORTS)/cell_audit_def.txt)
	$(call logged,$(CELL_AUDIT) $(BUILD_REAL)/placed.v,$(REPORTS)/cell_audit_netlist.txt)
	$(call logged,$(CHECK_FLOORPLAN),$(REPORTS)/check_floorplan.txt)
	$(call logged,$(TIE_CHECK) --placed --def $(BUILD_REAL)/placed.def --report $(REPORTS)/tie_nets_placed.tsv,$(REPORTS)/tie_check_placed.txt)
	$(call logged,$(call POWER_SOURCES,$(BUILD_REAL)/placed.def),$(REPORTS)/power_sources_placed.txt)
	touch $@

# ----------------------------------------------------------------
# Clock tree, with its repair and the netlist audit
# ----------------------------------------------------------------

cts: $(CTS_STAMP)

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(LAYOUT_DIR)/.cts-* $(LAYOUT_DIR)/.route-* $(LAYOUT_DIR)/.final-* $(BUILD_REAL)/final.*
	$(LAYOUT_FLOW) do-cts
	$(call EXPORT,4_cts,$(BUILD_REAL)/cts.v)
	$(call logged,$(CELL_AUDIT) $(BUILD_REAL)/cts.v,$(REPORTS)/cell_audit_cts.txt)
	touch $@

# ----------------------------------------------------------------
# Global route, judged for overflow, then detailed route and fill
# ----------------------------------------------------------------

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(LAYOUT_DIR)/.route-* $(LAYOUT_DIR)/.final-* $(BUILD_REAL)/final.*
	$(LAYOUT_FLOW) do-5_1_grt
	$(call logged,$(PYTHON) $(PROJECT_DIR)/scripts/route_overflow.py --max $(OVERFLOW_LIMIT) \
	    --log $(LAYOUT_DIR)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log --stale '$(ROUTE_STALE_MARKERS)' \
	    --left '$(ROUTE_OVERFLOW_LEFT)' \
	    $(REPORTS)/congestion_final.rpt,$(REPORTS)/overflow.txt)
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call EXPORT,5_route,$(BUILD_REAL)/routed.v)
	$(call logged,$(CELL_AUDIT) $(BUILD_REAL)/routed.v,$(REPORTS)/cell_audit_routed.txt)
	touch $@

# ----------------------------------------------------------------
# Electrical ECO, final database, DEF, netlist and GDS
# ----------------------------------------------------------------

# The ECO repairs slew and capacitance on extracted wires, and its
# database takes the place of the flow's fill stage (no metal fill), so
# that the final report and the GDS are made from it.
ECO = cd $(LAYOUT_DIR) && env ECO_ROUND=$(1) ODB=$(RESULTS)/$(2).odb OUT=$(RESULTS)/6_1_fill.odb \
      SLOW_LIBERTY="$(SLOW_LIBERTY)" FAST_LIBERTY="$(LIBERTY_fast)" TECH_LEF=$(TECH_LEF) \
      SDC=$(PROJECT_DIR)/constraints/func.sdc SCAN_CONTROLS_FREE=1 \
      EXTRACTION_RULES=$(EXTRACTION_RULES) \
      CAP_SCALE="$(call config_value,CAP_SCALE)" CLOCK_PORT_WINDOW="$(call config_value,CLOCK_PORT_WINDOW)" \
      ECO_HOLD_MARGIN=$(call config_value,ECO_HOLD_MARGIN) ECO_HOLD_OPTIONS="$(LAYOUT_HOLD_OPTIONS)" \
      CLOCK_BALANCE_CELLS="$(call config_value,CLOCK_BALANCE_CELLS)" \
      CLOCK_MACRO_ADVANCE=$(call config_value,CLOCK_MACRO_ADVANCE) \
      ECO_ROOT_RECENTRE="$(call config_value,ECO_ROOT_RECENTRE)" \
      DONT_USE="$$(grep -v '^$(HASH)' $(APPROVED_DIR)/dont_use.txt | tr '\n' ' ')" \
      TIE_MAX_LOADS=$(call config_value,TIE_MAX_LOADS) TIE_SPAN_MACRO=$(call config_value,TIE_SPAN_MACRO) \
      TIE_SPAN_LOGIC=$(call config_value,TIE_SPAN_LOGIC) TIE_SPAN_MARGIN=$(call config_value,TIE_SPAN_MARGIN) \
      TIE_HIGH="$(TIE_HIGH_CELL)" TIE_LOW="$(TIE_LOW_CELL)" TIE_KEEP_OUT="$(call config_value,MACRO_PLACE_HALO)" \
      $(LAYOUT_RUN) $(PROJECT_DIR)/flow/eco.tcl

final: $(FINAL_STAMP)

$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -f $(LAYOUT_DIR)/.final-* $(BUILD_REAL)/final.*
	$(LAYOUT_FLOW) do-6_1_fill.sdc do-6_final.sdc
	$(call logged,$(call ECO,1,5_route),$(REPORTS)/eco.txt)
	$(call logged,$(call ECO,2,6_1_fill),$(REPORTS)/eco_2.txt)
	$(LAYOUT_FLOW) do-6_report
	$(LAYOUT_FLOW) do-gds
	cp $(RESULTS)/6_final.def $(BUILD_REAL)/final.def
	cp $(RESULTS)/6_final.v $(BUILD_REAL)/final.v
	cp $(RESULTS)/6_final.gds $(BUILD_REAL)/final.gds
	$(call logged,$(CELL_AUDIT) $(BUILD_REAL)/final.v,$(REPORTS)/cell_audit_final.txt)
	$(call logged,$(CELL_AUDIT) $(BUILD_REAL)/final.def,$(REPORTS)/cell_audit_final_def.txt)
	$(call logged,$(call POWER_SOURCES,$(BUILD_REAL)/final.def),$(REPORTS)/power_sources_final.txt)
	touch $@

gds: $(FINAL_STAMP)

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
# Equivalence against the frozen RTL
# ----------------------------------------------------------------

# Release 1.10 holds the frozen RTL, the sources of the commit that put
# the frame closing symbol into the mapper, which supersede release
# 1.8's (4a470fd, the standard's 8K carrier map). The same synthesis
# builds a netlist of it, which is
# proved equal to it, and which this synthesis netlist must match
# register by register. The final netlist is then proved equal to the
# frozen RTL. Clock gates count as load enables. A patch, where one is
# named, is applied to the frozen sources first. The low-power
# derivative's frozen RTL is the frozen sources with its own SRAM
# wrapper in place of the product's.
FROZEN_COMMIT ?= 6d6a968
FROZEN_PATCH  ?=
FROZEN_WRAPPER = $(if $(filter lp,$(VARIANT)),$(PROJECT_DIR)/rtl/lp/sram_1024x64.sv)
FROZEN_DIR     = $(BUILD_REAL)/frozen
FROZEN_RTL     = $$(ls $(FROZEN_DIR)/rtl/*_pkg.sv) $$(ls $(FROZEN_DIR)/rtl/*.sv | grep -v '_pkg\.sv$$')
FROZEN_CHECK   = $(EQUIVALENCE) --top $(TOP) --rtl $(FROZEN_RTL) --liberty $(SLOW_LIBERTY) \
                 --remove-port scan_out --constant scan_en=0 --clock clk --clock reg_clk --threads $(THREADS)

# The low-power derivative's clock gate copies (gate_copies.tcl) have no
# gate of the RTL to pair with, and left the proof undecided. Each copy is
# first shown to take its gate's clock, enable and test enable through
# buffers and inverter pairs alone, and is then replaced by a buffer on
# its gate's output, which gives the same clock but for the state of the
# copy's latch before the first low phase. That netlist is proved.
FROZEN_FINAL   = $(if $(filter lp,$(VARIANT)),$(FROZEN_DIR)/final_joined.v,$(BUILD_REAL)/final.v)

equivalence-frozen: $(FINAL_STAMP)
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)/synth
	git -C $(PROJECT_DIR) archive $(FROZEN_COMMIT) rtl $(FROZEN_PATCH) | tar -x -C $(FROZEN_DIR)
	$(if $(FROZEN_PATCH),patch -p1 -s -f --no-backup-if-mismatch -d $(FROZEN_DIR) < $(FROZEN_DIR)/$(FROZEN_PATCH))
	$(if $(FROZEN_WRAPPER),rm -rf $(FROZEN_DIR)/rtl/lp && cp $(FROZEN_WRAPPER) $(FROZEN_DIR)/rtl/sram_1024x64.sv)
	$(call synthesize_in,$(FROZEN_DIR)/synth,$(FROZEN_RTL))
	$(FROZEN_CHECK) --netlist $(FROZEN_DIR)/synth/$(TOP).v --hints $(FROZEN_DIR)/synth/stages \
	    --work $(FROZEN_DIR)/own
	$(FROZEN_CHECK) --netlist $(SYNTH_DIR)/$(TOP).v --golden-netlist $(FROZEN_DIR)/synth/$(TOP).v \
	    --gates-as-enables --work $(FROZEN_DIR)/registers
	$(if $(filter lp,$(VARIANT)),$(PYTHON) $(PROJECT_DIR)/scripts/merge_gate_copies.py $(BUILD_REAL)/final.v $(FROZEN_FINAL))
	$(FROZEN_CHECK) --netlist $(FROZEN_FINAL) --gates-as-enables --work $(FROZEN_DIR)/final

# ----------------------------------------------------------------
# Worst path of each path class
# ----------------------------------------------------------------

# At the slow corner, on the placed database with estimated wires or on
# the final one with the parasitics of the last sign-off run
PATH_STAGE ?= final
PATH_DIR    = $(BUILD_REAL)/paths/$(PATH_STAGE)

path-classes:
	@test "$(PATH_STAGE)" = place -o "$(PATH_STAGE)" = final || { echo "path-classes: PATH_STAGE is place or final"; exit 1; }
	@test "$(PATH_STAGE)" = place || test -n "$(call spef_of,slow)" || { echo "path-classes: no sign-off SPEF of the slow corner"; exit 1; }
	mkdir -p $(PATH_DIR)
	cd $(PATH_DIR) && env ODB=$(RESULTS)/$(if $(filter place,$(PATH_STAGE)),3_place,6_final).odb CORNER=slow \
	    LIBERTY="$(SLOW_LIBERTY)" SDC=$(PROJECT_DIR)/constraints/func.sdc \
	    PARASITICS=$(if $(filter place,$(PATH_STAGE)),placement,$(call spef_of,slow)) REPORT=$(PATH_DIR)/classes.tsv \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/path_classes.tcl > $(PATH_DIR)/classes.log 2>&1 \
	    || { tail -20 $(PATH_DIR)/classes.log; exit 1; }
	@column -t -s '	' $(PATH_DIR)/classes.tsv

# ----------------------------------------------------------------
# Route usage of the column gap
# ----------------------------------------------------------------

# The router's own capacity and usage of each gcell after global
# routing, for the gcell columns of the gap between the macro columns.
# Release 1.6 holds every gcell of the gap to 90% (plan, section 13).
GAP_USAGE_LIMIT ?= 90
gap-usage: $(ROUTE_STAMP)
	mkdir -p $(CHECK_DIR)
	cd $(LAYOUT_DIR) && env ODB=$(RESULTS)/5_1_grt.odb REPORT=$(CHECK_DIR)/gap_usage.txt MAP=$(CHECK_DIR)/gap_usage.map \
	    GAP_USAGE_LIMIT=$(GAP_USAGE_LIMIT) $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/gap_usage.tcl > $(CHECK_DIR)/gap_usage.log 2>&1; \
	    status=$$?; cat $(CHECK_DIR)/gap_usage.txt 2>/dev/null || tail -5 $(CHECK_DIR)/gap_usage.log; exit $$status

# Nets that global routing takes through the gap, by class
gap-demand: $(ROUTE_STAMP)
	mkdir -p $(CHECK_DIR)
	cd $(LAYOUT_DIR) && env ODB=$(RESULTS)/5_1_grt.odb REPORT=$(CHECK_DIR)/gap_demand.tsv \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/gap_demand.tcl > $(CHECK_DIR)/gap_demand.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/gap_demand.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/gap_classes.py $(CHECK_DIR)/gap_demand.tsv \
	    --channel $(word 3,$(call config_value,MACRO_ROWS)) --back-to-back $(word 4,$(call config_value,MACRO_ROWS))

# Generated picture of the vertical usage after global routing, gap
# marked, which the repository keeps
GAP_IMAGE = $(PROJECT_DIR)/doc/images/$(SIGNOFF_NAME)_gap_congestion.png

gap-picture: gap-usage
	$(PYTHON) $(PROJECT_DIR)/scripts/congestion_picture.py $(CHECK_DIR)/gap_usage.map $(GAP_IMAGE) --scale 3

# ----------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------

layout-image: $(PLACE_STAMP)
	mkdir -p $(dir $(IMAGE))
	cd $(LAYOUT_DIR) && env QT_QPA_PLATFORM=offscreen DEF=$(BUILD_REAL)/placed.def IMAGE=$(IMAGE) \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl

# Generated picture of the final layout, at 4 um a pixel, which the
# repository keeps under 300 KB
final-image: $(FINAL_STAMP)
	mkdir -p $(dir $(FINAL_IMAGE)) $(BUILD_REAL)/image
	cd $(BUILD_REAL)/image && env QT_QPA_PLATFORM=offscreen DEF=$(BUILD_REAL)/final.def IMAGE=$(FINAL_IMAGE) \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" RESOLUTION=$(FINAL_IMAGE_RESOLUTION) \
	    openroad -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl
	@size=$$(stat -c %s $(FINAL_IMAGE)); echo "$(FINAL_IMAGE): $$size bytes"; test $$size -lt 307200

# ----------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------

CHECK_DIR    = $(BUILD_REAL)/checks
SIGNOFF_OUT  = $(PROJECT_DIR)/build/signoff/$(SIGNOFF_NAME)
LIBERTY_slow = $(SLOW_LIBERTY)
LIBERTY_typ  = $(VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
LIBERTY_fast = $(VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Parasitics of the last sign-off run where they are newer than the final
# DEF, else a fresh extraction with the platform rules. A SPEF that names
# a net or pin that the layout lacks fails the check.
spef_of = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/*$(1)*.spef))

check-cells: $(FINAL_STAMP)
	@status=0; for netlist in $(BUILD_REAL)/synth.v $(BUILD_REAL)/cts.v $(BUILD_REAL)/routed.v $(BUILD_REAL)/final.v; do \
	  $(CELL_AUDIT) $$netlist || status=1; \
	done; exit $$status

check-clocks: $(FINAL_STAMP)
	mkdir -p $(CHECK_DIR)
	@status=0; for corner in slow typ fast; do \
	  case $$corner in slow) liberty="$(LIBERTY_slow)"; spef="$(call spef_of,slow)";; \
	    typ) liberty="$(LIBERTY_typ)"; spef="$(call spef_of,typ)";; fast) liberty="$(LIBERTY_fast)"; spef="$(call spef_of,fast)";; esac; \
	  if [ -n "$$spef" ] && [ ! "$$spef" -nt $(BUILD_REAL)/final.def ]; then spef=""; fi; \
	  rm -f $(CHECK_DIR)/clocks_$$corner.txt; \
	  env CORNER=$$corner LIBERTY="$$liberty" SPEF="$$spef" EXTRACTION_RULES=$(EXTRACTION_RULES) \
	    CAP_SCALE=$$(echo $(call config_value,CAP_SCALE) | tr ' ' '\n' | sed -n "/^$$corner$$/{n;p}") \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(BUILD_REAL)/final.def \
	    SDC=$(PROJECT_DIR)/constraints/func.sdc REPORT=$(CHECK_DIR)/clocks_$$corner.txt \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/clock_check.tcl > $(CHECK_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	  echo "parasitics at $$corner: $${spef:-extracted from the final DEF}"; \
	  if grep -qE "STA-16[0-9][0-9]" $(CHECK_DIR)/clocks_$$corner.log; then echo "FAIL $$corner: the SPEF does not match the layout"; status=1; fi; \
	  cat $(CHECK_DIR)/clocks_$$corner.txt 2>/dev/null || { tail -5 $(CHECK_DIR)/clocks_$$corner.log; status=1; }; \
	done; exit $$status

check-ties: $(FINAL_STAMP)
	mkdir -p $(CHECK_DIR)
	$(TIE_CHECK) --def $(BUILD_REAL)/final.def --report $(CHECK_DIR)/tie_nets.tsv

check-hold: $(FINAL_STAMP)
	$(PYTHON) $(PROJECT_DIR)/scripts/hold_share.py --def $(BUILD_REAL)/final.def --lef $(CELL_LEFS) \
	    --prefix $(HOLD_PREFIX) --max-pct $(HOLD_SHARE_LIMIT)

check-utilization: $(FINAL_STAMP)
	$(PYTHON) $(PROJECT_DIR)/scripts/utilization.py --def $(BUILD_REAL)/final.def --lef $(CELL_LEFS) \
	    --max-pct $(UTILIZATION_LIMIT)

# SRAM power with the Liberty's energy of each access counted once, on
# the activity of each sign-off run of the layout, against the power goal
# of its configuration. Sign-off's power check weighs the access states
# as if enable, write and read were independent (tb/pending).
ifeq ($(VARIANT),product)
SRAM_POWER_RUNS = $(TOP):9.708 $(TOP)_120:8.333
else
SRAM_POWER_RUNS = $(SIGNOFF_NAME):9.708
endif
SRAM_TYP_LIBERTY = $(VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib

# The macros' goal of release 1.7, on the workload at 103 MHz with each
# access counted once
MACRO_POWER_GOAL = 8.0

sram-power:
	@status=0; for run in $(SRAM_POWER_RUNS); do \
	  name=$${run%%:*}; period=$${run#*:}; \
	  goal=$$(awk '/^figure *= *"power_mw"/ { found = 1 } found && /^max/ { print $$3; exit }' signoff/$$name.toml); \
	  macro=; [ $$period = 9.708 ] && macro="--macro-goal $(MACRO_POWER_GOAL)"; \
	  echo "$$name at $$period ns:"; \
	  $(PYTHON) $(PROJECT_DIR)/scripts/sram_power.py --liberty $(SRAM_TYP_LIBERTY) \
	    --activity $(PROJECT_DIR)/build/signoff/$$name/activity/activity.tcl \
	    --report $(PROJECT_DIR)/build/signoff/$$name/report.json --period $$period --goal $$goal $$macro \
	    || status=1; \
	done; exit $$status

check-macro-power:
	$(PYTHON) $(PROJECT_DIR)/scripts/sram_power.py --liberty $(SRAM_TYP_LIBERTY) \
	  --activity $(PROJECT_DIR)/build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl \
	  --report $(PROJECT_DIR)/build/signoff/$(SIGNOFF_NAME)/report.json --period 9.708 \
	  --macro-goal $(MACRO_POWER_GOAL)

# The runs whose outcome the ratio of clk to reg_clk can change, at the
# period of the 120 MHz grade: the register port, the resets alone and
# together, the CLIPPED load and read, and CLOSING after each reset
BENCH_120_RUNS = registers reset_core reset_transfer clipped_load_read clipped_reset closing_register

# The bench's SRAM model against the kit's, at the full draw
sram-model-check-full:
	@$(MAKE) --no-print-directory sram-model-check SRAM_CHECK_DRAW=full

bench-120:
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(BENCH_120_RUNS)" BENCH_PERIOD=8.333 BENCH_DIR=build/bench_120

# Every check runs, and the summary counts them. The scan test, the
# memory test run and the four-state reset runs, at the periods of both
# grades, come from tb/bench.mk. Both layouts are scan tested and run the
# memory test on their own final netlist; the four-state runs are of the
# RTL, which both share.
ifeq ($(VARIANT),product)
CHECKS = check-cells check-clocks check-ties gap-usage check-hold check-utilization scan-shift bist-netlist map-netlist \
         xcheck xcheck-120 bench-120 sram-model-check-full equivalence-frozen check-macro-power table-check table-planted count-check \
         count-planted null-timing-check null-timing-planted access-check access-check-closing access-planted \
         access-scoreboard access-scoreboard-planted xcheck-power assertion-check
else ifeq ($(VARIANT),compact)
CHECKS = check-cells check-clocks check-ties gap-usage check-hold check-utilization scan-shift bist-netlist map-netlist xcheck \
         equivalence-frozen check-macro-power
else
CHECKS = check-cells check-clocks check-ties gap-usage check-hold check-utilization scan-shift bist-netlist map-netlist xcheck \
         equivalence-frozen check-macro-power sram-model-check-full access-check access-planted access-scoreboard \
         access-scoreboard-planted xcheck-power assertion-check wrapper-check wrapper-check-planted pin-check \
         pin-check-planted
endif

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------
# Sign-off of the level, from synthesis to GDS
# ----------------------------------------------------------------

# The product's layout is signed off as the 103 MHz product and as the
# 120 MHz grade, the derivative's at 103 MHz, and each run records its
# figures in runs/signoff.csv. The own checks of each layout run after
# its sign-off runs, so that the clock check reads their SPEF files. Any
# of them failing fails the target.
ifeq ($(VARIANT),product)
SIGNOFF_CONFIGS = signoff/$(TOP).toml signoff/$(TOP)_120.toml
else
SIGNOFF_CONFIGS = signoff/$(SIGNOFF_NAME).toml
endif

signoff-layout: $(FINAL_STAMP)
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do signoff run $$config --record || status=1; done; \
	$(MAKE) --no-print-directory checks VARIANT=$(VARIANT) || status=1; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layout VARIANT=product || status=1; \
	$(MAKE) --no-print-directory signoff-layout VARIANT=compact || status=1; \
	$(MAKE) --no-print-directory signoff-layout VARIANT=lp || status=1; \
	exit $$status

flow-clean:
	rm -rf $(APPROVED_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD_REAL)/equivalence $(BUILD_REAL)/checks \
	    $(BUILD_REAL)/image $(BUILD_REAL)/*.v $(BUILD_REAL)/*.def $(BUILD_REAL)/final.gds
