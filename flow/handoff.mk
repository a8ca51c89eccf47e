# ----------------------------------------------------------------
# handoff.mk
# Views of the final layout for the chip team
# ----------------------------------------------------------------
#
# Included after flow.mk, whose paths and commands it uses.

# Each file of the final layout is taken from the first of these folders
# that holds it.
HANDOFF_SOURCE ?= $(RESULTS) $(BUILD_REAL)
HANDOFF_DIR    ?= $(BUILD_REAL)/handoff
HANDOFF_RUN    ?=

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

# Speed grades that the one layout serves, with the core clock period of
# each as its sign-off configuration gives it (signoff/tarvos_fb.toml and
# signoff/tarvos_fb_120.toml). The constraints of each grade, the model
# check and the pessimism measurement are made for every grade.
ifeq ($(VARIANT),product)
HANDOFF_GRADES     = 103 120
else
HANDOFF_GRADES     = 103
endif
HANDOFF_PERIOD_103 = 9.708
HANDOFF_PERIOD_120 = 8.333

# Supply pins that the abstract must have
HANDOFF_POWER_PINS  = VDD
HANDOFF_GROUND_PINS = VSS

# Largest difference between a model figure and flat timing. A share of
# 3% was tried, and passed an arc moved by 0.1 ns at a clock-to-output
# of 3.7 ns.
HANDOFF_TOLERANCE_PS = 20

# Port registers of each clock, grouped as the clock check groups them
HANDOFF_PORT_REGISTERS = clk {cell_* loop_*} reg_clk {reg_*}

handoff_source   = $(firstword $(wildcard $(addsuffix /$(1),$(HANDOFF_SOURCE))))
HANDOFF_ODB      = $(call handoff_source,6_final.odb)
HANDOFF_DEF      = $(call handoff_source,final.def)
HANDOFF_GDS      = $(call handoff_source,final.gds)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_STEPS    = $(HANDOFF_WORK)/steps.tsv
HANDOFF_SPEF     = $(HANDOFF_DIR)/spef/$(TOP)_$(1).spef
HANDOFF_LIB      = $(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib

# Files of one grade, named by mode, corner where it has one, and grade
HANDOFF_GRADE_WORK  = $(HANDOFF_WORK)/grade_$(1)
HANDOFF_GRADE_SDC   = $(call HANDOFF_GRADE_WORK,$(2))/$(1).sdc
HANDOFF_CHIP_SDC    = $(HANDOFF_DIR)/sdc/$(2)/$(TOP)_$(1)_model.sdc
HANDOFF_STANDALONE  = $(HANDOFF_DIR)/sdc/$(3)/$(TOP)_$(1)_$(2).sdc

# A view and the command that made it, noted for the manifest
handoff_quote = '$(subst ','\'',$(1))'
handoff_note  = printf '%s\t%s\t%s\n' $(call handoff_quote,$(1)) $(call handoff_quote,$(2)) $(call handoff_quote,$(strip $(3))) >> $(HANDOFF_STEPS)

# A command whose output goes to a log, shown in part if it fails
handoff_quiet = { $(1); } > $(HANDOFF_DIR)/logs/$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }

# ----------------------------------------------------------------
# Commands
# ----------------------------------------------------------------

HANDOFF_COPY_GDS = cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gds/$(TOP).gds

HANDOFF_VIEWS = cd $(HANDOFF_WORK) && env ODB=$(HANDOFF_ODB) LEF=$(HANDOFF_DIR)/lef/$(TOP).lef \
    NETLIST=$(HANDOFF_DIR)/netlist/$(TOP).v LOGIC_NETLIST=$(HANDOFF_DIR)/netlist/$(TOP)_logic.v \
    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/handoff/views.tcl

# Extraction as sign-off's, in OpenROAD (flow/handoff/parasitics.tcl)
HANDOFF_PARASITICS = cd $(HANDOFF_WORK) && env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(HANDOFF_DEF) \
    EXTRACTION_RULES=$(EXTRACTION_RULES) CAP_SCALE="$(call config_value,CAP_SCALE)" \
    $(foreach corner,$(HANDOFF_CORNERS),LIBERTY_$(corner)="$(LIBERTY_$(corner))") SPEF=$(HANDOFF_DIR)/spef/$(TOP).spef \
    openroad -no_splash -exit -threads $(THREADS) $(PROJECT_DIR)/flow/handoff/parasitics.tcl

