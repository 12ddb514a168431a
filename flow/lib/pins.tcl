proc block_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places the ports of each group in order along a vertical die edge (east or
# west), from y upward, one every pitch tracks, with gap tracks between groups.
# Returns the y above the last pin.
proc place_edge_pins {edge layer y pitch gap groups} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track [ord::dbu_to_microns [$tech_layer getPitch]]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {4 * $width}]
  if {$edge eq "east"} {
    set x [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}]
  } else {
    set x [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}]
  }
  set y [expr {ceil($y / $track) * $track}]

  foreach group $groups {
    foreach name [block_ports $group] {
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $length $width] -force_to_die_boundary
      set y [expr {$y + $pitch * $track}]
    }
    set y [expr {$y + ($gap - $pitch) * $track}]
  }
  return $y
}
