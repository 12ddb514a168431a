set block [ord::get_db_block]
set die [$block getDieArea]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set adc_keepout 20.0
set channel_depth 50.0
set feed_height 160.0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# macros by kind
set sbufs {}
set west_tiles {}
set east_tiles {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_* { lappend sbufs $inst }
    fe_adc { set adc $inst }
    corr_tile {
      if {[um [[$inst getBBox] xMin]] < [um [$die dx]] / 2} {
        lappend west_tiles $inst
      } else {
        lappend east_tiles $inst
      }
    }
  }
}
set sbufs [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $sbufs]

lassign [macro_box [lindex $sbufs 0]] stack_x0 stack_bottom stack_x1
set west_edge [expr {max(0, [tcl::mathfunc::max {*}[lmap tile $west_tiles {lindex [macro_box $tile] 2}]]) + $halo}]
set east_edge [expr {[tcl::mathfunc::min {*}[lmap tile $east_tiles {lindex [macro_box $tile] 0}]] - $halo}]
set west_low [expr {[tcl::mathfunc::min {*}[lmap tile $west_tiles {lindex [macro_box $tile] 1}]] - $halo}]
set east_high [expr {[tcl::mathfunc::max {*}[lmap tile $east_tiles {lindex [macro_box $tile] 3}]] + $halo}]
set inner_x0 [expr {$stack_x0 - $halo}]
set inner_x1 [expr {$stack_x1 + $halo}]

# x of the adc pin that a register serves, directly or through one gate
proc adc_pin_x {inst adc} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $adc} {
        return [ord::dbu_to_microns [[$other getBBox] xCenter]]
      }
      if {$owner ne $inst && [$iterm isOutputSignal] && [llength [$owner getITerms]] <= 4} {
        foreach next [$owner getITerms] {
          if {![$next isOutputSignal] || [$next getNet] eq "NULL"} continue
          foreach far [[$next getNet] getITerms] {
            if {[$far getInst] eq $adc} {
              return [ord::dbu_to_microns [[$far getBBox] xCenter]]
            }
          }
        }
      }
    }
  }
  utl::error FLW 15 "[$inst getName] reaches no pin of [$adc getName]"
}

# fixed cells abutted in one row, ordered and centred on their targets {inst x}
proc place_row {targets y orientation} {
  set targets [lsort -real -index 1 $targets]
  set width 0
  foreach target $targets {
    set width [expr {$width + [ord::dbu_to_microns [[[lindex $target 0] getMaster] getWidth]]}]
  }
  set centre [expr {([lindex $targets 0 1] + [lindex $targets end 1]) / 2}]
  set x [expr {round(($centre - $width / 2) / 0.48) * 0.48}]
  foreach target $targets {
    set inst [lindex $target 0]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
}

# Rows are cut around the macros before the fixed cells go in: the cut skips
# any row that already holds a placed cell, and its rails would cross a macro.
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y $halo

# capture and gain registers in the first two rows above the adc keep-out
set rows {}
foreach row [$block getRows] {
  lappend rows [list [um [[$row getBBox] yMin]] [$row getOrient]]
}
set rows [lsort -unique -real -index 0 $rows]
set front [expr {[um [[$adc getBBox] yMax]] + $adc_keepout}]
set first [lsearch -real -index 0 -sorted -bisect $rows $front]
if {[lindex $rows $first 0] < $front} {
  incr first
}
set capture {}
set gain {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_capture/(smp_i|smp_q|smp_valid)[[$]} $name]} {
    lappend capture [list $inst [adc_pin_x $inst $adc]]
  } elseif {[regexp {^u_capture/adc_gain\[} $name]} {
    lappend gain [list $inst [adc_pin_x $inst $adc]]
  }
}
if {[llength $capture] != 9 || [llength $gain] != 6} {
  utl::error FLW 16 "found [llength $capture] capture and [llength $gain] gain registers, not 9 and 6"
}
place_row $capture {*}[lindex $rows $first]
place_row $gain {*}[lindex $rows [expr {$first + 1}]]