# Any timer message while the SPEFs are read back fails them. A net that
# shares its name with an instance (STA-1652) loses its wires in every
# reader built on OpenSTA.
HANDOFF_SPEF_CHECK = log=$(HANDOFF_DIR)/logs/parasitics.log; \
    count=$$(grep -cE '^\[(WARNING|ERROR) STA-' $$log); \
    if [ "$$count" -eq 0 ]; then echo "parasitics: PASS, every corner read back without a timer message"; \
    else grep -E '^\[(WARNING|ERROR) STA-' $$log | sed -E 's/ [^ ]*spef line [0-9]+,//; s/:[0-9]+ not found/ not found/' | sort | uniq -c | sort -rn | head -20; \
    echo "parasitics: FAIL, $$count timer messages reading the SPEFs back (one kind stops printing at 1000)"; fi

# The models are written from the mode's constraints without their
# driving cells, which would count the clock port's driver into every arc.
HANDOFF_MODEL_SDC = grep -v '^set_driving_cell' $(PROJECT_DIR)/constraints/$(1).sdc > $(HANDOFF_WORK)/model_$(1).sdc

# The models are built once, at the period of the build (CLK_PERIOD of
# flow.mk), and serve both grades. A model holds the block's own arcs:
# setup and hold checks at its inputs, clock to output, clock latency,
# minimum period and pulse width. None of them depends on the core clock
# period, which enters only the required times of the paths: the clock,
# the port delays and the crossing bounds. Those go with the model SDC
# of each grade. Written at 9.708 and at 8.333 ns on the first layout
# of release 1.3 (hand-off run hand-1), all six models came out the same
# byte for byte, the crossing arcs of the shift mode included.
HANDOFF_MODEL = cd $(HANDOFF_WORK) && env -u SCAN_CONTROLS_FREE CLK_PERIOD=$(CLK_PERIOD) ODB=$(HANDOFF_ODB) LIBERTY="$(LIBERTY_$(2))" \
    SPEF=$(call HANDOFF_SPEF,$(2)) SDC=$(HANDOFF_WORK)/model_$(1).sdc LIBRARY=$(TOP)_$(1)_$(2) \
    PORT_REGISTERS="$(HANDOFF_PORT_REGISTERS)" RAW_MODEL=$(HANDOFF_WORK)/$(TOP)_$(1)_$(2)_raw.lib \
    IDEAL_MODEL=$(HANDOFF_WORK)/$(TOP)_$(1)_$(2)_ideal.lib MODEL=$(call HANDOFF_LIB,$(1),$(2)) \
    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/handoff/model.tcl

HANDOFF_MODEL_STEP = $(call HANDOFF_MODEL_SDC,$(1)) && $(call HANDOFF_MODEL,$(1),$(2))

# Constraints of a mode with the period of a grade as numbers, which
# every step of the grade reads in place of the committed ones
HANDOFF_GRADE_SDC_STEP = cd $(PROJECT_DIR) && $(PYTHON) scripts/grade_sdc.py --sdc constraints/$(1).sdc --grade $(2) \
    --period $(HANDOFF_PERIOD_$(2)) --out $(call HANDOFF_GRADE_SDC,$(1),$(2))

# Clocks, derates and clock-crossing bounds of a grade that go with the models
HANDOFF_CHIP_CONSTRAINTS = cd $(HANDOFF_WORK) && $(PYTHON) $(PROJECT_DIR)/scripts/model_sdc.py --sdc grade_$(2)/$(1).sdc \
    --mode $(1) --out $(call HANDOFF_CHIP_SDC,$(1),$(2))
HANDOFF_CHIP_SDC_STEP = $(call HANDOFF_GRADE_SDC_STEP,$(1),$(2)) && $(call HANDOFF_CHIP_CONSTRAINTS,$(1),$(2))

