# rows were cut around the macros before any fixed cell was placed
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set block [ord::get_db_block]
set crossings 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
  set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
  set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      puts "[$row getName] crosses the halo of [$inst getName]"
      incr crossings
    }
  }
}
if {$crossings} {
  utl::error FLW 40 "$crossings rows cross a macro's halo"
}
puts "rows clear of every macro halo: [llength [$block getRows]]"