# Lockup latches sit under their scan outputs. A latch opens half a cycle late,
# so its own wire to the port is all that fits in the output budget.
set latches {}
foreach inst [$block getInsts] {
  if {[string match u_scan_latch*/u_latch [$inst getName]]} {
    set port [lindex [[[$inst findITerm Q] getNet] getBTerms] 0]
    lappend latches [list $inst [um [[[lindex [$port getBPins] 0] getBBox] xCenter]]]
  }
}
place_row $latches {*}[lindex $rows end-1]

# every fixed cell on a row segment
foreach inst [concat [lmap t $capture {lindex $t 0}] [lmap t $gain {lindex $t 0}] [lmap t $latches {lindex $t 0}]] {
  set box [$inst getBBox]
  set seated 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set seated 1
    }
  }
  if {!$seated} {
    utl::error FLW 41 "[$inst getName] lies off the cut rows"
  }
}

# Fence boxes in um. The placer sees a fence as its one rectangle and would
# spread cells over the adc, so the sample path has two fences at the keep-out.
lassign [macro_box $adc] adc_x0 adc_y0 adc_x1 adc_y1
set boxes [dict create]
dict set boxes front [list 0 [expr {$adc_y1 + $adc_keepout}] [expr {$adc_x1 + $adc_keepout}] $west_low]
dict set boxes sample [list [expr {$adc_x1 + $adc_keepout}] 0 $inner_x0 $west_low]
dict set boxes write [list $inner_x0 0 $east_edge [expr {$stack_bottom - $halo}]]
dict set boxes north_east [list [expr {$east_edge + $halo}] $east_high [um [$die xMax]] [um [$die yMax]]]

# pin channels, one to each facing pair
set channels [dict create]
foreach sbuf $sbufs {
  lassign [macro_box $sbuf] x0 y0 x1 y1
  set pin_y [tcl::mathfunc::min {*}[lmap iterm [$sbuf getITerms] {
    expr {[$iterm getSigType] eq "SIGNAL" ? [um [[$iterm getBBox] yMin]] : 1e9}}]]
  set above [lmap other $sbufs {expr {[lindex [macro_box $other] 1] > $y1 ? [lindex [macro_box $other] 1] : 1e9}}]
  set below [lmap other $sbufs {expr {[lindex [macro_box $other] 3] < $y0 ? [lindex [macro_box $other] 3] : -1e9}}]
  if {$pin_y > ($y0 + $y1) / 2} {
    set low [expr {$y1 + $halo}]
    set high [expr {[tcl::mathfunc::min {*}$above] - $halo}]
    if {$high - $low > 1.5 * $channel_depth} {
      set high [expr {$low + $channel_depth}]
    }
  } else {
    set high [expr {$y0 - $halo}]
    set low [expr {[tcl::mathfunc::max {*}$below] + $halo}]
    if {$high - $low > 1.5 * $channel_depth} {
      set low [expr {$high - $channel_depth}]
    }
  }
  regexp {u_sbuf(\d+)/} [$sbuf getName] -> index
  dict lappend channels [list $inner_x0 $low $inner_x1 $high] $index
}
set channel_of [dict create]
dict for {box indices} $channels {
  set name channel[join $indices {}]
  dict set boxes $name $box
  foreach index $indices {
    dict set channel_of $index $name
  }
}

# hub in the widest gap of the stack
set widest 0
foreach lower [lrange $sbufs 0 end-1] upper [lrange $sbufs 1 end] {
  set gap [expr {[lindex [macro_box $upper] 1] - [lindex [macro_box $lower] 3]}]
  if {$gap > $widest} {
    set widest $gap
    dict set boxes hub [list $inner_x0 [expr {[lindex [macro_box $lower] 3] + $halo}] \
      $inner_x1 [expr {[lindex [macro_box $upper] 1] - $halo}]]
  }
}

