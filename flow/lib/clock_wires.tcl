# The tree builder keeps its buffers off the macros, and where a branch point
# falls on one it puts the buffer at the macro's edge: some buffers then drive
# their loads over more than 1 mm of wire.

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


# A buffer whose loads lie further than the limit from it moves to halfway
# between its driver and the centre of its loads, so that the long wire is
# split between the two nets and the tree keeps its levels.
proc ::move_far_clock_buffers {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set boxes [::row_boxes]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set buffer [$driver getInst]
    set cell [sta::find_liberty_cell [[$buffer getMaster] getName]]
    if {$cell eq "NULL" || ![$cell is_buffer] || [$buffer getPlacementStatus] ne "PLACED"} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [::iterm_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    if {[::manhattan [::iterm_xy $driver] $centre] <= $limit} continue
    set parent ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set parent $other
          }
        }
      }
    }
    if {$parent eq ""} continue
    lassign [::iterm_xy $parent] px py
    lassign $centre cx cy
    $buffer setLocation {*}[::nearest_free [expr {($px + $cx) / 2}] [expr {($py + $cy) / 2}] $boxes]
    incr moved
  }
  puts "clock buffers moved toward their loads: $moved"
}

# nearest point on a row, searched in growing squares
proc ::nearest_free {x y boxes} {
  set step [ord::microns_to_dbu 5]
  for {set reach 0} {$reach < [ord::microns_to_dbu 600]} {incr reach $step} {
    foreach {dx dy} [list 0 0 $reach 0 -$reach 0 0 $reach 0 -$reach $reach $reach -$reach -$reach $reach -$reach -$reach $reach] {
      if {![::is_blocked [expr {$x + $dx}] [expr {$y + $dy}] $boxes]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return [list $x $y]
}

# The tree builder leaves up to 16 loads on some roots (pclk, the read feed
# clocks), over the kit's fanout limit of 8. Such a buffer gives half of its
# loads, by place, to a copy of itself on the same input.
proc ::split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} continue
    set buffer [$driver getInst]
    set cell [sta::find_liberty_cell [[$buffer getMaster] getName]]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      error "[$net getName] has [llength $loads] loads and no buffer to copy"
    }
    set input [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      $iterm connect $copy_net
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    incr split
    puts "[$net getName]: [llength $moved] of [llength $loads] loads moved to [$copy getName]"
  }
  puts "clock nets split: $split"
}

# Registers at the ports are held to the sign-off limit on their clock's
# distance from the mean arrival of the port registers of that clock. One whose
# clock comes later than the mean by more than the margin moves up the tree:
# its clock pin joins the net ahead of its buffer, while that net has room
# under the fanout limit. The skipped ports are those that mode constants or
# exceptions take off port timing (scan controls, resets).
proc ::sta_pin {iterm} {
  set cell [sta::find_instance [[$iterm getInst] getName]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
      return $pin
    }
  }
  error "no timing pin for [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# midway between early and late, as flow/lib/clock_arrivals.tcl reads it
proc ::clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc ::pull_in_late_port_registers {margin limit skipped} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin lib_pin_name] eq "RESET_B"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
    set clock_iterm [lindex [lmap iterm [$inst getITerms] {
      expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    if {$clock_iterm eq ""} continue
    set clock_pin [::sta_pin $clock_iterm]
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    dict set registers [$inst getName] [list $clock $clock_iterm [::clock_arrival $clock_pin]]
  }
  set sums [dict create]
  dict for {name entry} $registers {
    lassign $entry clock iterm time
    dict lappend sums $clock $time
  }
  set moved 0
  dict for {name entry} $registers {
    lassign $entry clock clock_iterm time
    set times [dict get $sums $clock]
    set late [expr {$time - [tcl::mathop::+ {*}$times] / [llength $times]}]
    while {$late > $margin} {
      set driver [[$clock_iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set parent [$input getNet]
      if {$parent eq "NULL" || [llength [$parent getITerms]] > $limit} break
      set gained [expr {[::clock_arrival [::sta_pin $clock_iterm]] - [::clock_arrival [::sta_pin $input]]}]
      $clock_iterm connect $parent
      set late [expr {$late - $gained}]
      puts [format "%s (%s): clock pin moved to %s, about %.3f ns from the mean" $name $clock [$parent getName] $late]
      incr moved
    }
  }
  puts "port registers: [dict size $registers]; clock pins moved up their trees: $moved"
}