HANDOFF_SDC = cd $(HANDOFF_WORK) && env -u SCAN_CONTROLS_FREE ODB=$(HANDOFF_ODB) LIBERTY="$(LIBERTY_$(2))" \
    SPEF=$(call HANDOFF_SPEF,$(2)) SDC=$(call HANDOFF_GRADE_SDC,$(1),$(3)) \
    REPORT=$(call HANDOFF_GRADE_WORK,$(3))/arrivals_$(1)_$(2).tsv \
    CREDITS=$(call HANDOFF_GRADE_WORK,$(3))/credits_$(1)_$(2).tsv \
    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/handoff/arrivals.tcl && \
    $(PYTHON) $(PROJECT_DIR)/scripts/standalone_sdc.py --sdc grade_$(3)/$(1).sdc \
    --arrivals grade_$(3)/arrivals_$(1)_$(2).tsv --credits grade_$(3)/credits_$(1)_$(2).tsv \
    --mode $(1) --corner $(2) \
    --out $(call HANDOFF_STANDALONE,$(1),$(2),$(3))
HANDOFF_SDC_STEP = $(call HANDOFF_GRADE_SDC_STEP,$(1),$(3)) && $(call HANDOFF_SDC,$(1),$(2),$(3))

HANDOFF_CELLS = $(PYTHON) $(PROJECT_DIR)/scripts/approved_cells.py --out $(HANDOFF_DIR)/cells --liberty $(CELL_LIBERTY) && \
    cp $(PROJECT_DIR)/scripts/approved_cells.py $(HANDOFF_DIR)/cells/

# The models time the reset pins by their recovery checks on the built
# tree, not by the bound that sign-off sets on them, so the flat timing
# that they are held against leaves that bound out.
HANDOFF_FLAT_SDC = grep -v '^set_driving_cell' $(call HANDOFF_GRADE_SDC,$(1),$(2)) | grep -v '^set_max_delay.*get_ports' \
    > $(call HANDOFF_GRADE_WORK,$(2))/flat_$(1).sdc

HANDOFF_FLAT = cd $(HANDOFF_WORK) && env -u SCAN_CONTROLS_FREE TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    LIBERTY="$(LIBERTY_$(2))" NETLIST=$(HANDOFF_DIR)/netlist/$(TOP).v TOP=$(TOP) SPEF=$(call HANDOFF_SPEF,$(2)) \
    SDC=$(call HANDOFF_GRADE_WORK,$(3))/flat_$(1).sdc PORT_REGISTERS="$(HANDOFF_PORT_REGISTERS)" \
    REPORT=$(call HANDOFF_GRADE_WORK,$(3))/flat_$(1)_$(2).tsv \
    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/handoff/flat_timing.tcl

# Crossing inputs timed on the model alone in a netlist with the SDC of the grade
HANDOFF_IN_CONTEXT = cd $(HANDOFF_WORK) && env MODEL=$(call HANDOFF_LIB,$(1),$(2)) \
    NETLIST=$(HANDOFF_DIR)/netlist/$(TOP)_logic.v TOP=$(TOP) CONSTRAINTS=$(call HANDOFF_CHIP_SDC,$(1),$(3)) \
    FLAT=$(call HANDOFF_GRADE_WORK,$(3))/flat_$(1)_$(2).tsv REPORT=$(call HANDOFF_GRADE_WORK,$(3))/context_$(1)_$(2).tsv \
    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/handoff/model_context.tcl

HANDOFF_MODEL_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/model_check.py --sdc $(call HANDOFF_CHIP_SDC,$(1),$(2)) \
    --mode $(1) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(call HANDOFF_LIB,$(1),$(corner)) \
    $(call HANDOFF_GRADE_WORK,$(2))/flat_$(1)_$(corner).tsv $(call HANDOFF_GRADE_WORK,$(2))/context_$(1)_$(corner).tsv)

HANDOFF_CHECK_STEP = $(call HANDOFF_GRADE_SDC_STEP,$(1),$(2)) && $(call HANDOFF_FLAT_SDC,$(1),$(2)) && \
    $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_FLAT,$(1),$(corner),$(2)) && \
    $(call HANDOFF_IN_CONTEXT,$(1),$(corner),$(2)) &&) $(call HANDOFF_MODEL_CHECK,$(1),$(2))

