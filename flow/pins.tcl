# ----------------------------------------------------------------
# pins.tcl
# Pin sides of the frame builder
# ----------------------------------------------------------------

source [file join [file dirname [info script]] macro_rows.tcl]

# Ports by group
set groups {west_cell {} east_stream {} east_clipper {} north {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -- $name {
    {^cell_}                         { dict lappend groups west_cell $name }
    {^loop_(sym|corr)_}              { dict lappend groups east_stream $name }
    {^loop_(time|res)_}              { dict lappend groups east_clipper $name }
    {^(reg_|scan_|rst_n$)}           { dict lappend groups north $name }
    {^clk$}                          { }
    default { error "pins.tcl: port $name has no side" }
  }
}

# Cell input on the west edge, beside the mapper in the north region
set_io_pin_constraint -region "left:[expr {$north_y + 20.0}]-[expr {$core_y1 - 20.0}]" \
  -pin_names [dict get $groups west_cell]

# Stream out and corrections on the east edge, where both channels end
set_io_pin_constraint -region "right:[lindex $channel_a 0]-[lindex $channel_b 1]" \
  -pin_names [dict get $groups east_stream]

# Time samples and residues on the east edge, beside the clipper
set_io_pin_constraint -region "right:[expr {$north_y + 20.0}]-[expr {$core_y1 - 20.0}]" \
  -pin_names [dict get $groups east_clipper]

# Register port, test, reg_clk and resets on the north edge
set_io_pin_constraint -region "top:*" -pin_names [dict get $groups north]

# The clock enters on the east edge between the two channels, so that its
# trunk reaches both channels and the north region equally.
set die [$block getDieArea]
place_pin -pin_name clk -layer Metal3 -pin_size {1.2 0.4} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / double($dbu)}] $gap_y]
