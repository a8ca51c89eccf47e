# ----------------------------------------------------------------
# arrivals.tcl
# Reference registers of the port budgets, one mode and corner
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, LIBERTY, SPEF, SDC and REPORT in
# the environment. The SDC is the committed one of the mode, read as
# sign-off reads it. For each clock the report gives the register that
# at_mean_arrival chooses, with its early and late clock arrival, and
# the credit that the timer's pessimism removal gives at the last pin of
# the tree that every register launching an output shares with it.

source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

# Pins of the tree from a register's clock pin up to the clock port. A
# cell with more than one clock input ends the walk.
proc tree_path {pin} {
  set path {}
  while {1} {
    lappend path [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    lappend path [get_full_name $driver]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[llength [get_property $input clocks]]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} break
    set pin [lindex $inputs 0]
  }
  return $path
}

set report [open $::env(REPORT) w]
puts $report "clock\tregister\tearly\tlate\tmean\tcredit"
set outputs [lmap port [all_outputs] { get_full_name $port }]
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

  # Deepest pin of the reference's path that every launching register
  # shares. Without such registers, or with none shared, no credit.
  set credit 0.0
  set launching [port_register_pins $clock $outputs]
  if {[llength $launching]} {
    set shared [tree_path $pin]
    foreach register $launching {
      set path [tree_path $register]
      set shared [lmap item $shared { expr {$item in $path ? $item : [continue]} }]
    }
    if {[llength $shared]} {
      set common [get_pins [lindex $shared 0]]
      set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
    }
  }
  puts $report [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock] $credit]
}
close $report
