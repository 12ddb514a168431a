# procedures that both sessions of the repair stage use
proc report_state {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, %s corner: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc read_extraction {label} {
  foreach {corner spef} [::extract_corners $::env(CORNERS) $::env(RESULTS_DIR)/eco_$label] {
    read_spef -corner $corner $spef
  }
}

# only new and resized cells move; the others are locked while they are legalized
proc legalize_changes {routed_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name] &&
        [dict get $routed_cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {600 300}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# each net's pins, with their cells' places and masters
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]]
  }
  return $pins
}

proc cell_masters {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc below {margin} {
  foreach corner $::env(CORNERS) {
    if {[worst_slack -max -scene $corner] < $margin || [worst_slack -min -scene $corner] < $margin} {
      return 1
    }
  }
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}
}

proc route_antennas {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
  }
}

# the first driver above a clock net that is not a buffer: the clock port or a gate
proc ::clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      return [$inst getName]
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
}

# register clock pins, macros apart, over a slew limit at any corner of the session
proc ::clock_pins_over {limit} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# The buffers that drive register clock pins over the limit take the kit's
# strongest buffer.
proc ::upsize_slow_clock_drivers {pins} {
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set sized 0
  foreach pin $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || ![$cell is_buffer] || [$inst getMaster] eq $strong} continue
    $inst swapMaster $strong
    puts [format "%s: clock slew %.3f ns, its driver %s now sg13g2_buf_16" [get_full_name $pin] \
      [get_property $pin slew_max] [$inst getName]]
    incr sized
  }
  puts "clock buffers sized up for slew: $sized"
}

# A register that the tree builder hung on a branch net, far from its driver,
# can see more clock slew than sign-off allows (150 ps at the typical corner).
# Its clock pin joins the nearest leaf net of the same clock root (registers
# only, no gates or macros) whose buffer lies within reach and has room under
# the fanout limit.
proc ::rehang_slow_clock_pins {limit reach_um fanout} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [sta::find_liberty_cell [[[$driver getInst] getMaster] getName]]
    if {$cell eq "NULL" || ![$cell is_buffer]} continue
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      set load_cell [sta::find_liberty_cell [$master getName]]
      if {[$master isBlock] || [string match *lgcp* [$master getName]] ||
          ($load_cell ne "NULL" && [$load_cell is_buffer])} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves [list $net [::iterm_xy $driver] $loads [::clock_root $net]]
    }
  }
  set moved 0
  foreach pin [::clock_pins_over $limit] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    set root [::clock_root [$iterm getNet]]
    set xy [::iterm_xy $iterm]
    set best ""
    set best_distance $reach
    foreach entry $leaves {
      lassign $entry net driver_xy loads net_root
      if {$loads >= $fanout || $net_root ne $root || $net eq [$iterm getNet]} continue
      set distance [::manhattan $xy $driver_xy]
      if {$distance < $best_distance} {
        set best $entry
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "%s: clock slew %.3f ns, no leaf net of %s within reach" [get_full_name $pin] $slew $root]
      continue
    }
    set net [lindex $best 0]
    $iterm connect $net
    set index [lsearch -exact -index 0 $leaves $net]
    lset leaves $index 2 [expr {[lindex $best 2] + 1}]
    puts [format "%s: clock slew %.3f ns, moved to %s, %.0f um from its buffer" [get_full_name $pin] $slew \
      [$net getName] [ord::dbu_to_microns $best_distance]]
    incr moved
  }
  puts "clock pins moved to leaf nets for slew: $moved"
  return $moved
}
