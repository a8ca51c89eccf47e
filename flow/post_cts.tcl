# ----------------------------------------------------------------
# post_cts.tcl
# Leaf sizes, branch balance, port budgets and repair
# ----------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# ----------------------------------------------------------------
# Leaf buffer sizes
# ----------------------------------------------------------------

estimate_parasitics -placement
size_clock_leaves $::env(CLOCK_BUFFERS) $::env(CLOCK_MAX_SLEW)

# ----------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------

# A first balance on wires estimated from the placement, so that hold
# repair works on a tree close to the final one. These estimates read the
# channels up to 0.3 ns earlier than the extracted routes, so eco.tcl
# balances again on extracted wires, both ways.
foreach clock {clk reg_clk} {
  balance_clock $clock $::env(CLOCK_BALANCE_CELLS) $::env(CLOCK_MACRO_ADVANCE) placement latest
}

# Root delays to 0.1 ns short of the port window, which eco.tcl centres
# on extracted wires
foreach {clock ports} $::clock_port_groups {
  root_delay $clock $ports [expr {[lindex $::env(CLOCK_PORT_WINDOW) 0] - 0.1}] $::env(CLOCK_BALANCE_CELLS)
}
detailed_placement

# ----------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
