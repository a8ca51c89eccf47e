# ----------------------------------------------------------------
# export.tcl
# Placed DEF and netlist from the layout database
# ----------------------------------------------------------------

read_db $::env(ODB)
write_def $::env(DEF)
write_verilog $::env(NETLIST)
