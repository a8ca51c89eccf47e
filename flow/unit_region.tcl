# ----------------------------------------------------------------
# unit_region.tcl
# Placement regions of units
# ----------------------------------------------------------------

# UNIT_REGIONS holds, for each region, an instance prefix and a box in
# um. The registers under the prefix form a group that the placers keep
# inside the box, and their logic follows them by its nets. The region
# is a guide: other cells may stand there too (a fence emptied the
# channels of the buffers' own cells).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {unit x0 y0 x1 y1} $::env(UNIT_REGIONS) {
  set name   [string map {. _} $unit]
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region ${name}_group]

  set members 0
  foreach inst [$block getInsts] {
    if {[string match ${unit}.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "unit_region.tcl: no instance of $unit"
  }
  puts "unit_region: $members instances of $unit in ($x0, $y0) to ($x1, $y1)"
}