# Port slacks of one mode, corner and grade under the given constraints
HANDOFF_SLACKS = cd $(HANDOFF_WORK) && env -u SCAN_CONTROLS_FREE ODB=$(HANDOFF_ODB) LIBERTY="$(LIBERTY_$(2))" \
    SPEF=$(call HANDOFF_SPEF,$(2)) SDC=$(3) REPORT=$(call HANDOFF_GRADE_WORK,$(5))/slacks_$(1)_$(2)_$(4).tsv \
    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/handoff/port_slacks.tcl

# The block's side of a grade is the mode's constraints at its period
HANDOFF_BLOCK_SLACKS      = $(call HANDOFF_SLACKS,$(1),$(2),$(call HANDOFF_GRADE_SDC,$(1),$(3)),block,$(3))
HANDOFF_STANDALONE_SLACKS = $(call HANDOFF_SLACKS,$(1),$(2),$(call HANDOFF_STANDALONE,$(1),$(2),$(3)),standalone,$(3))

HANDOFF_PESSIMISM = $(PYTHON) $(PROJECT_DIR)/scripts/sdc_pessimism.py \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--case $(mode) $(corner) \
    $(call HANDOFF_GRADE_WORK,$(1))/slacks_$(mode)_$(corner)_block.tsv \
    $(call HANDOFF_GRADE_WORK,$(1))/slacks_$(mode)_$(corner)_standalone.tsv))

HANDOFF_PESSIMISM_STEP = $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_GRADE_SDC_STEP,$(mode),$(1)) && \
    $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_BLOCK_SLACKS,$(mode),$(corner),$(1)) && \
    $(call HANDOFF_STANDALONE_SLACKS,$(mode),$(corner),$(1)) &&)) $(call HANDOFF_PESSIMISM,$(1))

# The abstract against the outline of DIE_AREA in the layout settings and
# the signal pins of the layout's pin file, and the supply pins. The
# product's outline and pins are frozen since release 1.0; the
# derivative's outline is also held to its slot.
ifeq ($(VARIANT),compact)
HANDOFF_SLOT = --slot 1980.00 1980.00
endif
# The low-power derivative takes its outline from config.mk.
HANDOFF_OUTLINE_CONFIG = $(if $(filter lp,$(VARIANT)),$(PROJECT_DIR)/flow/config.mk,$(CONFIG))
HANDOFF_ABSTRACT_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/abstract_check.py --lef $(HANDOFF_DIR)/lef/$(TOP).lef \
    --top $(TOP) --config $(HANDOFF_OUTLINE_CONFIG) --pins $(PIN_POSITIONS) --def $(HANDOFF_DEF) $(HANDOFF_SLOT) \
    --power $(HANDOFF_POWER_PINS) --ground $(HANDOFF_GROUND_PINS)

# Supply pins of the abstract against those of the last release, each
# difference listed (flow/handoff/supply_pins_*_1.6.txt, generated by
# scripts/supply_pins.py --write from the abstracts of runs handoff-14
# and handoff-15; the 1.5 tables, of handoff-10 and handoff-11, stay for
# release 1.6)
SUPPLY_REFERENCE    ?= 1.6
HANDOFF_SUPPLY_NOTE  = supply pins against those of release $(SUPPLY_REFERENCE)
HANDOFF_SUPPLY_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/supply_pins.py --lef $(HANDOFF_DIR)/lef/$(TOP).lef \
    --nets $(HANDOFF_POWER_PINS) $(HANDOFF_GROUND_PINS) \
    --reference $(PROJECT_DIR)/flow/handoff/supply_pins_$(VARIANT)_$(SUPPLY_REFERENCE).txt

