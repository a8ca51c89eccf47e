# ----------------------------------------------------------------
# gap_bounds.tcl
# Column gap and macro stack of a routed database
# ----------------------------------------------------------------

# Sourced after read_db by the gap checks, which set check_name first
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "$check_name: FAIL, the database holds no global route grid"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
if {[llength $macros] ni {8 16}} {
  puts "$check_name: FAIL, [llength $macros] macros, expected 8 or 16"
  exit 1
}
set gap_x0   [lindex [lsort -integer [lmap box $macros { $box xMax }]] 0]
set gap_x1   [lindex [lsort -integer [lmap box $macros { $box xMin }]] end]
set stack_y0 [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]
if {$gap_x1 <= $gap_x0} {
  puts "$check_name: FAIL, no gap between the macro columns"
  exit 1
}
