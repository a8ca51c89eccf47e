# ----------------------------------------------------------------
# layout.tcl
# Final layout loaded for timing, one corner
# ----------------------------------------------------------------

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
