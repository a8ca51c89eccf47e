# ----------------------------------------------------------------
# Makefile
# Build, test and layout targets of the frame builder
# ----------------------------------------------------------------

.DEFAULT_GOAL := help

PYTHON ?= python3

.PHONY: help tables ci

help:
	@echo "make bench          testbench runs at two lanes"
	@echo "make bench-lanes1   the same runs with the design at one lane"
	@echo "make place          synthesis, floorplan, scan and placement"
	@echo "make ci             the checks that continuous integration runs"

tables:
	$(PYTHON) scripts/gen_tables.py

include tb/bench.mk
include flow/flow.mk
