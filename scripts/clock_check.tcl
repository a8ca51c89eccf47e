# ----------------------------------------------------------------
# clock_check.tcl
# Clock insertion and skew over all sinks, one corner
# ----------------------------------------------------------------
#
# Run in an OpenROAD session with CORNER, LIBERTY, TECH_LEF, CELL_LEFS,
# DEF, SDC and REPORT in the environment, and SPEF or EXTRACTION_RULES
# with CAP_SCALE. The corner decides whether the port register target
# applies (slow only).
# Insertion is the late arrival of the rising clock edge at a sink, with
# the derates of the constraints. Skew is the spread of those arrivals.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_check.tcl: $name is not set"
  }
  return $::env($name)
}

set corner [setting CORNER]
set report [open [setting REPORT] w]
set failures 0
proc result {ok text} {
  upvar #0 report report failures failures
  set line "[expr {$ok ? {PASS} : {FAIL}}] $text"
  puts $line
  puts $report $line
  if {!$ok} { incr failures }
}

# Limits of the specification and the integration notes
set max_insertion 2.7
set max_skew      0.6
set port_window   {2.4 2.7}

# ----------------------------------------------------------------
# Layout, libraries, constraints, parasitics
# ----------------------------------------------------------------

read_lef [setting TECH_LEF]
foreach lef [setting CELL_LEFS] {
  read_lef $lef
}
foreach liberty [setting LIBERTY] {
  read_liberty $liberty
}
read_def [setting DEF]

set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  # The kit's rules, with the corner's capacitance scaled as sign-off
  # scales it. Extraction annotates the timer only through a SPEF that
  # is read back.
  source [file join [file dirname [info script]] extraction.tcl]
  extract_scaled [setting TECH_LEF] [setting EXTRACTION_RULES] [file rootname [setting REPORT]].spef \
    [list "" [setting CAP_SCALE]]
}

# ----------------------------------------------------------------
# Sinks and their arrivals
# ----------------------------------------------------------------

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock_check.tcl: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Registers that the ports of each clock reach or that reach them, as
# the layout flow finds them
source [file join [file dirname [info script]] .. flow clock_balance.tcl]

set port_groups $::clock_port_groups

foreach clock {clk reg_clk} {
  set sinks [all_registers -clock_pins -clock $clock]
  if {[llength $sinks] == 0} {
    error "clock_check.tcl: clock $clock has no sinks"
  }
  set arrivals [lmap pin $sinks { arrival $pin }]
  lassign [spread $arrivals] early late
  set skew [expr {$late - $early}]
  result [expr {$late <= $max_insertion}] \
    [format "%s %-7s insertion %.3f to %.3f ns over %d sinks (limit %.1f)" $corner $clock $early $late [llength $sinks] $max_insertion]
  result [expr {$skew <= $max_skew}] \
    [format "%s %-7s skew %.3f ns (limit %.1f)" $corner $clock $skew $max_skew]

  set registers [port_register_pins $clock [dict get $port_groups $clock]]
  if {[llength $registers] == 0} {
    error "clock_check.tcl: no port registers found on $clock"
  }
  lassign [spread [lmap pin $registers { arrival $pin }]] early late
  set text [format "%s %-7s port registers %.3f to %.3f ns over %d" $corner $clock $early $late [llength $registers]]
  if {$corner eq "slow"} {
    lassign $port_window low high
    result [expr {$early >= $low && $late <= $high}] "$text (target $low to $high)"
  } else {
    puts $report "INFO $text"
    puts "INFO $text"
  }
}

close $report
if {$failures} {
  puts "clock_check: FAIL $failures items at $corner"
  exit 1
}
puts "clock_check: PASS at $corner"
