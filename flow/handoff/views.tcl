# ----------------------------------------------------------------
# views.tcl
# Abstract and netlists of the final layout
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, LEF, NETLIST and LOGIC_NETLIST
# in the environment.

read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

# Each layer that the block uses is blocked over the whole die, which
# leaves TopMetal2 to the chip. The supply pins are the TopMetal1 straps.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------

set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
  }
}
write_verilog $::env(NETLIST)
write_verilog -remove_cells [dict keys $physical] $::env(LOGIC_NETLIST)
puts "views.tcl: physical-only cells left out of the logic netlist: [lsort [dict keys $physical]]"
