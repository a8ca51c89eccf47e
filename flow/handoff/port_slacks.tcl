# ----------------------------------------------------------------
# port_slacks.tcl
# Worst slack at each port, one mode and corner
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, LIBERTY, SPEF, SDC and REPORT in
# the environment. The SDC is either the committed one of the mode or a
# stand-alone view, so that scripts/sdc_pessimism.py can set them side by
# side.

source [file join [file dirname [info script]] layout.tcl]

set report [open $::env(REPORT) w]
puts $report "port\tdirection\tside\tslack"
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set slacks [lmap end $ends { get_property $end slack }]
    if {[llength $slacks] == 0} continue
    foreach slack $slacks {
      if {![string is double -strict $slack]} {
        error "port_slacks.tcl: $name has a $side path without a slack"
      }
    }
    puts $report [format "%s\t%s\t%s\t%.6f" $name $direction $side [tcl::mathfunc::min {*}$slacks]]
  }
}
close $report
