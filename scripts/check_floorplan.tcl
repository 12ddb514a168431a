# usage: openroad -exit -no_init scripts/check_floorplan.tcl, with env LEVEL (melaka_acq or corr_tile)
# and ODB (the placed or final database); prints FLOORPLAN PASS or FLOORPLAN FAIL and exits 1 on a fault.

set level $::env(LEVEL)
set targets {
  melaka_acq {utilization 52.0 top_layer TopMetal1 supply_layers {Metal1 TopMetal1 TopMetal2} chains 9}
  corr_tile {utilization 54.0 top_layer Metal5 supply_layers {Metal1 Metal5 TopMetal1} chains 2}
}
if {![dict exists $targets $level]} {
  puts "FLOORPLAN FAIL: unknown level $level"
  exit 1
}
set target [dict get $targets $level]
set utilization_band 8.0
set adc_keepout 20.0
set channel_max 30.0
set sbuf_channel_min 60.0

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FLOORPLAN FAIL: no database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB is not set)}}]"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# measured outline
puts "database $::env(ODB)"
foreach {name box} [list die $die core $core] {
  puts [format "%s %.2f x %.2f um, %.0f um2, from (%.2f, %.2f) um" $name [um [$box dx]] [um [$box dy]] \
    [expr {[um [$box dx]] * [um [$box dy]]}] [um [$box xMin]] [um [$box yMin]]]
}

# flow settings
set config_text [read [open flow/$level/config.mk]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> max_layer]} {
  fault "flow/$level/config.mk sets no MAX_ROUTING_LAYER"
} elseif {$max_layer ne [dict get $target top_layer]} {
  fault "signals are routed up to $max_layer, not [dict get $target top_layer]"
}

# macros by kind
set tiles {}
set sbufs {}
set adcs {}
set sums {}
set std_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    corr_tile { lappend tiles $inst }
    RM_IHPSG13_1P_512x64_* { lappend sbufs $inst }
    RM_IHPSG13_1P_256x64_* { lappend sums $inst }
    fe_adc { lappend adcs $inst }
    default {
      if {[$master isCore] && ![$master isFiller]} {
        set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  if {[$master isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro [$inst getName] is not fixed"
  }
}

# utilization: own cells and macros over the core less the partitions and their channels
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0
foreach inst [concat $sbufs $adcs $sums] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set tile_area 0
foreach inst $tiles {
  set box [$inst getBBox]
  set tile_area [expr {$tile_area + [um [$box getDX]] * [um [$box getDY]]}]
}

# channels between partitions of one column
set channel_area 0
foreach a $tiles {
  foreach b $tiles {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] != [$box_b xMin]} continue
    set gap [expr {[um [expr {max([$box_a yMin], [$box_b yMin]) - min([$box_a yMax], [$box_b yMax])}]]}]
    set low [expr {min([$box_a yMax], [$box_b yMax])}]
    set high [expr {max([$box_a yMin], [$box_b yMin])}]
    set occupants [lmap inst [$block getInsts] {
      set cell [$inst getBBox]
      expr {[$cell xMax] > [$box_a xMin] && [$cell xMin] < [$box_a xMax] && [$cell yMax] > $low && [$cell yMin] < $high
        && ![[$inst getMaster] isFiller] ? [$inst getName] : [continue]}
    }]
    puts [format "channel %s to %s: %.2f um at y %.2f to %.2f um, %d instances in it" [$a getName] [$b getName] \
      $gap [um $low] [um $high] [llength $occupants]]
    if {$gap <= 0 || $gap > $channel_max} {
      fault "channel between [$a getName] and [$b getName] is $gap um, not above 0 and at most $channel_max"
    }
    set channel_area [expr {$channel_area + max($gap, 0) * [um [$box_a getDX]]}]
  }
}
set region_area [expr {$core_area - $tile_area - $channel_area}]
set utilization [expr {100.0 * ($std_area + $macro_area) / $region_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, region %.0f um2: core less %.0f um2 of partitions and %.0f um2 of channels)" \
  $utilization $std_area $macro_area $region_area $tile_area $channel_area]
if {abs($utilization - [dict get $target utilization]) > $utilization_band} {
  fault [format "utilization %.1f%% is more than %.0f points from %.0f%%" \
    $utilization $utilization_band [dict get $target utilization]]
}

# keep-out ring around the adc
foreach adc $adcs {
  set box [$adc getBBox]
  set ring [ord::microns_to_dbu $adc_keepout]
  set x0 [expr {[$box xMin] - $ring}]
  set y0 [expr {[$box yMin] - $ring}]
  set x1 [expr {[$box xMax] + $ring}]
  set y1 [expr {[$box yMax] + $ring}]
  set inside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr inside
    }
  }
  if {$inside} {
    fault "$inside cells lie within $adc_keepout um of [$adc getName]"
  }
  if {[$adc getOrient] ni {R0 MY}} {
    fault "[$adc getName] is [$adc getOrient], so its pins do not face north"
  }
}

