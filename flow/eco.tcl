# ----------------------------------------------------------------
# eco.tcl
# Electrical repair of the routed layout on extracted wires
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, OUT, LIBERTY, SDC, DONT_USE and
# RCX_RULES in the environment, and SPEF where parasitics of the layout
# already exist.

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

# Extraction annotates the timer only through a SPEF that is read back
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(OUT)].spef
  write_spef $spef
  read_spef $spef
}

# Fill cells by the masters that the layout already uses
set fill_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
  }
}
if {[dict size $fill_masters] == 0} {
  error "eco.tcl: the layout holds no fill cells"
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

# Cells are sized and buffered where the extracted wires break a slew or
# capacitance limit. The margin of 15% covers the slow corner, whose
# capacitance sign-off takes 12% above the nominal extraction. Every cell
# that stands keeps its place, so that only the repaired ones move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose cells changed or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco.tcl: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route
filler_placement [dict keys $fill_masters]
global_connect
check_placement

write_db $::env(OUT)
