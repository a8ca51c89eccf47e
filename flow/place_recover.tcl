# ----------------------------------------------------------------
# place_recover.tcl
# Area recovery after detailed placement
# ----------------------------------------------------------------

# The stage's design is loaded without the flow's list of cells not to
# use, so the repair gets it here, or it sizes into unapproved cells.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -recover_power $::env(PLACE_RECOVER_POWER) -setup_margin $::env(PLACE_RECOVER_MARGIN)
detailed_placement

source [file join [file dirname [info script]] tie_share.tcl]