# The low-power derivative's abstract is held to the product's by the pin
# check (footprint, signal pins, full-height supply straps), which lists
# its short straps as its difference.
ifeq ($(VARIANT),lp)
HANDOFF_SUPPLY_NOTE  = footprint, signal pins and full-height supply straps against the product's abstract
HANDOFF_SUPPLY_CHECK = $(call PIN_ABSTRACT,$(TOP)) && $(PYTHON) $(PROJECT_DIR)/scripts/pin_check.py \
    --config $(PROJECT_DIR)/flow/config.mk --product $(PIN_CHECK_PRODUCT) --derivative $(HANDOFF_DIR)/lef/$(TOP).lef
endif

HANDOFF_MANIFEST = $(PYTHON) $(PROJECT_DIR)/scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --steps $(HANDOFF_STEPS) \
    --run $(HANDOFF_RUN) --project $(PROJECT_DIR) --source $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) \
    --out $(HANDOFF_DIR)/manifest.toml

# ----------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------

.PHONY: handoff

# The views are built first. The checks of the parasitics, the abstract,
# the models and the stand-alone constraints fail the target last, once
# the manifest is written.
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the layout run, as in HANDOFF_RUN=final-4"; exit 1; }
	@test -f "$(HANDOFF_ODB)" -a -f "$(HANDOFF_DEF)" -a -f "$(HANDOFF_GDS)" || \
	  { echo "handoff: no 6_final.odb, final.def and final.gds in $(HANDOFF_SOURCE)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef cells check work logs) \
	  $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HANDOFF_DIR)/,sdc/$(grade) check/$(grade) logs/$(grade)) \
	  $(call HANDOFF_GRADE_WORK,$(grade)))

	@echo "handoff: GDS, abstract, netlists and parasitics"
	@$(call handoff_note,gds/$(TOP).gds,GDS of the final layout as sign-off read it,$(HANDOFF_COPY_GDS))
	@$(HANDOFF_COPY_GDS)
	@$(call handoff_note,lef/$(TOP).lef,LEF abstract,$(HANDOFF_VIEWS))
	@$(call handoff_note,netlist/$(TOP).v,final netlist with every cell,$(HANDOFF_VIEWS))
	@$(call handoff_note,netlist/$(TOP)_logic.v,final netlist without physical-only cells,$(HANDOFF_VIEWS))
	@$(call handoff_quiet,$(HANDOFF_VIEWS),views)
	@$(call handoff_note,check/abstract.txt,LEF abstract against the outline and signal pins of release 1.2,$(HANDOFF_ABSTRACT_CHECK))
	@$(call handoff_note,check/supply_pins.txt,$(HANDOFF_SUPPLY_NOTE),$(HANDOFF_SUPPLY_CHECK))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_note,spef/$(TOP)_$(corner).spef,parasitics of the $(corner) corner,$(HANDOFF_PARASITICS)) &&) true
	@$(call handoff_quiet,$(HANDOFF_PARASITICS),parasitics)
	@$(call handoff_note,check/parasitics.txt,SPEFs read back by the timer,$(HANDOFF_SPEF_CHECK))
	@$(HANDOFF_SPEF_CHECK) > $(HANDOFF_DIR)/check/parasitics.txt

	@echo "handoff: timing models at $(CLK_PERIOD) ns, for every grade"
	@$(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_MODEL_SDC,$(mode)) &&) true
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_note,lib/$(TOP)_$(mode)_$(corner).lib,Liberty timing model of the $(mode) mode at the $(corner) corner for every grade,$(call HANDOFF_MODEL_STEP,$(mode),$(corner))) &&)) true
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_quiet,$(call HANDOFF_MODEL,$(mode),$(corner)),model_$(mode)_$(corner)) &&)) true

	@echo "handoff: constraints of each grade"
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(call handoff_quiet,$(call HANDOFF_GRADE_SDC_STEP,$(mode),$(grade)),$(grade)/grade_sdc_$(mode)) &&)) true
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(call handoff_note,sdc/$(grade)/$(TOP)_$(mode)_model.sdc,clocks and crossing bounds of the $(mode) models for grade $(grade) ($(HANDOFF_PERIOD_$(grade)) ns),$(call HANDOFF_CHIP_SDC_STEP,$(mode),$(grade))) &&)) true
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(call handoff_quiet,$(call HANDOFF_CHIP_CONSTRAINTS,$(mode),$(grade)),$(grade)/model_sdc_$(mode)) &&)) true
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_note,sdc/$(grade)/$(TOP)_$(mode)_$(corner).sdc,$(mode) constraints for the $(corner) corner for grade $(grade) ($(HANDOFF_PERIOD_$(grade)) ns),$(call HANDOFF_SDC_STEP,$(mode),$(corner),$(grade))) &&))) true
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_quiet,$(call HANDOFF_SDC,$(mode),$(corner),$(grade)),$(grade)/sdc_$(mode)_$(corner)) &&))) true

	@echo "handoff: approved cells"
	@$(call handoff_note,cells/*.txt,approved cell lists and the cells removed by each rule,$(HANDOFF_CELLS))
	@$(call handoff_note,cells/cell_review.tsv,verdict on each library cell,$(HANDOFF_CELLS))
	@$(call handoff_note,cells/approved_cells.py,script that derives the lists,$(HANDOFF_CELLS))
	@$(call handoff_quiet,$(HANDOFF_CELLS),cells)

	@echo "handoff: flat timing, model check and stand-alone pessimism of each grade"
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_FLAT_SDC,$(mode),$(grade)) &&)) true
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_quiet,$(call HANDOFF_FLAT,$(mode),$(corner),$(grade)),$(grade)/flat_$(mode)_$(corner)) && \
	  $(call handoff_quiet,$(call HANDOFF_IN_CONTEXT,$(mode),$(corner),$(grade)),$(grade)/context_$(mode)_$(corner)) &&))) true
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(call handoff_note,check/$(grade)/model_check_$(mode).txt,$(mode) models against flat timing for grade $(grade) ($(HANDOFF_PERIOD_$(grade)) ns),$(call HANDOFF_CHECK_STEP,$(mode),$(grade))) &&)) true
	@$(foreach grade,$(HANDOFF_GRADES),$(call handoff_note,check/$(grade)/standalone_sdc.txt,stand-alone constraints against the block's at every port for grade $(grade) ($(HANDOFF_PERIOD_$(grade)) ns),$(call HANDOFF_PESSIMISM_STEP,$(grade))) &&) true
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_quiet,$(call HANDOFF_BLOCK_SLACKS,$(mode),$(corner),$(grade)),$(grade)/slacks_$(mode)_$(corner)_block) && \
	  $(call handoff_quiet,$(call HANDOFF_STANDALONE_SLACKS,$(mode),$(corner),$(grade)),$(grade)/slacks_$(mode)_$(corner)_standalone) &&))) true
	@status=0; \
	  $(HANDOFF_ABSTRACT_CHECK) > $(HANDOFF_DIR)/check/abstract.txt 2>&1 || status=1; \
	  $(HANDOFF_SUPPLY_CHECK) > $(HANDOFF_DIR)/check/supply_pins.txt 2>&1 || status=1; \
	  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
	    { $(call HANDOFF_MODEL_CHECK,$(mode),$(grade)) > $(HANDOFF_DIR)/check/$(grade)/model_check_$(mode).txt 2>&1 || status=1; };) \
	    $(call HANDOFF_PESSIMISM,$(grade)) > $(HANDOFF_DIR)/check/$(grade)/standalone_sdc.txt 2>&1 || status=1;) \
	  grep -q '^parasitics: PASS' $(HANDOFF_DIR)/check/parasitics.txt || status=1; \
	  $(HANDOFF_MANIFEST) || status=2; \
	  cat $(HANDOFF_DIR)/check/parasitics.txt $(HANDOFF_DIR)/check/abstract.txt $(HANDOFF_DIR)/check/supply_pins.txt; \
	  $(foreach grade,$(HANDOFF_GRADES),echo; echo "handoff: grade $(grade), core clock period $(HANDOFF_PERIOD_$(grade)) ns"; \
	    cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/check/$(grade)/model_check_$(mode).txt) \
	    $(HANDOFF_DIR)/check/$(grade)/standalone_sdc.txt;) \
	  exit $$status

# ----------------------------------------------------------------
# Pin check of the low-power derivative
# ----------------------------------------------------------------

.PHONY: pin-abstracts pin-check pin-check-planted

# Abstracts of the product and of the low-power derivative, written from
# each layout's final database by the hand-off's own step, whatever
# VARIANT is. The hand-off runs the check on its own abstracts.
PIN_CHECK_PRODUCT    ?= $(PROJECT_DIR)/build/$(TOP)/pin_check/$(TOP).lef
PIN_CHECK_DERIVATIVE ?= $(PROJECT_DIR)/build/$(TOP)_lp/pin_check/$(TOP).lef
PIN_ABSTRACT = layout=$$(realpath $(PROJECT_DIR)/build/$(1)) && mkdir -p $$layout/pin_check && cd $$layout/pin_check && \
    env ODB=$$layout/layout/results/ihp-sg13g2/$(TOP)/base/6_final.odb LEF=$$layout/pin_check/$(TOP).lef \
    NETLIST=$$layout/pin_check/$(TOP).v LOGIC_NETLIST=$$layout/pin_check/$(TOP)_logic.v \
    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/handoff/views.tcl > $$layout/pin_check/views.log 2>&1 \
    || { tail -5 $$layout/pin_check/views.log; exit 1; }

pin-abstracts:
	@$(call PIN_ABSTRACT,$(TOP))
	@$(call PIN_ABSTRACT,$(TOP)_lp)

# The derivative shares the product's outline and core, so the product's
# CORE_AREA decides which supply shapes are full-height straps.
pin-check: $(if $(filter command line,$(origin PIN_CHECK_DERIVATIVE)),,pin-abstracts)
	@for lef in $(PIN_CHECK_PRODUCT) $(PIN_CHECK_DERIVATIVE); do \
	  test -f $$lef || { echo "pin-check: FAIL, no abstract $$lef (make handoff of that layout)"; exit 1; }; \
	done
	@$(PYTHON) $(PROJECT_DIR)/scripts/pin_check.py --config $(PROJECT_DIR)/flow/config.mk \
	  --product $(PIN_CHECK_PRODUCT) --derivative $(PIN_CHECK_DERIVATIVE)

# A copy of the product's abstract stands in for the derivative, with
# cell_const[0] (Metal3, west edge) one track of 0.42 um up. The check
# must fail on that pin and on nothing else.
pin-check-planted: $(if $(filter command line,$(origin PIN_CHECK_PRODUCT)),,pin-abstracts)
	@test -f $(PIN_CHECK_PRODUCT) || { echo "pin-check-planted: FAIL, no abstract $(PIN_CHECK_PRODUCT)"; exit 1; }
	@dir=$(PROJECT_DIR)/build/$(TOP)_lp/pin_check; pin='cell_const[0]'; mkdir -p $$dir; \
	  awk -v pin="$$pin" '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && $$1 == "RECT" { printf "        RECT  %s %.3f %s %.3f ;\n", $$2, $$3 + 0.42, $$4, $$5 + 0.42; moved++; next } \
	    $$1 == "END" && $$2 == pin { inside = 0 } { print } END { exit moved != 1 }' \
	    $(PIN_CHECK_PRODUCT) > $$dir/planted.lef || \
	    { echo "pin-check-planted: FAIL, $$pin has not one rectangle to move"; exit 1; }; \
	  $(PYTHON) $(PROJECT_DIR)/scripts/pin_check.py --config $(PROJECT_DIR)/flow/config.mk \
	    --product $(PIN_CHECK_PRODUCT) --derivative $$dir/planted.lef > $$dir/planted.txt; status=$$?; \
	  grep -v '^PASS' $$dir/planted.txt; \
	  failed=$$(grep -c '^FAIL' $$dir/planted.txt); \
	  named=$$(awk -v pin="$$pin" '$$1 == "FAIL" && $$2 == "pin" && $$3 == pin' $$dir/planted.txt | wc -l); \
	  if [ $$status -eq 1 ] && [ $$failed -eq 1 ] && [ $$named -eq 1 ]; then \
	    echo "pin-check-planted: PASS, the check failed on $$pin alone"; \
	  else echo "pin-check-planted: FAIL, exit status $$status, $$failed FAIL lines, $$named on $$pin"; exit 1; fi
