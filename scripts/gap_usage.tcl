# ----------------------------------------------------------------
# gap_usage.tcl
# Global route usage of the column gap
# ----------------------------------------------------------------
#
# Run in the router's session with ODB (the database after global
# routing) and REPORT in the environment. The router keeps a capacity
# and a usage for each gcell and layer, blocked tracks counted as used.
# For each gcell column that the gap between the macro columns touches,
# the report gives the most used gcell of the vertical layers inside the
# macro stack, and at its end the worst gcell of the whole gap.

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "gap_usage: FAIL, the database holds no global route grid"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Gap and stack
# ----------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
if {[llength $macros] != 8} {
  puts "gap_usage: FAIL, [llength $macros] macros, expected 8"
  exit 1
}
set west_edges [lsort -integer [lmap box $macros { $box xMax }]]
set east_edges [lsort -integer [lmap box $macros { $box xMin }]]
set gap_x0  [lindex $west_edges 0]
set gap_x1  [lindex $east_edges end]
set stack_y0 [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]
if {$gap_x1 <= $gap_x0} {
  puts "gap_usage: FAIL, no gap between the macro columns"
  exit 1
}

# ----------------------------------------------------------------
# Usage
# ----------------------------------------------------------------

set layers {}
foreach name {Metal2 Metal4} {
  lappend layers [$tech findLayer $name]
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set report [open $::env(REPORT) w]
puts $report [format "column gap %.2f to %.2f um, stack %.2f to %.2f um, vertical layers Metal2 and Metal4" \
  [expr {$gap_x0 / double($dbu)}] [expr {$gap_x1 / double($dbu)}] \
  [expr {$stack_y0 / double($dbu)}] [expr {$stack_y1 / double($dbu)}]]
set worst {}
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
  set x0 [lindex $xs $column]
  set x1 [lindex $xs [expr {$column + 1}]]
  if {$x1 <= $gap_x0 || $x0 >= $gap_x1} continue
  set column_worst {}
  set full 0
  set counted 0
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y0 [lindex $ys $row]
    if {$y0 < $stack_y0 || $y0 >= $stack_y1} continue
    set used 0
    set capacity 0
    foreach layer $layers {
      set used     [expr {$used + [$grid getUsage $layer $column $row]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
    }
    if {$capacity <= 0} continue
    set share [expr {double($used) / $capacity}]
    incr counted
    if {$used >= $capacity} {
      incr full
    }
    if {$column_worst eq "" || $share > [lindex $column_worst 0]} {
      set column_worst [list $share $y0 $used $capacity]
    }
  }
  if {$column_worst eq ""} continue
  lassign $column_worst share y0 used capacity
  set whole [expr {$x0 >= $gap_x0 && $x1 <= $gap_x1 ? "whole" : "cut by a macro"}]
  puts $report [format "gcells %8.2f to %8.2f um (%s): most used at y = %8.2f um, %d of %d tracks (%.0f%%), %d of %d gcells full" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $whole [expr {$y0 / double($dbu)}] \
    [expr {round($used)}] [expr {round($capacity)}] [expr {100 * $share}] $full $counted]
  if {$worst eq "" || $share > [lindex $worst 0]} {
    set worst [list $share $x0 $y0 $used $capacity]
  }
}
if {$worst eq ""} {
  puts "gap_usage: FAIL, no gcell of the gap has capacity"
  exit 1
}
lassign $worst share x0 y0 used capacity
puts $report [format "worst gcell of the gap: %d of %d tracks (%.0f%%) at (%.2f, %.2f) um" \
  [expr {round($used)}] [expr {round($capacity)}] [expr {100 * $share}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
close $report
