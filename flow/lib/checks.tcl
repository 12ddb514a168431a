# Any warning while the SDC is read (a name that matches nothing, an option
# that is ignored) counts as a fault.
proc check_sdc_reads_clean {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    puts "FAIL sdc: $sdc stops: $message"
    return 1
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  foreach warning $warnings {
    puts "FAIL sdc: $warning"
  }
  return [llength $warnings]
}

# check_setup covers unconstrained endpoints, unclocked registers, ports
# without delays, loops and generated clocks.
proc check_constrained {} {
  utl::redirectStringBegin
  set clean [check_setup -verbose]
  set log [utl::redirectStringEnd]
  if {$clean && [string trim $log] eq ""} {
    return 0
  }
  puts "FAIL constrained:\n$log"
  return 1
}

proc macro_orientation_allowed {master orient} {
  switch $orient {
    R0 { return 1 }
    MX { return [$master getSymmetryX] }
    MY { return [$master getSymmetryY] }
    R180 { return [expr {[$master getSymmetryX] && [$master getSymmetryY]}] }
    default { return [$master getSymmetryR90] }
  }
}

proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Every macro is fixed, inside the core, on the manufacturing grid, in an
# orientation that its LEF allows, clear of the other macros, and no row
# reaches into its halo.
proc check_macro_placement {halo_x halo_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set dx [ord::microns_to_dbu $halo_x]
  set dy [ord::microns_to_dbu $halo_y]
  set faults 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    puts "FAIL macros: none found"
    return 1
  }
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
      puts "FAIL macros: $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macros: $name lies outside the core"
      incr faults
    }
    if {$x % $grid || $y % $grid} {
      puts "FAIL macros: $name at $x $y is off the manufacturing grid"
      incr faults
    }
    if {![macro_orientation_allowed $master [$inst getOrient]]} {
      puts "FAIL macros: $name in [$inst getOrient], which [$master getName] does not allow"
      incr faults
    }
    foreach other $macros {
      if {$other ne $inst && [$inst getName] < [$other getName] && [boxes_overlap $box [$other getBBox]]} {
        puts "FAIL macros: $name overlaps [$other getName]"
        incr faults
      }
    }
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    foreach row [$block getRows] {
      if {[boxes_overlap $keepout [$row getBBox]]} {
        puts "FAIL macros: row [$row getName] reaches into the halo of $name"
        incr faults
      }
    }
  }
  return $faults
}

# Every supply pin of every instance is on a supply net of its own kind.
proc check_supply_pins {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      } elseif {[$net getSigType] ne $kind} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        incr faults
      }
    }
  }
  return $faults
}

# A macro's supply pin reaches the grid when a via of its net lands on one
# of the pin's shapes from the shape's own layer.
proc macro_pin_reaches_grid {iterm} {
  set shapes [$iterm getGeometries]
  set area [$iterm getBBox]
  foreach swire [[$iterm getNet] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || ![boxes_overlap $sbox $area]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      foreach shape $shapes {
        lassign $shape layer rect
        if {[$via getBottomLayer] eq $layer && [boxes_overlap $sbox $rect]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc check_macro_supply_reach {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      if {![macro_pin_reaches_grid $iterm]} {
        puts "FAIL grid: [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
        incr faults
      }
    }
  }
  return $faults
}
