# ----------------------------------------------------------------
# gap_usage.tcl
# Global route usage of the column gap
# ----------------------------------------------------------------
#
# Run in the router's session with ODB (the database after global
# routing), REPORT and GAP_USAGE_LIMIT (percent) in the environment, and
# MAP for the picture. For each gcell column that the gap between the
# macro columns touches, the report gives the most used gcell of the
# vertical layers, and at its end the worst gcell of the whole gap.

read_db $::env(ODB)
set check_name gap_usage
source [file join [file dirname [info script]] gap_bounds.tcl]

# ----------------------------------------------------------------
# Tracks under the macros
# ----------------------------------------------------------------

# The router counts tracks that an obstruction blocks as used, so a
# gcell that a macro edge cuts reads full with no wire in it. Where a
# macro spans the gcell's height, its tracks under the macro are taken
# out of both its usage and its capacity. No gcell may show less usage
# than its blocked tracks, or the check fails, since the share would
# then read low.
set layers {}
foreach name {Metal2 Metal4} {
  lappend layers [$tech findLayer $name]
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set first_column [expr {max(0, [lsearch -sorted -integer -bisect $xs $gap_x0])}]
set last_column  [lsearch -sorted -integer -bisect $xs [expr {$gap_x1 - 1}]]

proc blocked_tracks {block layer x0 x1 y0 y1 macros} {
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    puts "gap_usage: FAIL, [$layer getName] has no tracks"
    exit 1
  }
  set count 0
  foreach x [$tracks getGridX] {
    if {$x < $x0 || $x >= $x1} continue
    foreach box $macros {
      if {[$box yMin] > $y0 || [$box yMax] < $y1} continue
      if {$x > [$box xMin] && $x < [$box xMax]} {
        incr count
        break
      }
    }
  }
  return $count
}

# ----------------------------------------------------------------
# Usage
# ----------------------------------------------------------------

# The gap is read from the bottom of the stack to twelve gcell rows above
# its top: the mouth and the first rows of the north band, where the
# wires that leave the gap turn. Above the mouth the cells' Metal2
# derate and the straps' via stacks count as used.
if {![info exists ::env(GAP_USAGE_LIMIT)]} {
  puts "gap_usage: FAIL, GAP_USAGE_LIMIT is not set"
  exit 1
}
set limit [expr {$::env(GAP_USAGE_LIMIT) / 100.0}]
set top_row [expr {[lsearch -sorted -integer -bisect $ys [expr {$stack_y1 - 1}]] + 12}]
set read_y1 [lindex $ys [expr {min($top_row + 1, [llength $ys] - 1)}]]

set report [open $::env(REPORT) w]
puts $report [format "column gap %.2f to %.2f um, read from %.2f to %.2f um (stack top %.2f um), vertical layers Metal2 and Metal4" \
  [expr {$gap_x0 / double($dbu)}] [expr {$gap_x1 / double($dbu)}] \
  [expr {$stack_y0 / double($dbu)}] [expr {$read_y1 / double($dbu)}] [expr {$stack_y1 / double($dbu)}]]
puts $report "share over free tracks: (usage - blocked) / (capacity - blocked), blocked = tracks under a macro"
set worst {}
for {set column $first_column} {$column <= $last_column} {incr column} {
  set x0 [lindex $xs $column]
  set x1 [lindex $xs [expr {$column + 1}]]
  set column_worst {}
  set over 0
  set counted 0
  set blocked_cells 0
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y0 [lindex $ys $row]
    if {$y0 < $stack_y0 || $y0 >= $read_y1} continue
    set y1 [lindex $ys [expr {$row + 1}]]
    set used 0
    set capacity 0
    set blocked 0
    foreach layer $layers {
      set layer_capacity [$grid getCapacity $layer $column $row]
      set used     [expr {$used + [$grid getUsage $layer $column $row]}]
      set capacity [expr {$capacity + $layer_capacity}]
      set blocked  [expr {$blocked + [blocked_tracks $block $layer $x0 $x1 $y0 $y1 $macros]}]
    }
    set blocked [expr {min($blocked, $capacity)}]
    set wired   [expr {$used - $blocked}]
    set free    [expr {$capacity - $blocked}]
    if {![info exists least($column)] || $wired < $least($column)} {
      set least($column) $wired
    }
    set wired [expr {max(0, $wired)}]
    if {$blocked > 0} { incr blocked_cells }
    if {$free <= 0} {
      if {$wired > 0} {
        puts "gap_usage: FAIL, gcell ($x0, $y0) uses $wired tracks and has no free track"
        exit 1
      }
      continue
    }
    set share [expr {double($wired) / $free}]
    incr counted
    if {$share > $limit} { incr over }
    if {$column_worst eq "" || $share > [lindex $column_worst 0]} {
      set column_worst [list $share $y0 $wired $free $used $capacity]
    }
  }
  if {$column_worst eq ""} continue
  if {$least($column) < 0} {
    puts "gap_usage: FAIL, column at [expr {$x0 / double($dbu)}] um: a gcell uses [expr {-$least($column)}] tracks less than it has under a macro"
    exit 1
  }
  lassign $column_worst share y0 wired free used capacity
  set whole [expr {$x0 >= $gap_x0 && $x1 <= $gap_x1 ? "whole" : "cut by a macro"}]
  puts $report [format "gcells %8.2f to %8.2f um (%s): most used at y = %8.2f um, %d of %d free tracks (%.0f%%; router %d of %d), %d of %d gcells over the limit, %d with tracks under a macro, emptiest %d" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $whole [expr {$y0 / double($dbu)}] \
    [expr {round($wired)}] [expr {round($free)}] [expr {100 * $share}] [expr {round($used)}] [expr {round($capacity)}] \
    $over $counted $blocked_cells [expr {round($least($column))}]]
  if {$worst eq "" || $share > [lindex $worst 0]} {
    set worst [list $share $x0 $y0 $wired $free]
  }
}
if {$worst eq ""} {
  puts "gap_usage: FAIL, no gcell of the gap has capacity"
  exit 1
}
lassign $worst share x0 y0 wired free
puts $report [format "worst gcell of the gap: %d of %d free tracks (%.0f%%) at (%.2f, %.2f) um" \
  [expr {round($wired)}] [expr {round($free)}] [expr {100 * $share}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
if {$share > $limit} {
  puts $report [format "FAIL the worst gcell is over the limit of %.0f%%" [expr {100 * $limit}]]
} else {
  puts $report [format "PASS every gcell at or under the limit of %.0f%%" [expr {100 * $limit}]]
}
close $report

# Usage of the vertical layers over the whole core, for the picture
if {[info exists ::env(MAP)]} {
  set map [open $::env(MAP) w]
  puts $map [format "# gap %d %d stack %d %d dbu %d" $gap_x0 $gap_x1 $stack_y0 $stack_y1 $dbu]
  foreach box $macros {
    puts $map [format "macro %d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  for {set column 0} {$column < [llength $xs] - 1} {incr column} {
    for {set row 0} {$row < [llength $ys] - 1} {incr row} {
      set used 0
      set capacity 0
      foreach layer $layers {
        set used     [expr {$used + [$grid getUsage $layer $column $row]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
      }
      puts $map [format "gcell %d %d %d %d %d %d" [lindex $xs $column] [lindex $ys $row] \
        [lindex $xs [expr {$column + 1}]] [lindex $ys [expr {$row + 1}]] [expr {round($used)}] [expr {round($capacity)}]]
    }
  }
  close $map
}

if {$share > $limit} {
  exit 1
}