# feed registers beside each partition's job and sample pins
foreach tile [concat $west_tiles $east_tiles] {
  set pins {}
  foreach iterm [$tile getITerms] {
    if {[regexp {^(job|smp)_} [[$iterm getMTerm] getName]]} {
      lappend pins [um [[$iterm getBBox] yMin]]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  set height [expr {max($feed_height, [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins])}]
  if {$tile in $west_tiles} {
    set x0 $west_edge
    set x1 $inner_x0
    set column $west_tiles
  } else {
    set x0 $inner_x1
    set x1 $east_edge
    set column $east_tiles
  }

  # both pin groups of a column meet at its channel, so each box keeps to its own half
  lassign [macro_box $tile] - tile_y0 - tile_y1
  set low 0
  set high [um [$die yMax]]
  foreach other $column {
    lassign [macro_box $other] - other_y0 - other_y1
    if {$other_y1 <= $tile_y0} {
      set low [expr {max($low, ($other_y1 + $tile_y0) / 2)}]
    } elseif {$other_y0 >= $tile_y1} {
      set high [expr {min($high, ($tile_y1 + $other_y0) / 2)}]
    }
  }
  set y0 [expr {max($low, min($middle - $height / 2, $high - $height))}]
  regexp {(\d+)$} [$tile getName] -> index
  dict set boxes feed$index [list $x0 $y0 $x1 [expr {min($high, $y0 + $height)}]]
}

# Fence of an instance by its hierarchical name. The core side of the bus slave's
# handshake goes to the hub beside the register file, which leaves the long wires
# on the crossings and their 8.5 ns bound. The slave's gates are left free, since
# their names do not tell their clock.
proc fence_of {name channel_of} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_scheduler/(?:partition|job_valid)\[(\d)\]} $name -> index]} {
    return feed$index
  }
  if {[regexp {^u_sample_buffer/u_read_server/(?:feed|pending|smp_valid)\[(\d)\]} $name -> index]} {
    return feed$index
  }
  if {[regexp {^u_sample_buffer/u_read_server/pending_addr\[(\d+)\]} $name -> bit]} {
    return feed[expr {$bit / 12}]
  }
  if {[regexp {^u_peak_select/pk_ready\[(\d)\]} $name -> index]} {
    return feed$index
  }
  if {[regexp {^u_sample_buffer/u_(?:port|sbuf)(\d)/} $name -> index]} {
    return [dict get $channel_of $index]
  }
  if {[regexp {^u_(?:capture|agc|time_base)/} $name]} {
    return front
  }
  if {[regexp {^u_channelizer/} $name]} {
    return sample
  }
  if {[regexp {^u_(?:requant|sample_buffer/u_capture_ctrl)/} $name]} {
    return write
  }
  if {[regexp {^u_(?:scheduler|peak_select|reg_file|sample_buffer)/} $name]} {
    return hub
  }
  if {[regexp {^u_apb_regs/(?:u_request_sync/|armed\$|ack\$|core_up\$|read_hold\[)} $name]} {
    return hub
  }
  if {[regexp {^u_apb_regs/_} $name]} {
    return ""
  }
  if {[regexp {^u_(?:apb_regs|result_queue|rst_apb)/} $name]} {
    return north_east
  }
  return ""
}

# regions on whole sites and rows, and their groups
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set groups [dict create]
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set box [list [expr {ceil($x0 / $site_width - 1e-6) * $site_width}] [expr {ceil($y0 / $row_height - 1e-6) * $row_height}] \
    [expr {floor($x1 / $site_width + 1e-6) * $site_width}] [expr {floor($y1 / $row_height + 1e-6) * $row_height}]]
  dict set boxes $name $box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  dict set groups $name [odb::dbGroup_create $region $name]
}

set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [fence_of [$inst getName] $channel_of]
  if {$name eq ""} continue
  [dict get $groups $name] addInst $inst
  dict set area $name [expr {[dict exists $area $name] ? [dict get $area $name] : 0}]
  dict set area $name [expr {[dict get $area $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# fill of each fence
proc row_area {box} {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set total 0.0
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    set width [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
    if {$width > 0 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
      set total [expr {$total + [um $width] * [um [$bbox dy]]}]
    }
  }
  return $total
}

dict for {name box} $boxes {
  set cells [expr {[dict exists $area $name] ? [dict get $area $name] : 0}]
  set free [row_area $box]
  puts [format "fence %-14s %7.1f %7.1f %7.1f %7.1f  cells %7.0f um2 in rows of %7.0f um2 (%2.0f%%)" \
    $name {*}$box $cells $free [expr {$free > 0 ? 100.0 * $cells / $free : 0}]]
}
