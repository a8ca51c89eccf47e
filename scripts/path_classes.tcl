# ----------------------------------------------------------------
# path_classes.tcl
# Worst setup path of each path class, one corner
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, CORNER, LIBERTY, SDC, PARASITICS
# (placement or a SPEF file) and REPORT in the environment. Functional
# mode, scan controls held at 0. A class that matches no path fails.

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}

# ----------------------------------------------------------------
# Classes
# ----------------------------------------------------------------

proc registers_named {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

set macros      [get_cells -hierarchical * -filter "is_memory"]
set macro_clock [get_pins -of_objects $macros -filter "name == A_CLK"]
set macro_in    {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_name $pin] ne "A_CLK"} {
    lappend macro_in $pin
  }
}
set capture     [registers_named {u_buffer_?.g_bank*capture_q*}]
set clipper     [registers_named {u_clipper.*}]
set bist        [registers_named {u_bist.*}]
set buffers     [registers_named {u_buffer_?.*}]
set requesters  [concat [registers_named {u_loop.*}] [registers_named {u_projector.*}] \
                   [registers_named {u_mapper.*}]]
set projector   [registers_named {u_projector.*}]
set mapper      [registers_named {u_mapper.*}]
set mapper_ends $mapper
foreach cell [get_cells -hierarchical u_mapper*u_icg] {
  lappend mapper_ends [get_pins -of_objects $cell -filter "name == GATE"]
}

set classes [list \
  sram_read       [list -from $macro_clock] \
  sram_in         [list -to $macro_in] \
  buffer_read     [list -from $capture] \
  clipper         [list -from $clipper -to $clipper] \
  bist_compare    [list -from $capture -to $bist] \
  bist_requests   [list -from $bist -to $buffers] \
  buffer_requests [list -from $requesters -to $buffers] \
  projector       [list -from $projector -to $projector] \
  mapper          [list -from [all_registers -clock_pins] -to $mapper_ends] \
  loop_in         [list -from [get_ports loop_*]] \
  loop_out        [list -to [get_ports loop_*]] \
  cell_in         [list -from [get_ports cell_*]] \
  cell_out        [list -to [get_ports cell_*]] \
  reg_to_core     [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
  core_to_reg     [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
  clk_all         [list -to [get_clocks clk]] \
]

# ----------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report [join {class slack_ns arrival_ns required_ns startpoint endpoint} "\t"]
set missing 0
foreach {name selection} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
  if {[llength $paths] == 0} {
    puts "path_classes: FAIL, class $name matches no path"
    incr missing
    continue
  }
  # one path for each path group, of which the worst counts
  set path [lindex [lsort -real -index 1 [lmap item $paths { list $item [get_property $item slack] }]] 0 0]
  set line [list $name \
    [format %.3f [get_property $path slack]] \
    [format %.3f [get_property $path arrival]] \
    [format %.3f [get_property $path required]] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts $report [join $line "\t"]
  puts [format "%-12s %8s ns  %s -> %s" $name [lindex $line 1] [lindex $line 4] [lindex $line 5]]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 {*}$selection \
    > [file rootname $::env(REPORT)]_$name.rpt
}
close $report
if {$missing > 0} {
  exit 1
}
