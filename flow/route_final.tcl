# ----------------------------------------------------------------
# route_final.tcl
# Full global route of the repaired netlist
# ----------------------------------------------------------------

# The repairs of the stage give every tied SRAM pin its own tie cell
# again (tools/README.rst), so the tie cells are shared once more.
source [file join [file dirname [info script]] tie_share.tcl]

# The incremental routes after the repairs get a few passes and no
# congestion rounds, and left single gcell edges a track over where a
# core strap's via stacks block most of Metal4. The repaired netlist is
# routed once more in full, with the stage's own settings.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
log_cmd global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
log_cmd estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
