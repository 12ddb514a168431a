read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# macros and fences in outline, cells coloured by fence, no wiring or grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# one colour for each kind of fence
set colours {front 0 sample 0 write 1 channel 2 hub 3 feed 4 north_east 5}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || ![[$inst getMaster] isCore]} continue
  regsub {\d+$} [$group getName] {} kind
  if {[dict exists $colours $kind]} {
    gui::highlight_inst [$inst getName] [dict get $colours $kind]
  }
}

# fence names
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  gui::add_label [ord::dbu_to_microns [expr {[$box xMin] + 2000}]] [ord::dbu_to_microns [expr {[$box yMax] - 2000}]] \
    [$region getName] "top left" white 18
}

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)
exit
