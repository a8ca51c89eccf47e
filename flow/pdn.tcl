# ----------------------------------------------------------------
# pdn.tcl
# Power grid of the frame builder
# ----------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

# Metal1 rails under TopMetal1 vertical straps, which are the block
# supply pins. TopMetal2 is left to the chip. The strap pitch and offset
# (layout settings) keep every TopMetal1 strap clear of the macro edges,
# where the rails end, and out of the gap between the macro columns.
# Metal5 carries straps over the macros only (below) and is left to the
# signal wires over the logic, since straps there would feed no rail.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
lassign $::env(PDN_CORE_STRAPS) strap_pitch strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------

# The SRAM supply pins run upright on Metal4. VDD! reaches only the
# periphery band (about 39 um next to the signal pins), so the Metal5
# pitch must stay under that band in either orientation.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -orient {R0 MX} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.24 -offset 5.04

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
