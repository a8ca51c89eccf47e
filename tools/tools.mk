# ----------------------------------------------------------------
# tools.mk
# Tool names and commands of the flow
# ----------------------------------------------------------------

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------
# Tools
# ----------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ----------------------------------------------------------------
# Commands used by the flow
# ----------------------------------------------------------------

# Synthesis reads its settings from SYNTH_* in the environment.
SYNTHESIZE = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# The router takes OpenROAD's command line and Tcl, and the stock flow
# runs on it as OPENROAD_EXE.
LAYOUT_EXE = $(shell command -v $(LAYPNR))
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)

# The router's tree builder trades skew for slack unless it is bounded,
# and sizes its cells for a slew that it takes from the libraries unless
# it is given one. OpenROAD's builder has no such options, so they are
# passed here, the slew from the clock tree settings of the flow.
LAYOUT_TREE_OPTIONS = -max_skew 0.25 -apply_ndr root_only -max_slew $(call config_value,CLOCK_MAX_SLEW)

# The router's hold repair also buffers ends that already meet the
# margin unless it is told to take only the missed ones.
LAYOUT_HOLD_OPTIONS = -hold_missed_only

# The router's message for a global route that stored no overflow
# markers, which leaves an earlier route's markers in its report
ROUTE_STALE_MARKERS = GRT-1279.*stored no congestion markers

# The router's message for the overflow that a global route left over
# the adjusted capacity
ROUTE_OVERFLOW_LEFT = GRT-9010.* by ([0-9]+) tracks

# Equivalence of a netlist against the RTL, with scan held off
EQUIVALENCE = $(PYTHON) $(TOOLS_DIR)/equivalence.py --synthesis $(GATESYN) --checker $(EQCHECK)

# Simulation
SIMULATE = $(POPPY) sim


.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
