proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, not one"
  }
  return [lindex $found 0]
}

# The side of the master (in R0) that holds all its signal pins.
proc signal_pin_side {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      lappend sides south
    } elseif {[$box yMax] == $height} {
      lappend sides north
    } elseif {[$box xMin] == 0} {
      lappend sides west
    } elseif {[$box xMax] == $width} {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1 || $sides eq "inside"} {
    error "[$master getName] has signal pins on $sides, not on one edge"
  }
  return $sides
}

# Puts the macro against one core edge (south or north) and into one corner
# (west or east), turned so that its signal pins face the middle of the core.
proc place_macro_at_edge {inst edge corner} {
  set master [$inst getMaster]
  set flip_y [expr {[signal_pin_side $master] eq $edge}]
  set orient [expr {$flip_y ? "MX" : "R0"}]

  set core [[ord::get_db_block] getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {$corner eq "west" ? [$core xMin] : [$core xMax] - [$master getWidth]}]
  set y [expr {$edge eq "south" ? [$core yMin] : [$core yMax] - [$master getHeight]}]
  set x [expr {$x / $grid * $grid}]
  set y [expr {$y / $grid * $grid}]

  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus FIRM
  puts "[$inst getName]: $orient at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