# side of an instance that its signal pins sit on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {north 0 south 0 east 0 west 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set distances [list \
      north [expr {[$box yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$box yMin]}] \
      east [expr {[$box xMax] - [$pin xMax]}] west [expr {[$pin xMin] - [$box xMin]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# partitions face the centre column
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach tile $tiles {
  set box [$tile getBBox]
  set inner [expr {[$box xMax] < $die_middle ? "east" : "west"}]
  set side [pin_side $tile]
  if {$side ne $inner} {
    fault "[$tile getName] ([$tile getOrient]) has its pins on the $side edge, not the inner $inner edge"
  }
  set along [expr {$side in {east west} ? {yMin yMax} : {xMin xMax}}]
  set low {}
  set high {}
  foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend low [$pin [lindex $along 0]]
    lappend high [$pin [lindex $along 1]]
  }
  puts [format "%s (%s) pin group on the %s edge, %s %.2f to %.2f um, %d pins" [$tile getName] [$tile getOrient] $side \
    [expr {$side in {east west} ? "y" : "x"}] [um [tcl::mathfunc::min {*}$low]] [um [tcl::mathfunc::max {*}$high]] [llength $low]]
}

# sample buffers: pins face a channel at least sbuf_channel_min wide, shared by a pair
foreach sbuf $sbufs {
  set box [$sbuf getBBox]
  set side [pin_side $sbuf]
  if {$side ni {north south}} {
    fault "[$sbuf getName] has its pins on the $side edge"
    continue
  }
  set clear [um [expr {$side eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]]
  foreach other [concat $sbufs $tiles $adcs] {
    if {$other eq $sbuf} continue
    set obox [$other getBBox]
    if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
    if {$side eq "north" && [$obox yMin] >= [$box yMax]} {
      set clear [expr {min($clear, [um [expr {[$obox yMin] - [$box yMax]}]])}]
    }
    if {$side eq "south" && [$obox yMax] <= [$box yMin]} {
      set clear [expr {min($clear, [um [expr {[$box yMin] - [$obox yMax]}]])}]
    }
  }
  if {$clear < $sbuf_channel_min} {
    fault "[$sbuf getName] ([$sbuf getOrient]) has only $clear um in front of its pins"
  }
}

# ports: digital on the north edge at the top, on the east edge in the partition
set want_side [expr {$level eq "melaka_acq" ? "north" : "east"}]
set port_sides {}
set supply_sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
        [$box xMax] == [$die xMax] ? "east" : [$box xMin] == [$die xMin] ? "west" : "inside"}]
      if {$kind in {POWER GROUND}} {
        if {$side ni [expr {[dict exists $supply_sides $name] ? [dict get $supply_sides $name] : {}}]} {
          dict lappend supply_sides $name $side
        }
        if {$level eq "melaka_acq" && $layer ne "TopMetal2"} {
          fault "supply pin $name is on $layer, not TopMetal2"
        }
        if {$level eq "melaka_acq" && $name in {AVDD AVSS} && [$box xMin] != [$die xMin]} {
          fault "analog supply pin $name is not on the west edge"
        }
        if {$level eq "melaka_acq" && $name in {VDD VSS} && [$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
          fault "supply pin $name is not on the west or east edge"
        }
        continue
      }
      set along [expr {$side in {east west} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
      if {[dict exists $port_sides $side]} {
        lassign [dict get $port_sides $side] count low high
        dict set port_sides $side [list [incr count] [expr {min($low, [lindex $along 0])}] [expr {max($high, [lindex $along 1])}]]
      } else {
        dict set port_sides $side [list 1 {*}$along]
      }
      if {$side ne $want_side} {
        fault "port $name is on the $side edge, not the $want_side edge"
      }
    }
  }
  if {$kind ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    fault "port $name is not placed"
  }
}
foreach {side span} $port_sides {
  lassign $span count low high
  puts [format "%d port pins on the %s edge, %s %.2f to %.2f um" $count $side \
    [expr {$side in {east west} ? "y" : "x"}] [um $low] [um $high]]
}
puts "supply pins by edge: [join [lmap {name sides} $supply_sides {list $name {*}[lsort $sides]}] {, }]"

