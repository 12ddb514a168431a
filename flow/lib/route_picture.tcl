read_db $::env(IMAGE_DB)

# cells, macros and signal wiring, no supply grid or fill; with IMAGE_CLOCKS set, clock nets over the macros only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(IMAGE_CLOCKS)]} {
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
} else {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)
exit
