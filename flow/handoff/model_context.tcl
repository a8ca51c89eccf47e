# ----------------------------------------------------------------
# model_context.tcl
# Crossing inputs timed on the model in a netlist
# ----------------------------------------------------------------
#
# Run in the router's session with MODEL, NETLIST, TOP, CONSTRAINTS,
# FLAT and REPORT in the environment. The model is placed alone in a
# netlist whose ports are those of the block, the model SDC is read, and
# each crossing input of the flat report is timed by the timer as the
# chip times it: the required time less the data delay.

read_liberty $::env(MODEL)

# Wrapper with the block's ports, taken from the final netlist
set input [open $::env(NETLIST)]
set text [read $input]
close $input
set start [string first "module $::env(TOP)" $text]
set end [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
  error "model_context.tcl: no module $::env(TOP) in $::env(NETLIST)"
}
set declarations {}
set names {}
foreach {match direction range name} [regexp -all -inline -line \
    {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} [string range $text $start $end]] {
  lappend declarations "  $direction $range $name;"
  lappend names $name
}
if {[llength $names] == 0} {
  error "model_context.tcl: no ports found in $::env(NETLIST)"
}
set wrapper [file join [pwd] context_$::env(TOP).v]
set output [open $wrapper w]
puts $output "module context ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $::env(TOP) block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $output "endmodule"
close $output

read_verilog $wrapper
link_design context
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# Crossing rows of the flat report: port, edge, capture and launch clock
set crossings {}
set input [open $::env(FLAT)]
foreach line [split [read $input] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "crossing"} {
    lappend crossings [lrange $fields 1 4]
  }
}
close $input

set report [open $::env(REPORT) w]
puts $report "port\tedge\tclock\tlaunch\tvalue"
foreach crossing $crossings {
  lassign $crossing port edge clock launch
  set_input_delay 0 -clock [get_clocks $launch] [get_ports $port]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
  if {[llength $ends] == 0} {
    puts $report [format "%s\t%s\t%s\t%s\t" $port $edge $clock $launch]
    continue
  }
  # One path for each path group, the worst of them binding
  set end [lindex [lsort -real -index 1 [lmap path $ends { list $path [get_property $path slack] }]] 0 0]
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set value [expr {[get_property $end required] - ([get_property $end arrival] - $start)}]
  puts $report [format "%s\t%s\t%s\t%s\t%.6f" $port $edge $clock $launch $value]
}
close $report
