# ----------------------------------------------------------------
# post_floorplan.tcl
# Scan flops, then unit regions, after the floorplan
# ----------------------------------------------------------------

# The scan swap makes the flops anew, so the regions take them after it.
source [file join [file dirname [info script]] scan_swap.tcl]
if {[info exists ::env(UNIT_REGIONS)]} {
  source [file join [file dirname [info script]] unit_region.tcl]
}
