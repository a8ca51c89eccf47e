# ----------------------------------------------------------------
# stage_timing.tcl
# Setup and hold slack of one layout stage, one corner
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, CORNER, LIBERTY, SDC and
# PARASITICS (placement, global or extracted) in the environment, and
# RCX_RULES for extraction. Functional mode, scan controls held at 0.

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
if {$::env(PARASITICS) ne "placement" || [info exists ::env(TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join [file dirname $::env(ODB)] stage_timing_$::env(CORNER).spef]
    write_spef $spef
    read_spef $spef
  }
  default   { error "stage_timing.tcl: unknown parasitics $::env(PARASITICS)" }
}

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]
puts [format "STAGE %s %s setup %.3f tns %.3f hold %.3f tns %.3f" \
  [file rootname [file tail $::env(ODB)]] $::env(CORNER) $setup $setup_tns $hold $hold_tns]
