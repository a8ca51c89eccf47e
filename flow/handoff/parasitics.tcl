# ----------------------------------------------------------------
# parasitics.tcl
# Extracted parasitics of the final layout, every corner
# ----------------------------------------------------------------
#
# Run in OpenROAD with TECH_LEF, CELL_LEFS, DEF, EXTRACTION_RULES,
# CAP_SCALE (corner and factor pairs), LIBERTY_<corner> and SPEF in the
# environment. Each corner's file is SPEF with the corner's name added.
#
# The router's extraction, with the same rules, read 2.7% more
# capacitance than OpenROAD's on run final-4 (2.8% on final-3), and
# sign-off extracts in OpenROAD, so this step runs there.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# The files are read back for every corner, which needs the libraries
# and shows a name in them that the timer cannot place.
define_corners {*}[dict keys $::env(CAP_SCALE)]
foreach corner [dict keys $::env(CAP_SCALE)] {
  foreach liberty $::env(LIBERTY_$corner) {
    read_liberty -corner $corner $liberty
  }
}
read_def $::env(DEF)

source [file join [file dirname [info script]] .. .. scripts extraction.tcl]
extract_scaled $::env(TECH_LEF) $::env(EXTRACTION_RULES) $::env(SPEF) $::env(CAP_SCALE)
file delete $::env(SPEF)
