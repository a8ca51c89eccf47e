# ----------------------------------------------------------------
# pins.tcl
# Pin positions of the frame builder
# ----------------------------------------------------------------

# Every signal pin stands where release 1.0 put it, so that the block
# drops into a chip built around that release. Release 1.0 placed them
# on these sides: the cell input on the west edge beside the mapper, the
# stream out and corrections on the east edge where both channels end,
# the time samples and residues on the east edge beside the clipper, the
# register port, test pins, reg_clk and the resets on the north edge,
# and clk on the east edge between the two channels.
source $::env(PIN_POSITIONS)

set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins.tcl: no position for [llength $missing] ports, such as [lrange $missing 0 4]"
}
