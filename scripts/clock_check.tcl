# ----------------------------------------------------------------
# clock_check.tcl
# Clock insertion and skew over all sinks, one corner
# ----------------------------------------------------------------
#
# Run in an OpenROAD session with CORNER, LIBERTY, TECH_LEF, CELL_LEFS,
# DEF, SDC and REPORT in the environment, and SPEF or RCX_RULES. The
# corner decides whether the port register target applies (slow only).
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
  # Extraction annotates the timer only through a SPEF that is read back
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting RCX_RULES]
  set spef [file rootname [setting REPORT]].spef
  write_spef $spef
  read_spef $spef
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

# Registers that a port reaches or that reach a port
proc port_registers {ports} {
  set clock_pins [dict create]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
      foreach end $ends {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock==1"] {
          dict set clock_pins [get_full_name $pin] $pin
        }
      }
    } else {
      foreach start [get_fanin -to $port -startpoints_only] {
        if {[get_property $start is_port]} continue
        if {[get_property $start is_register_clock]} {
          dict set clock_pins [get_full_name $start] $start
        }
      }
    }
  }
  return [dict values $clock_pins]
}

set port_groups {
  clk     {cell_* loop_*}
  reg_clk {reg_*}
}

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

  set registers [port_registers [get_ports [dict get $port_groups $clock]]]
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
