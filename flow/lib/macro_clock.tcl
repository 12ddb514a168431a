# The tree builder gives macros a tree of their own, balanced apart from the
# registers. Their clock pins are taken off before the tree is built and hung
# on the register tree afterwards, so that a macro is clocked with the
# registers that talk to it. Both steps run in one session: the pins are
# kept in ::detached_macro_clocks.

proc detach_macro_clocks {} {
  set ::detached_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} continue
      lappend ::detached_macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "macro clock pins detached: [llength $::detached_macro_clocks]"
}

proc macro_clock_pins {} {
  lmap entry $::detached_macro_clocks {
    set iterm [lindex $entry 0]
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}

proc clock_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && [$cell is_buffer]}
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets that buffers alone lead to from the root, and that drive register
# clock pins; nets into clock gates are no leaves.
proc ungated_leaf_nets {root} {
  set register_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] 1
  }
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[dict exists $register_pins $iterm] && ![[$inst getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driving_net {inst} {
  [lindex [input_iterms $inst] 0] getNet
}

proc nearest_iterm_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Each pin gets a buffer of its own beside it, a copy of the leaf buffers,
# driven from the branch that lies levels_ahead levels above the leaves'
# inputs and passes nearest the pin. With levels_ahead 0 the macro sees the
# insertion delay of the registers there; each level more clocks it one
# buffer earlier.
proc attach_macro_clocks {max_fanout levels_ahead} {
  set block [ord::get_db_block]
  foreach entry $::detached_macro_clocks {
    lassign $entry iterm root_name
    set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [ungated_leaf_nets [$block findNet $root_name]] {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} continue
      set leaf [$driver getInst]
      set branch [driving_net $leaf]
      for {set level 0} {$level < $levels_ahead && $branch ne "NULL"} {incr level} {
        set upper [driver_iterm $branch]
        set branch [expr {$upper eq "NULL" || ![clock_buffer [$upper getInst]] ? "NULL" : [driving_net [$upper getInst]]}]
      }
      if {$branch eq "NULL" || [llength [net_loads $branch]] >= $max_fanout} continue
      set distance [nearest_iterm_distance $branch $x $y]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf $branch]
      }
    }
    if {$best eq ""} {
      error "no branch of $root_name has room for a buffer for $label"
    }
    lassign $best distance leaf branch

    set name [regsub -all {[^A-Za-z0-9_]} $label _]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $branch
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net
    $buffer setLocation [expr {max($x - [[$leaf getMaster] getWidth], 0)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: buffer %s on %s, %d levels ahead of the leaves, %.1f um from the pin" $label \
      [$buffer getName] [$branch getName] $levels_ahead [ord::dbu_to_microns $distance]]
  }
}
