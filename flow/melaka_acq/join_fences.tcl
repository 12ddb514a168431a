# Clock, repair and port buffers join no fence, and the legalizer would push
# them out of the fence that they sit in, away from their nets. Before every
# legalization each joins the fence around it.
proc ::join_fences {} {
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
}

# repair buffers on long nets land over the partitions and the sample buffers,
# far from a free row, so legalization may move them as far as the flow allows
if {[info commands ::detailed_placement_unfenced] eq ""} {
  rename ::detailed_placement ::detailed_placement_unfenced
  proc ::detailed_placement {args} {
    ::join_fences
    if {![llength $args]} {
      set args $::env(DETAIL_PLACEMENT_ARGS)
    }
    ::detailed_placement_unfenced {*}$args
  }
}

# The fences have done their work once the cells are placed. Kept, they bar
# the clock buffers, hold buffers and antenna diodes of later stages from the
# fenced rows where their nets lie: the legalizer put clock buffers up to
# 1.5 mm from their loads (1.1 ns of skew between neighbouring registers at
# the fast corner), and at global routing found no site for hold buffers and
# diodes in the pin channels between the sample buffers (DPL-0036). Without
# them each placed cell stays where it is unless a new one needs its site.
proc ::drop_fences {} {
  set block [ord::get_db_block]
  set fences [llength [$block getRegions]]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  if {[llength [$block getRegions]] || [llength [$block getGroups]]} {
    utl::error FLW 30 "fences remain after their removal"
  }
  puts "fences: $fences removed"
}
