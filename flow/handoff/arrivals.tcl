# ----------------------------------------------------------------
# arrivals.tcl
# Reference registers of the port budgets, one mode and corner
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, LIBERTY, SPEF, SDC and REPORT in
# the environment. The SDC is the committed one of the mode, read as
# sign-off reads it. For each clock the report gives the register that
# at_mean_arrival chooses, with its early and late clock arrival.

source [file join [file dirname [info script]] layout.tcl]

set report [open $::env(REPORT) w]
puts $report "clock\tregister\tearly\tlate\tmean"
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "arrivals.tcl: at_mean_arrival gave no register for $clock: $words"
  }
  set pin [lindex $words $at+1]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value]} {
      error "arrivals.tcl: no clock arrival at [get_full_name $pin]"
    }
  }
  puts $report [format "%s\t%s\t%.4f\t%.4f\t%.4f" $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}
close $report
