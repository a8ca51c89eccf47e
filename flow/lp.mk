# ----------------------------------------------------------------
# lp.mk
# Layout settings of the low-power derivative, over config.mk
# ----------------------------------------------------------------

# The derivative keeps the product's outline, pins and core strap grid,
# and its sixteen 512x64 macros stand in eight rows of two (plan,
# section 16). It takes every setting of config.mk but those below, and
# the flow keys each stage on both files (flow.mk, VARIANT=lp).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Each SRAM's two macros face each other across a channel: macro 0 in
# the lower row, mirrored, and macro 1 above it. Rows of two SRAMs stand
# back to back. West column, column gap, channel and back-to-back gap,
# in um, as for the product. Global routing overflowed by 22 tracks in
# channels of 103.5 um and by 10 in channels of 122.4 um, where the
# buffers' capture registers and the projector meet east of the column
# gap (trials lp-2 to lp-4), and passed at 137.5 um. With the product's
# gap of 57.44 um, 53 of each gap column's gcells were over 90% (lp-7),
# so the gap takes 7.2 um of the west column and 14.4 um of the east
# one: 835.36 to 914.40 um, its edges placed on the router's grid as
# the product's are.
export MACRO_ROWS = 40.8 79.04 135.0 40.0

# The gap's wires turn into the north band above the stack. A mouth of
# two gcell rows left gcells at 97% just above it (lp-8); eight rows
# took most of them out (lp-9).
export GAP_MOUTH_ROWS = 8

# No unit regions: the compares of the memory test are placed freely.
export UNIT_REGIONS =

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

# The cells spread further over the north band and the channels, which
# took the last overflow out of channel C (trial lp-4 against lp-3).
export PLACE_DENSITY = 0.55

# The read select of each bit and the buffers before it stand beside the
# bit's pins, between the SRAM's two macros (read_select.tcl): left to
# the placer, they gathered east of the column gap, where the 128 pin
# nets of buffer B's east SRAM overflowed global routing in channel C by
# 129 tracks (layout lp-12), and with them moved it routed with none
# (trial lp-16).
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/read_select.tcl

# Before global placement each read select becomes one sg13g2_mux2_1,
# which stands FIRM beside its pins until read_select.tcl (read_mux.tcl).
# Left to the placer, the multiplexers of buffer B's east SRAM gathered
# east of the column gap, and global routing overflowed there by 136
# tracks (trial lp-20); standing at their pins they routed (lp-24).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/read_mux.tcl

# The placer's buffers and sizes are kept from its late repair pass only.
# With the multiplexers at their pins, keeping both passes left 13 tracks
# of overflow in the west column beside channel D (lp-22), the late pass
# alone none (lp-24).
export GPL_KEEP_OVERFLOW = 0.2

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# Half of the paths with slack above CTS_RECOVER_MARGIN (ns) give it back
# for cell area before the tree stage's repair, as in the compact
# derivative.
export CTS_RECOVER_POWER  = 50
export CTS_RECOVER_MARGIN = 1.0
export CTS_RECOVER_ROUNDS = 1

# A bank that the macro rows part over two or more regions gets a copy of
# its clock gate in each (gate_copies.tcl, which then runs
# clock_tree.tcl). Under one gate the far regions' branches reached their
# registers across the macro rows, up to 0.6 ns after the local groups,
# and set the aim of the balance: 2.60 ns and 320 balance cells at the
# tree stage in trial lp-22, against 2.01 ns and 96 cells with the copies
# on the same placement (lp-27), where hold also took 241 buffers fewer.
export PRE_CTS_TCL = $(FLOW_DIR)/gate_copies.tcl

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# No diodes beside the macro pins: the router's antenna repair and check
# read the pins' antenna areas from the macro LEF. The product's 1,142
# diodes would be 2,258 here, 12,291 um2 of cell area (trial lp-5).
export MACRO_PIN_DIODES = 0

# The derivative meets setup by about 0.4 ns at global route, and the
# stage's repair spent 92 buffers and 925 hold buffers that the ECO takes
# out again (trial lp-6), so it is left out, as in the compact
# derivative. Slew, capacitance and hold are repaired on extracted wires
# in the ECO.
export SKIP_INCREMENTAL_REPAIR = 1
