# ----------------------------------------------------------------
# compact.mk
# Layout settings of the compact derivative, over config.mk
# ----------------------------------------------------------------

# The derivative is the product's RTL in a square slot of 1,980 by 1,980
# um. It takes every setting of config.mk but those below, and the flow
# keys each stage on both files (flow.mk, VARIANT=compact).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Die 1,980.00 by 1,980.00 um (3,920,400 um2), on the site grid (4,125
# sites of 0.48 um) and the manufacturing grid. The core keeps the
# product's margins: 10.08 um (21 sites) at the sides, 18.90 um (5 rows)
# at the south and 18.18 um at the north:
#   core 4,083 sites (1,959.84 um) by 514 rows (1,942.92 um) = 3,807,812 um2
# With the macros' 2,111,569 um2 and the product's placed cells the
# utilization of cells and macros over the core is about 66% (plan,
# section 11).
export DIE_AREA  = 0 0 1980.00 1980.00
export CORE_AREA = 10.08 18.90 1969.92 1961.82

# The macro stack is the product's but for the gap between the macro
# columns, which the vertical wires between the channels and the north
# band need wider (plan, section 11). Its edges stand on the 7.2 um grid
# of the global router's cells (849.60 and 892.80 um), since cells cut by
# a macro edge lost most of their capacity. The stack stands 1,750 um high
# at the south-west of the core and leaves a north band of 193 um and an
# east column of 292 um.
export MACRO_ROWS = 55.2 50.24 180.0 40.0

# The product's VDD straps would stand in the wider gap, with via stacks
# to every rail across its vertical tracks. At 74.4 um from 3 um the VDD
# straps keep 12.6 um or more from the macro edges, and a strap of each
# supply feeds the west column. VSS, half a pitch on, keeps one strap in
# the gap (868.68 um).
export PDN_CORE_STRAPS = 74.4 3.0

# Pins on the product's edges in the product's order
# (scripts/pin_derive.py)
export PIN_POSITIONS = $(FLOW_DIR)/pin_positions_compact.tcl

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# The derivative's 43.04 um gap routes with timing weights; without them
# its gap overflowed by 57 tracks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
