# The tree builder keeps its buffers off the macros, and where a branch point
# falls on one it puts the buffer at the macro's edge: some buffers then drive
# their loads over more than 1 mm of wire. Each load group that lies further
# than the limit from its driver gets a chain of repeaters along free rows,
# with the last one at the group's centre.

# free places are those on the rows, which are cut around the macros' halos
proc ::row_boxes {} {
  lmap row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc ::is_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# point at distance s along the path {x y x y ...}
proc ::path_point {path s} {
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$s <= $length && $length > 0} {
      set f [expr {double($s) / $length}]
      return [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
    }
    set s [expr {$s - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

proc ::blocked_length {path boxes step} {
  set total [expr {abs([lindex $path 2] - [lindex $path 0]) + abs([lindex $path 3] - [lindex $path 1]) +
    abs([lindex $path 4] - [lindex $path 2]) + abs([lindex $path 5] - [lindex $path 3])}]
  set blocked 0
  for {set s 0} {$s <= $total} {incr s $step} {
    if {[::is_blocked {*}[::path_point $path $s] $boxes]} {
      incr blocked $step
    }
  }
  return $blocked
}

proc ::manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc ::iterm_xy {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# longest driver-to-load distance of each clock net, in um
proc ::clock_wire_lengths {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set far [expr {max($far, [::manhattan [::iterm_xy $driver] [::iterm_xy $iterm]])}]
      }
    }
    lappend lengths [list [ord::dbu_to_microns $far] [$net getName]]
  }
  return [lsort -real -decreasing -index 0 $lengths]
}

proc ::split_long_clock_wires {limit_um step_um master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set limit [ord::microns_to_dbu $limit_um]
  set step [ord::microns_to_dbu $step_um]
  set probe [ord::microns_to_dbu 5]
  set boxes [::row_boxes]
  set nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
  set added 0
  set chains 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set origin [::iterm_xy $driver]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [::manhattan $origin [::iterm_xy $iterm]] > $limit} {
        lappend far [list [::manhattan $origin [::iterm_xy $iterm]] $iterm]
      }
    }
    set far [lmap entry [lsort -integer -decreasing -index 0 $far] {lindex $entry 1}]

    # groups of far loads within half the limit of the furthest one left
    while {[llength $far]} {
      set seed [::iterm_xy [lindex $far 0]]
      set group {}
      set rest {}
      foreach iterm $far {
        if {[::manhattan $seed [::iterm_xy $iterm]] <= $limit / 2} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [::iterm_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

      # the L-shaped path that crosses fewer macros
      lassign $origin ox oy
      lassign $centre cx cy
      set paths [list [list $ox $oy $ox $cy $cx $cy] [list $ox $oy $cx $oy $cx $cy]]
      set path [lindex [lsort -integer -index 0 [lmap p $paths {list [::blocked_length $p $boxes $probe] $p}]] 0 1]
      set length [::manhattan $origin $centre]
      set count [expr {int(ceil(double($length) / $step))}]

      set input_net $net
      for {set index 1} {$index <= $count} {incr index} {
        set s [expr {$length * $index / $count}]
        # a point on a macro slides along the path to the nearest free one
        for {set shift 0} {$shift < $length} {incr shift $probe} {
          set point [::path_point $path [expr {max(0, $s - $shift)}]]
          if {![::is_blocked {*}$point $boxes]} break
          set point [::path_point $path [expr {min($length, $s + $shift)}]]
          if {![::is_blocked {*}$point $boxes]} break
        }
        set name clkwire_${added}
        set buffer [odb::dbInst_create $block $master clkbuf_$name]
        set output_net [odb::dbNet_create $block clknet_$name]
        $output_net setSigType CLOCK
        foreach pin [$buffer getITerms] {
          if {[$pin isInputSignal]} {
            $pin connect $input_net
          } elseif {[$pin isOutputSignal]} {
            $pin connect $output_net
          }
        }
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        set input_net $output_net
        incr added
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $input_net
      }
      incr chains
      puts [format "%s: %d loads %.0f um away, %d repeaters" [$net getName] [llength $group] \
        [ord::dbu_to_microns $length] $count]
    }
  }
  puts "long clock wires split: $chains, repeaters $added"
}
