# ----------------------------------------------------------------
# macro_rows.tcl
# Rows and channels of the symbol buffer macros
# ----------------------------------------------------------------

# The symbol buffer macros stand in rows of two at the south edge of the
# core, pins facing the channels. In the product each SRAM is one macro:
# rows 1 and 2 hold buffer A across channel A, rows 3 and 4 hold buffer B
# across channel B, and rows 2 and 3 stand back to back. In the low-power
# derivative each SRAM is two macros, which face each other across a
# channel: eight rows, four channels, and three back-to-back gaps.
# Sourced by the macro placement and the pin placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Buffer macros by query
set buffer_macros {}
set halves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_buffer_([ab])[./]u_sram_(\d+)[./]u_macro(_[01])?$} [$inst getName] -> buffer index half]} {
    error "macro_rows.tcl: macro [$inst getName] belongs to no symbol buffer"
  }
  if {$half ne ""} {
    incr halves
  }
  lappend buffer_macros [list $buffer $index $inst [string trimleft $half _]]
}
if {$halves == 0} {
  set macro_count 8
  set row_count   4
} else {
  set macro_count 16
  set row_count   8
}
if {[llength $buffer_macros] != $macro_count || ($halves != 0 && $halves != $macro_count)} {
  error "macro_rows.tcl: found [llength $buffer_macros] symbol buffer macros, $halves of them halves of an SRAM"
}
set macro_master [[lindex $buffer_macros 0 2] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Site grid
set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Columns and channels, in um, from the layout settings
lassign $::env(MACRO_ROWS) west_column macro_gap channel back_to_back

# Macro columns, on the site grid
set west_x [expr {$core_x0 + ceil($west_column / $site_width - 1e-9) * $site_width}]
set east_x [expr {$west_x + ceil(($macro_width + $macro_gap) / $site_width - 1e-9) * $site_width}]
if {$east_x + $macro_width > $core_x1 - 100.0} {
  error "macro_rows.tcl: the east column is narrower than 100 um"
}

# Macro rows from the south, on the row grid; pins face the channels
proc snap_up {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}
}
set row_y(1) $core_y0
set row_orient(1) MX
for {set row 2} {$row <= $row_count} {incr row} {
  set space [expr {$row % 2 == 0 ? $channel : $back_to_back}]
  set row_y($row) [snap_up [expr {$row_y([expr {$row - 1}]) + $macro_height + $space}] $core_y0 $row_height]
  set row_orient($row) [expr {$row % 2 == 0 ? "R0" : "MX"}]
}

# Channels from the south (A, B, ...) and the middle of each back-to-back
# gap, for the pins and the clock regions
set channels {}
set channel_names {}
set back_gaps {}
for {set row 1} {$row < $row_count} {incr row 2} {
  lappend channels [list [expr {$row_y($row) + $macro_height}] $row_y([expr {$row + 1}])]
  lappend channel_names channel_[string index abcd [expr {$row / 2}]]
  if {$row + 2 < $row_count} {
    lappend back_gaps [expr {($row_y([expr {$row + 1}]) + $macro_height + $row_y([expr {$row + 2}])) / 2.0}]
  }
}
set channel_a [lindex $channels 0]
set channel_b [lindex $channels 1]
set gap_y     [lindex $back_gaps 0]
set north_y   [expr {$row_y($row_count) + $macro_height}]

# The wires that leave the column gap at the top of the stack spread into
# the north band over a mouth of GAP_MOUTH_ROWS gcell rows of 7.2 um
# above the first whole one, which holds no cells.
set mouth_y [expr {(ceil($north_y / 7.2 - 1e-9) + $::env(GAP_MOUTH_ROWS)) * 7.2}]
