# ----------------------------------------------------------------
# export.tcl
# DEF and netlist from a layout database
# ----------------------------------------------------------------

read_db $::env(ODB)
if {[info exists ::env(DEF)]} {
  write_def $::env(DEF)
}
write_verilog $::env(NETLIST)
