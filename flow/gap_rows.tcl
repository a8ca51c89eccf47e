# ----------------------------------------------------------------
# gap_rows.tcl
# Rows taken out of the column gap
# ----------------------------------------------------------------

# The column gap holds no cells, but its row pieces get rails, and the
# power grid feeds each piece through a via stack from Metal1 to
# TopMetal1 at every rail. Where no core strap crosses a piece the grid
# adds straps of its own in the gap. Each stack blocks about ten Metal2
# and Metal4 tracks, so the rows go before the grid is built.

source [file join [file dirname [info script]] macro_rows.tcl]

set gap_x0 [expr {round(($west_x + $macro_width) * $dbu)}]
set gap_x1 [expr {round($east_x * $dbu)}]
set gap_y0 [expr {round($row_y(1) * $dbu)}]
set gap_y1 [expr {round($mouth_y * $dbu)}]

set removed 0
set kept    0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} continue
  if {[$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1} continue

  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set pitch  [$row getSpacing]
  lassign [$row getOrigin] x0 y0
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  incr removed

  # Pieces west and east of the gap, on the row's own site grid
  set west_sites [expr {($gap_x0 - $x0) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $pitch
    incr kept
  }
  set east_start [expr {$x0 + int(ceil(($gap_x1 - $x0) / double($pitch))) * $pitch}]
  set east_sites [expr {($x1 - $east_start) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y0 $orient HORIZONTAL $east_sites $pitch
    incr kept
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $gap_x0 && [$box xMin] < $gap_x1 && [$box yMax] > $gap_y0 && [$box yMin] < $gap_y1} {
    error "gap_rows.tcl: row [$row getName] still reaches into the column gap"
  }
}
puts [format "gap_rows: %d row pieces in the gap from %.2f to %.2f um taken out, %d pieces kept beside it" \
  $removed [expr {$gap_x0 / double($dbu)}] [expr {$gap_x1 / double($dbu)}] $kept]
