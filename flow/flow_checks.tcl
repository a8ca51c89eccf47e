# ----------------------------------------------------------------
# flow_checks.tcl
# Placed design held to constraints, macros and supplies
# ----------------------------------------------------------------

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "FAIL $text"
}

read_db $::env(RESULTS_DIR)/3_place.odb
foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Constraints: every query matches, every endpoint is timed
# ----------------------------------------------------------------

# The queries are made strict while the constraints are read, so that a
# name that matches nothing stops the flow instead of passing as a warning.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::loose_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::loose_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraint query matches nothing: QUERY $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(PROJECT_DIR)/constraints/func.sdc} message]} {
  fail "constraints: $message"
}
foreach query $queries {
  rename $query {}
  rename ::loose_$query $query
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

sta::with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
if {[regexp -nocase {warning|error} $setup_report]} {
  fail "constraints: check_setup reports unconstrained or unclocked objects"
}

# ----------------------------------------------------------------
# Macros: placed, fixed, inside the core, N or FS, no overlap
# ----------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient], not N or FS"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set step [[[ord::get_db] getTech] getManufacturingGrid]
  if {$step > 0 && ([$box xMin] % $step || [$box yMin] % $step)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
# Eight SRAMs of one macro, or of two in the low-power derivative
set expected [expr {[llength [lsearch -all -regexp [lmap inst $macros { $inst getName }] {u_macro_[01]$}]] ? 16 : 8}]
if {[llength $macros] != $expected} {
  fail "found [llength $macros] macros, expected $expected"
}

# ----------------------------------------------------------------
# Supplies: every supply pin on its net, each net one connected grid
# ----------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} { puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply net $net is missing"
  } elseif {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    fail "supply net $net is not one connected grid: $connected"
  }
}

# ----------------------------------------------------------------
# Timing at placement, slow corner
# ----------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

if {[llength $failures]} {
  puts "flow_checks: FAIL [llength $failures] problems"
  exit 1
}
puts "flow_checks: PASS"
