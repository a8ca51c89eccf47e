# ----------------------------------------------------------------
# flat_timing.tcl
# Port timing and clock arrivals of the flat netlist, one corner
# ----------------------------------------------------------------
#
# Run in the router's session with TECH_LEF, CELL_LEFS, LIBERTY,
# NETLIST, TOP, SPEF, SDC, PORT_REGISTERS and REPORT in the environment.
# The report holds each figure that the timing model of the corner
# states, in the model's terms, for scripts/model_check.py.

source [file join [file dirname [info script]] .. clock_balance.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model's checks hold no clock uncertainty
set_clock_uncertainty 0 [all_clocks]

set report [open $::env(REPORT) w]
puts $report "kind\tname\tedge\tclock\tcheck\tvalue\tdata_slew\tclock_slew\tload"

# ----------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------

# Arrivals count from time zero and latency from the clock's edge. The
# waveform is given in seconds.
proc arrival_span {report clock name pins} {
  lassign [lmap edge [[lindex [get_clocks $clock] 0] waveform] { expr {$edge * 1e9} }] rise_edge fall_edge
  set slew [get_property [get_ports $clock] slew_max_rise]
  foreach edge {rise fall} {
    foreach side {min max} check {early late} {
      set values [lmap pin $pins { get_property $pin arrival_${side}_$edge }]
      foreach value $values {
        if {![string is double -strict $value]} {
          error "flat_timing.tcl: a register of $clock has no clock arrival"
        }
      }
      set latency [expr {[tcl::mathfunc::$side {*}$values] - [set ${edge}_edge]}]
      puts $report [format "latency\t%s\t%s\t%s\t%s\t%.6f\t\t%.6f\t" $name $edge $clock $check $latency $slew]
    }
  }
}

foreach {clock patterns} $::env(PORT_REGISTERS) {
  set sinks [all_registers -clock_pins -clock $clock]
  set registers [port_register_pins $clock $patterns]
  if {[llength $sinks] == 0 || [llength $registers] == 0} {
    error "flat_timing.tcl: no registers found on $clock"
  }
  arrival_span $report $clock sinks $sinks
  arrival_span $report $clock port_registers $registers
}

# ----------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------

# The timer gives one path for each path group, in the order of the
# groups, so the recovery path of a reset (group asynchronous) can come
# ahead of a worse clock gating check on the same clock. The model's arc
# is the worst of all checks, so the path of least slack is taken.
proc worst_path {ends} {
  set paths {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "flat_timing.tcl: a path to [get_full_name [get_property $end endpoint]] has no slack"
    }
    lappend paths [list $end $slack]
  }
  return [lindex [lsort -real -index 1 $paths] 0 0]
}

# Inputs give the setup and hold constraint of the model's terms: data
# delay from the port less the capture clock latency, plus the library
# check. Outputs give the clock-to-output arrival. Each port is timed on
# its own clock, rising and falling.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set input [expr {[get_property $port direction] eq "input"}]
  foreach clock [get_property $port clock_domains] {
    set clock_name [get_name $clock]
    set clock_slew [get_property [get_property $clock sources] slew_max_rise]
    foreach edge {rise fall} {
      foreach side {max min} {
        if {$input} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side]
        } else {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side]
        }
        if {[llength $ends] == 0} continue
        set end [worst_path $ends]
        if {[get_name [get_property $end startpoint_clock]] ne $clock_name} {
          error "flat_timing.tcl: $name is timed from another clock than $clock_name"
        }
        if {!$input && [get_name [get_property $end endpoint_clock]] ne $clock_name} {
          error "flat_timing.tcl: output $name is launched on $clock_name and captured on another clock, which the model cannot carry"
        }
        set arrival [get_property $end arrival]
        if {$input} {
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set delay [expr {$arrival - $start}]
          set required [get_property $end required]
          if {$side eq "max"} {
            set check setup
            set value [expr {$delay + [get_property $clock period] - $required}]
          } else {
            set check hold
            set value [expr {$required - $delay}]
          }
          set data_slew [get_property $port slew_max_$edge]
          puts $report [format "input\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t" $name $edge $clock_name $check $value $data_slew $clock_slew]
        } else {
          set check [expr {$side eq "max" ? "late" : "early"}]
          set load [get_property [get_nets -of_objects $port] capacitance]
          puts $report [format "output\t%s\t%s\t%s\t%s\t%.6f\t\t%.6f\t%.6f" $name $edge $clock_name $check $arrival $clock_slew $load]
        }
      }
    }
  }

  # An input that reaches registers of another clock is bound by the
  # crossing exception. The figure is the bound's required time less
  # the data delay, which the model and its constraints must give alike.
  if {!$input} continue
  set own [lmap clock [get_property $port clock_domains] { get_name $clock }]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {$clock_name in $own} continue
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay max]
      if {[llength $ends] == 0} continue
      set end [worst_path $ends]
      set launch [get_name [get_property $end startpoint_clock]]
      if {[get_name [get_property $end endpoint_clock]] ne $clock_name || $launch eq $clock_name} {
        error "flat_timing.tcl: $name reaches $clock_name by a path that does not cross"
      }
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set value [expr {[get_property $end required] - ([get_property $end arrival] - $start)}]
      set data_slew [get_property $port slew_max_$edge]
      set clock_slew [get_property [get_property $clock sources] slew_max_rise]
      puts $report [format "crossing\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t" $name $edge $clock_name $launch $value $data_slew $clock_slew]
    }
  }
}
close $report
