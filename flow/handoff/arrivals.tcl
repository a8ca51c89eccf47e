# ----------------------------------------------------------------
# arrivals.tcl
# Reference registers of the port budgets, one mode and corner
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, LIBERTY, SPEF, SDC, REPORT and
# CREDITS in the environment. The SDC is the committed one of the mode,
# read as sign-off reads it. For each clock the report gives the register
# that at_mean_arrival chooses, with its early and late clock arrival, and
# the credit that the timer's pessimism removal gives at the last pin of
# the tree that every register launching an output shares with it. The
# credits file gives the same for each output alone, from the registers
# that launch it.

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

# Removal at a pin of the tree on the rising edge, which launches at the
# registers and captures at the reference. A register clocked on the
# falling edge earns none, because what the timer removes between edges
# of opposite sense depends on its mode of pessimism removal.
proc pin_credit {name clocked registers} {
  foreach register $registers {
    if {![dict get $clocked [get_full_name $register]]} {
      return 0.0
    }
  }
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "arrivals.tcl: $name names [llength $pin] pins"
  }
  return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
}

# Deepest pin of the reference path that every register of the list
# shares, or none
proc shared_pin {reference_path registers} {
  set shared $reference_path
  foreach register $registers {
    set path [tree_path $register]
    set shared [lmap item $shared { expr {$item in $path ? $item : [continue]} }]
  }
  return [lindex $shared 0]
}

set report [open $::env(REPORT) w]
puts $report "clock\tregister\tearly\tlate\tmean\tcredit"
set credits [open $::env(CREDITS) w]
puts $credits "port\tclock\tcredit\tpin"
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
  set reference_path [tree_path $pin]

  set clocked [dict create]
  foreach register [all_registers -clock_pins -clock $clock] {
    dict set clocked [get_full_name $register] 0
  }
  foreach register [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    dict set clocked [get_full_name $register] 1
  }

  # Without launching registers, or with none of the tree shared, no credit
  set credit 0.0
  set launching [port_register_pins $clock $outputs]
  set common [shared_pin $reference_path $launching]
  if {[llength $launching] && $common ne ""} {
    set credit [pin_credit $common $clocked $launching]
  }
  puts $report [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock] $credit]

  # Credit of each output launched on this clock. An output that a
  # register of another clock also reaches gets none, because the timer
  # removes nothing on a path between two clocks.
  foreach port $outputs {
    set registers {}
    set foreign 0
    foreach start [get_fanin -to [get_ports $port] -startpoints_only] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
      if {[dict exists $clocked [get_full_name $start]]} {
        lappend registers $start
      } else {
        set foreign 1
      }
    }
    if {![llength $registers]} continue
    set common [shared_pin $reference_path $registers]
    if {$foreign || $common eq ""} {
      puts $credits [format "%s\t%s\t%.4f\t-" $port $clock 0.0]
      continue
    }
    puts $credits [format "%s\t%s\t%.4f\t%s" $port $clock [pin_credit $common $clocked $registers] $common]
  }
}
close $credits
close $report
