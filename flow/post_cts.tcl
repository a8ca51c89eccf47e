# ----------------------------------------------------------------
# post_cts.tcl
# Root delays, port budgets on the built tree, repair
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Root delays
# ----------------------------------------------------------------

# The port registers of each clock must see the insertion delay that the
# neighbours' trees are built to, which is more than this block's own
# tree needs. A chain of the delay cell ahead of the root buffer makes up
# the difference for every sink alike. It stands beside the root buffer,
# so that each cell drives a short wire and adds a steady delay. The
# chains are kept out of repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {clock count} $::env(CLOCK_ROOT_DELAY) {
  set net [[$block findBTerm $clock] getNet]
  set root [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  if {$root eq ""} {
    error "post_cts.tcl: the $clock pin drives no cell"
  }
  lassign [$root getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set cell [insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_DELAY_CELL) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay]
    set_dont_touch $cell
  }
  puts "post_cts.tcl: $count delay cells ahead of the $clock tree"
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
