# ----------------------------------------------------------------
# picture.tcl
# Picture of a layout from its DEF
# ----------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The picture is drawn once the window exists, so it goes to gui::show.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
set view [string map [list RESOLUTION $resolution] {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution RESOLUTION $::env(IMAGE)
}]
gui::show $view false
