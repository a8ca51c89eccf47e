# ----------------------------------------------------------------
# post_cts.tcl
# Leaf sizes, branch balance, port budgets and repair
# ----------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# ----------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------

# Placement repairs the read data against ideal clocks, before the tree
# clocks the macros ahead of their capture registers, and buffers nets
# that the registers at the macro pins need no buffer for. Those buffers
# cost 0.11 ns each on the longest path of the block, so they go.
proc buffers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[buffers_behind [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set read_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend read_buffers {*}[buffers_behind [$iterm getNet]]
    }
  }
}
# An empty list would take out every buffer, the clock trees' too
if {[llength $read_buffers]} {
  remove_buffers {*}$read_buffers
}

# The macros' Liberty gives their read data pins a capacitance limit of
# 6.4e-14 pF, which no load meets, so every later repair would buffer
# these nets again. They are kept as they are from here on.
foreach macro [get_cells -hierarchical * -filter "is_memory"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    set_dont_touch [get_nets -of_objects $pin]
  }
}
puts "post_cts: [llength $read_buffers] buffers taken off the SRAM read data"

# ----------------------------------------------------------------
# Leaf buffer sizes
# ----------------------------------------------------------------

# The builder can leave more loads than the fanout limit on the net of a
# large bank's branch buffer (506 registers, 10 loads). The net is split
# here, before the groups are balanced, by a copy of that buffer. Split
# in the ECO stage by a buffer behind it, it put that bank 0.1 ns behind
# every other group.
split_clock_nets 8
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

# A layout with setup slack to spare gives it back for area before the
# repair, which then restores hold and any setup it took. A round can
# take back its first moves whole, so a second round starts from what
# the first one left.
if {[env_var_exists_and_non_empty CTS_RECOVER_POWER]} {
  for {set round 0} {$round < $::env(CTS_RECOVER_ROUNDS)} {incr round} {
    repair_timing -recover_power $::env(CTS_RECOVER_POWER) -setup_margin $::env(CTS_RECOVER_MARGIN)
  }
}
repair_timing_helper
# The tree builder gives every tied SRAM pin a tie cell of its own again
# (tools/README.rst), so the tie cells are shared once more.
source [file join [file dirname [info script]] tie_share.tcl]
detailed_placement
