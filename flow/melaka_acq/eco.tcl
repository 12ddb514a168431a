# The flow sizes and repairs against estimated wires with 2 ohm vias and
# nominal capacitance. Sign-off extracts with the technology LEF's 20 ohm vias
# and 1.12 times the capacitance at the slow corner, and on the routed top it
# found buf_1 cells driving 400 fF, slews up to 2.9 ns, reset recovery and
# setup misses the flow did not see, and clock buffers with 16 loads. This
# round repairs the routed database against that extraction and routes the
# top again.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/extract.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc read_extraction {label} {
  foreach {corner spef} [extract_corners $::env(CORNERS) $::env(RESULTS_DIR)/eco_$label] {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, %s corner: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc diode {inst} {
  string match *antenna* [[$inst getMaster] getName]
}

# Rows that hold fixed cells (the capture registers and the lockup latches)
# are kept whole when rows are cut around the macros, so their supply rails
# run across a sample buffer and two partitions and touch the macros' own
# Metal1. Each such rail gives up its length over a macro, 1 um beyond each
# edge, with the via stacks to the straps that stand on that length.
set clearance [ord::microns_to_dbu 1.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  }
}
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}
}
set trimmed 0
set dropped_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    set cuts {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "FOLLOWPIN"} continue
      set spans {}
      foreach box $macro_boxes {
        if {[overlaps $box [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          lappend spans [list [lindex $box 0] [lindex $box 2]]
        }
      }
      if {![llength $spans]} continue
      lappend cuts [list $sbox [lsort -integer -index 0 $spans]]
    }
    foreach cut $cuts {
      lassign $cut sbox spans
      set layer [$sbox getTechLayer]
      set y0 [$sbox yMin]
      set y1 [$sbox yMax]
      set x [$sbox xMin]
      set x_end [$sbox xMax]
      foreach via [concat {*}[lmap other [$net getSWires] {$other getWires}]] {
        if {![$via isVia] || [$via yMin] < $y0 || [$via yMax] > $y1} continue
        foreach span $spans {
          if {[$via xMax] > [lindex $span 0] && [$via xMin] < [lindex $span 1]} {
            odb::dbSBox_destroy $via
            incr dropped_vias
            break
          }
        }
      }
      odb::dbSBox_destroy $sbox
      foreach span $spans {
        lassign $span gap0 gap1
        if {$gap0 > $x} {
          odb::dbSBox_create $swire $layer $x $y0 $gap0 $y1 FOLLOWPIN
        }
        set x [expr {max($x, $gap1)}]
      }
      if {$x < $x_end} {
        odb::dbSBox_create $swire $layer $x $y0 $x_end $y1 FOLLOWPIN
      }
      incr trimmed
    }
  }
}
puts "supply rails trimmed over macros: $trimmed, vias dropped: $dropped_vias"

set_max_fanout 8 [current_design]
read_extraction before
report_state "before repair"

# The tree builder left some registers and clock gates on upper branch nets,
# up to 1.2 mm from their driver, where the clock edge reaches them at up to
# 0.58 ns of slew. Each sink further than 300 um from its driver takes a copy
# of the leaf buffer beside it.
proc add_sink_buffers {block} {
  set far [ord::microns_to_dbu 300.0]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [diode $inst] ||
          ($cell ne "NULL" && [$cell is_buffer])} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} continue
      set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
      set buffer [odb::dbInst_create $block $master clkbuf_sink_$name]
      set sink_net [odb::dbNet_create $block clknet_sink_$name]
      $sink_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $sink_net
      $iterm connect $sink_net
      $buffer setLocation [expr {$x - [$master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "clock sinks far from their driver: $added given a buffer of their own"
}

# the cells as routed, to find what was resized
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}

# Clock buffers with more than 8 loads, which the tree builder left at the
# roots of pclk and the feed clocks, give half their loads, by place, to a
# copy of themselves on the same input.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} continue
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
add_sink_buffers $block

# repair against the extraction
remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# The same rows let cells abut the macros, and their n-wells then stand closer
# to a sample buffer's than the rules allow (NW.b). A blockage 2 um beyond
# each macro's sides moves them off.
set margin [ord::microns_to_dbu 2.0]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {![$master isCore] || [$cell getPlacementStatus] ne "PLACED"} continue
    set cell_box [$cell getBBox]
    if {[overlaps [list $x0 [$box yMin] $x1 [$box yMax]] [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]} {
      lappend blocked [$cell getName]
    }
  }
}
puts "cells moved off the macros' sides: [llength $blocked]"

# Only new, resized and blocked cells move; the others are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name] &&
      [dict get $routed_cells $name] eq [[$inst getMaster] getName] && $name ni $blocked} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {600 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net is routed again. The router stops on the routed top's own
# wires (DRT-1010, off-grid jogs at macro and port pins) when it keeps them.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "signal wires cleared: $cleared"

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# fill once the antenna diodes have their sites
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# extraction drops the router's patches, so the database is written first
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
read_extraction after
report_state "after repair"
