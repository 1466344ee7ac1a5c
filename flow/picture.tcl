# layout picture for the run records: macros, pins and placement density without the grid, or
# with PICTURE_WIRES set, the routed signal wires
read_db $::env(PICTURE_DB)
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
} else {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
gui::fit
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
