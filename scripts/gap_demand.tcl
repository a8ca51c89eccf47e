# ----------------------------------------------------------------
# gap_demand.tcl
# Nets that global routing takes through the column gap
# ----------------------------------------------------------------
#
# Run in the router's session with ODB (the database after global
# routing) and REPORT in the environment. For every net with a guide on
# a vertical layer inside the gap between the macro columns, the report
# gives one line: the net, the gcell rows of the gap that it takes, its
# driver and the extent of its pins. scripts/gap_classes.py sorts the
# lines into classes.

read_db $::env(ODB)
set check_name gap_demand
source [file join [file dirname [info script]] gap_bounds.tcl]

# Logical ends of a net, through buffers and delay cells
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

proc net_source {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
      return "-"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return "[$inst getName]" }
    set net $next
  }
  return "-"
}

proc net_sinks {net {depth 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && $depth < 50} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[net_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks "port [$bterm getName]" }
  }
  return $sinks
}

# Units at the registers, macros and ports that a net's cone reaches,
# through combinational cells
proc is_state {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|lgcp|slgcp|sdf)} [$master getName]]}
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
  return "top"
}

proc cone_units {net direction} {
  set units {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 400} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {($direction eq "back") == ([$bterm getIoType] eq "INPUT")} { lappend units "port" }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "back" && ![$iterm isOutputSignal]} continue
      if {$direction eq "forward" && ![$iterm isInputSignal]} continue
      if {[is_state $inst]} {
        lappend units [unit_of [$inst getName]]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
        if {$direction eq "back" && [$other isInputSignal]} { lappend queue [$other getNet] }
        if {$direction eq "forward" && [$other isOutputSignal]} { lappend queue [$other getNet] }
      }
    }
  }
  return [lsort -unique $units]
}

# Guides
set report [open $::env(REPORT) w]
puts $report [format "# gap %.2f %.2f stack %.2f %.2f" [expr {$gap_x0 / double($dbu)}] [expr {$gap_x1 / double($dbu)}] \
  [expr {$stack_y0 / double($dbu)}] [expr {$stack_y1 / double($dbu)}]]
puts $report "# net\ttype\tdriver\tpins\tx_min\ty_min\tx_max\ty_max\tgap_y_min\tgap_y_max\tgap_length\tsource\tsinks\tfrom_units\tto_units"
set guided 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] > 0} { incr guided }
  set spans {}
  foreach guide $guides {
    set layer [$guide getLayer]
    if {[$layer getDirection] ne "VERTICAL"} continue
    set box [$guide getBox]
    if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} continue
    set y0 [expr {max([$box yMin], $stack_y0)}]
    set y1 [expr {min([$box yMax], $stack_y1)}]
    if {$y1 <= $y0} continue
    lappend spans [list $y0 $y1]
  }
  if {[llength $spans] == 0} continue

  # Covered length of the gap inside the stack
  set spans [lsort -integer -index 0 $spans]
  set length 0
  set last -1
  foreach span $spans {
    lassign $span y0 y1
    if {$y0 < $last} { set y0 $last }
    if {$y1 > $y0} { set length [expr {$length + $y1 - $y0}] }
    if {$y1 > $last} { set last $y1 }
  }
  set gap_y0 [lindex $spans 0 0]
  set gap_y1 [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]]

  # Driver and pin extent
  set driver "-"
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set scale [expr {1.0 / $dbu}]
  set sinks [lsort -unique [net_sinks $net]]
  puts $report [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%d %s\t%s\t%s" \
    [$net getName] [$net getSigType] $driver [llength $xs] \
    [expr {[tcl::mathfunc::min {*}$xs] * $scale}] [expr {[tcl::mathfunc::min {*}$ys] * $scale}] \
    [expr {[tcl::mathfunc::max {*}$xs] * $scale}] [expr {[tcl::mathfunc::max {*}$ys] * $scale}] \
    [expr {$gap_y0 * $scale}] [expr {$gap_y1 * $scale}] [expr {$length * $scale}] \
    [net_source $net] [llength $sinks] [join [lrange $sinks 0 3] " "] \
    [join [cone_units $net back] ","] [join [cone_units $net forward] ","]]
}
close $report
if {$guided == 0} {
  puts "gap_demand: FAIL, no net has route guides"
  exit 1
}
