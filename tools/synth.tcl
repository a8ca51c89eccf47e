# ----------------------------------------------------------------
# synth.tcl
# Synthesis of the frame builder with gatesyn
# ----------------------------------------------------------------
#
# Run as: gatesyn tools/synth.tcl, with the settings below in the
# environment (tools/tools.mk sets them).

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top       [setting SYNTH_TOP]
set netlist   [setting SYNTH_NETLIST]
set reports   [setting SYNTH_REPORTS]
set stages    [setting SYNTH_STAGES]
set threads   [setting SYNTH_THREADS]
file mkdir $reports

set_thread_count $threads

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef [setting SYNTH_CELL_LEFS]
foreach liberty [setting SYNTH_LIBERTY] {
  read_liberty $liberty
}

set barred {}
set handle [open [setting SYNTH_DONT_USE]]
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} { lappend barred $line }
}
close $handle
if {[llength $barred] == 0} {
  error "synth.tcl: the dont-use list [setting SYNTH_DONT_USE] is empty"
}
set_dont_use $barred

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

read_rtl -top $top {*}[setting SYNTH_RTL]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

# The build hangs on the order in which gates are met, by some 2% of
# area either way, more than the cell-area margin of the product at its
# period; high effort also builds at medium effort and keeps the better.
synthesize -stages $stages -effort high

report_results                  > $reports/results.rpt
report_cell_usage -flat         > $reports/cells.rpt
report_design_area              > $reports/area.rpt
report_checks -path_count 20    > $reports/checks.rpt
report_check_types -violators   > $reports/violators.rpt

write_netlist -flat $netlist
