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

# Row pieces west and east of a box, on each row's own site grid
proc cut_rows_out {block x0 y0 x1 y1} {
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue

    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    lassign [$row getOrigin] row_x0 row_y0
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    incr removed

    set west_sites [expr {($x0 - $row_x0) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y0 $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$row_x0 + int(ceil(($x1 - $row_x0) / double($pitch))) * $pitch}]
    set east_sites [expr {($row_x1 - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $row_y0 $orient HORIZONTAL $east_sites $pitch
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      error "gap_rows.tcl: row [$row getName] still reaches into ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}])"
    }
  }
  return $removed
}

set gap_x0 [expr {round(($west_x + $macro_width) * $dbu)}]
set gap_x1 [expr {round($east_x * $dbu)}]
set removed [cut_rows_out $block $gap_x0 [expr {round($row_y(1) * $dbu)}] $gap_x1 [expr {round($mouth_y * $dbu)}]]
puts [format "gap_rows: %d row pieces in the gap from %.2f to %.2f um taken out, up to %.2f um" \
  $removed [expr {$gap_x0 / double($dbu)}] [expr {$gap_x1 / double($dbu)}] $mouth_y]

# A core strap over the gap feeds the rails above the mouth with a via
# stack at each, which blocked the wires that leave the gap there (trial
# gap-11: 30 of 30 tracks in the strap's gcell just above the mouth). Its
# rails, 1 um wider than the strap on each side, start five gcell rows
# higher. The strap pitch and offset are those of pdn.tcl, with straps of
# 5 um and the second supply half a pitch on.
lassign $::env(PDN_CORE_STRAPS) strap_pitch strap_offset
set half_width [expr {2.5 + 1.0}]
set strap_y1 [expr {round(($mouth_y + 5 * 7.2) * $dbu)}]
for {set center [expr {$core_x0 + $strap_offset}]} {$center < $core_x1} {set center [expr {$center + $strap_pitch / 2.0}]} {
  set x0 [expr {round(($center - $half_width) * $dbu)}]
  set x1 [expr {round(($center + $half_width) * $dbu)}]
  if {$x1 <= $gap_x0 || $x0 >= $gap_x1} continue
  set removed [cut_rows_out $block $x0 [expr {round($mouth_y * $dbu)}] $x1 $strap_y1]
  puts [format "gap_rows: %d row pieces under the strap at %.2f um taken out up to %.2f um" \
    $removed $center [expr {$strap_y1 / double($dbu)}]]
}

# ----------------------------------------------------------------
# Channels kept open
# ----------------------------------------------------------------

# The macro placer sets soft blockages over spaces between macros that
# it takes for dead space. The low-power derivative's channels of about
# 100 um were among them on the west column, so the placer crowded the
# buffers' cells into the east halves and global routing overflowed
# there (trial lp-1). A soft blockage that lies wholly inside a channel
# is taken out.
set opened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach band $channels {
    lassign $band y0 y1
    if {[$box yMin] >= round($y0 * $dbu) && [$box yMax] <= round($y1 * $dbu)} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
puts "gap_rows: $opened soft blockages taken out of the channels"
