# Repair buffers join no fence, and the legalizer would push them out of the
# fence that they sit in, away from their nets. Each joins the fence around it.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "fences: $joined new cells joined the fence around them"
