# ----------------------------------------------------------------
# macro_place.tcl
# Symbol buffer macros placed by row and index
# ----------------------------------------------------------------

source [file join [file dirname [info script]] macro_rows.tcl]

# Buffer A takes the lower half of the rows, buffer B the upper. In the
# product SRAMs 0 and 1 of a buffer stand in its lower row, west then
# east. In the low-power derivative each pair of rows across a channel
# holds two SRAMs, west then east, macro 0 below and macro 1 above.
foreach entry $buffer_macros {
  lassign $entry buffer index inst half
  if {$half eq ""} {
    set row [expr {($buffer eq "a" ? 1 : 3) + $index / 2}]
  } else {
    set row [expr {($buffer eq "a" ? 1 : 5) + 2 * ($index / 2) + $half}]
  }
  set x   [expr {$index % 2 == 0 ? $west_x : $east_x}]
  set y   $row_y($row)

  $inst setOrient $row_orient($row)
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts "macro_place: [$inst getName] row $row at ($x, $y) $row_orient($row)"
}

# Keep-out ring around every macro
set keep_out 5.0
foreach entry $buffer_macros {
  set box [[lindex $entry 2] getBBox]
  set margin [expr {round($keep_out * $dbu)}]
  set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# No cells between the macro columns or between the back-to-back rows.
# A cell there reaches the channels only through the gap between the
# columns (MACRO_ROWS), whose vertical tracks the buffers' buses already
# take, so global routing overflowed where the placer filled the gap.
set column_gap [list [expr {$west_x + $macro_width}] $row_y(1) $east_x $mouth_y]
set gaps [list $column_gap]
for {set row 2} {$row < $row_count} {incr row 2} {
  lappend gaps [list $west_x [expr {$row_y($row) + $macro_height}] [expr {$east_x + $macro_width}] \
    $row_y([expr {$row + 1}])]
}
foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
