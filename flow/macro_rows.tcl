# ----------------------------------------------------------------
# macro_rows.tcl
# Rows and channels of the symbol buffer macros
# ----------------------------------------------------------------

# The symbol buffer macros stand in four rows of two at the south edge
# of the core. Rows 1 and 2 hold buffer A across channel A, rows 3 and 4
# hold buffer B across channel B, and rows 2 and 3 stand back to back.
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
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_buffer_([ab])[./]u_sram_(\d+)[./]u_macro$} [$inst getName] -> buffer index]} {
    error "macro_rows.tcl: macro [$inst getName] belongs to no symbol buffer"
  }
  lappend buffer_macros [list $buffer $index $inst]
}
if {[llength $buffer_macros] != 8} {
  error "macro_rows.tcl: found [llength $buffer_macros] symbol buffer macros, expected 8"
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
set row_y(2) [snap_up [expr {$row_y(1) + $macro_height + $channel}] $core_y0 $row_height]
set row_y(3) [snap_up [expr {$row_y(2) + $macro_height + $back_to_back}] $core_y0 $row_height]
set row_y(4) [snap_up [expr {$row_y(3) + $macro_height + $channel}] $core_y0 $row_height]
array set row_orient {1 MX 2 R0 3 MX 4 R0}

# Channel A, channel B and the gap between them, for the pins
set channel_a [list [expr {$row_y(1) + $macro_height}] $row_y(2)]
set channel_b [list [expr {$row_y(3) + $macro_height}] $row_y(4)]
set gap_y     [expr {($row_y(2) + $macro_height + $row_y(3)) / 2.0}]
set north_y   [expr {$row_y(4) + $macro_height}]

# The wires that leave the column gap at the top of the stack spread into
# the north band over a mouth of three gcell rows of 7.2 um above it,
# which holds no cells.
set mouth_y [expr {(ceil($north_y / 7.2 - 1e-9) + 2) * 7.2}]
