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
# columns (plan, sections 11 and 13). The gap runs from 849.76 to
# 900.00 um: its east edge stands on the 7.2 um grid of the global
# router's cells and its west edge 0.16 um past it, the nearest on the
# site grid, since gcells cut by a macro edge lost most of their
# capacity. At 57.44 um the VSS strap at 905.88 um stood inside its east
# edge. The stack stands 1,750 um high at the south-west of the core and
# leaves a west column of 55.2 um, a north band of 193 um and an east
# column of 285 um.
export MACRO_ROWS = 55.2 50.24 180.0 40.0

# Straps at 74.4 um from 3 um: VSS at the offset and VDD half a pitch
# on, so that a strap of each supply feeds the west column. One VDD strap
# stands in the gap (868.68 um), where the gap's lack of rows leaves it
# without via stacks.
export PDN_CORE_STRAPS = 74.4 3.0

# Gcell rows above the stack kept free of cells. Above a mouth of two
# rows the VDD strap in the gap took via stacks at every rail, and the
# loop's latched settings registers stood over it: three gcells of the
# gap check's window, which reaches twelve rows above the stack, at 93%
# to 97% (layout compact-23). A mouth of twelve rows keeps the gap's
# column free of rows through the whole window (60%, compact-24).
export GAP_MOUTH_ROWS = 12

# Pins on the product's edges in the product's order
# (scripts/pin_derive.py)
export PIN_POSITIONS = $(FLOW_DIR)/pin_positions_compact.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

# With the release 1.10 RTL the tree stage's recovery took back its
# sizing and buffer moves whole, and the layout came to 423,933 um2.
# After detailed placement, half of the paths with slack above
# PLACE_RECOVER_MARGIN (ns) give it back for cell area.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_recover.tcl
export PLACE_RECOVER_POWER   = 50
export PLACE_RECOVER_MARGIN  = 1.0

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# At 9.708 ns the derivative keeps about 1.5 ns of setup slack after the
# tree. Before the tree stage's repair, half of the paths with slack
# above CTS_RECOVER_MARGIN (ns) give it back for cell area: with the
# release 1.8 RTL the repair had kept 230 more rebuffering cells than in
# release 1.7, and the layout came to 422,922 um2. Recovering all of it
# at 0.8 ns overflowed global routing by 2 tracks.
export CTS_RECOVER_POWER  = 50
export CTS_RECOVER_MARGIN = 1.0
export CTS_RECOVER_ROUNDS = 2

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# The derivative's gap routes with timing weights; without them its
# 43.04 um gap of release 1.4 overflowed by 57 tracks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# The derivative meets setup by more than 1.4 ns at global route, and
# the stage's repair only spent area there (242 buffers and 147 resized
# cells with no violation, run signoff-16), so it is left out. Slew,
# capacitance and hold are repaired on extracted wires in the ECO.
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------
# ECO
# ----------------------------------------------------------------

# The first ECO round reads its root delay cells without wires, which
# left reg_clk at 2.662 to 2.716 ns on sign-off's parasitics against its
# own 2.546 to 2.596 ns (compact-24). The second round moves root cells
# by their routed delays instead: 2.463 to 2.516 ns (compact-26).
export ECO_ROOT_RECENTRE = 1