# supply layers: no strap or ring outside the level's grid layers; via stacks leave only small patches between
set allowed [dict get $target supply_layers]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $allowed} {
        fault "supply net [$net getName] has a wire on $layer"
        break
      }
    }
  }
}

# signal wires, where the design is routed
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set layer_use {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set layers {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    dict set layers [$layer getName] [$layer getRoutingLevel]
  }
  foreach {layer_name layer_level} $layers {
    dict incr layer_use $layer_name
    if {$layer_level > $top_level} {
      fault "net [$net getName] is routed on $layer_name"
    }
  }
}
if {$routed} {
  puts "routed signal nets: $routed, nets by layer: [join [lmap {name count} $layer_use {list $name $count}] {, }]"
}

# scan chains, traced from each scan_in port through scan flops, partitions, lockup latches and buffers
# to a scan_out port. Only a flop's SCD pin or a partition's scan_in pin ends a step, and only buffers,
# inverters, delay cells and latches entered at D are passed, so that a functional load never
# carries the trace into another chain. Hold repair put more than 8 delay cells on one step of a
# routed top's chain, so a step may pass up to 32 cells.
proc next_scan_input {net depth} {
  if {$net eq "NULL" || $depth > 32} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] getName] eq "corr_tile" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      return [list tile $inst [$inst findITerm "scan_out\[$index\]"]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set latch [expr {[string match sg13g2_dl\[hl\]* $master] && [[$iterm getMTerm] getName] eq "D"}]
    if {[llength $outputs] != 1 || !([llength $inputs] == 1 || $latch) || $master eq "corr_tile"} continue
    set found [next_scan_input [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}
set chains 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set step [next_scan_input [$bterm getNet] 0]
  set length 0
  set through {}
  set visited {}
  while {[lindex $step 0] in {flop tile} && $length < 100000} {
    set inst [lindex $step 1]
    if {[dict exists $visited [$inst getName]]} {
      fault "scan chain from [$bterm getName] returns to [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    set stitched 1
    if {[lindex $step 0] eq "flop"} {
      incr length
      set out [$inst findITerm Q]
    } else {
      set out [lindex $step 2]
      lappend through "[$inst getName] [[$out getMTerm] getName]"
    }
    set step [next_scan_input [expr {$out eq "NULL" ? "NULL" : [$out getNet]}] 0]
  }
  if {[lindex $step 0] eq "port"} {
    incr chains
    puts "chain [$bterm getName] -> [lindex $step 1]: $length flops[expr {[llength $through] ? ", through [join $through {, }]" : ""}]"
  }
}
if {$stitched} {
  if {$chains != [dict get $target chains]} {
    fault "$chains scan chains run from scan_in to scan_out, not [dict get $target chains]"
  }
} else {
  puts "note: the scan chains are not stitched yet, so their count is not judged"
}

if {[llength $faults]} {
  puts "FLOORPLAN FAIL ([llength $faults] faults)"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
