read_db $::env(GROUTE_DB)
source $::env(FASTROUTE_TCL)
set out $::env(GROUTE_DIR)
file mkdir $out

pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
  -congestion_report_file $out/congestion.rpt
write_guides $out/melaka_acq.guide
write_db $out/groute.odb

set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# centre column between the partitions
set column_x0 0
set column_x1 [$block getDieArea]
set column_x1 [$column_x1 xMax]
set sbufs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "corr_tile"} {
    if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
      set column_x0 [expr {max($column_x0, [$box xMax])}]
    } else {
      set column_x1 [expr {min($column_x1, [$box xMin])}]
    }
  } elseif {[string match RM_IHPSG13_1P_512x64_* $master]} {
    lappend sbufs $inst
  }
}
set sbufs [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $sbufs]

set report [open $out/centre_column.rpt w]
puts $report [format "centre column x %.1f to %.1f um" [um $column_x0] [um $column_x1]]

# overflowing global cells in the column, by layer
set overflow [dict create]
if {[file exists $out/congestion.rpt]} {
  set stream [open $out/congestion.rpt]
  set text [read $stream]
  close $stream
  foreach {all layer x0 y0 x1 y1} [regexp -all -inline {layer (\S+)[^\n]*?\(([\d.]+), ([\d.]+)\)[^\n]*?\(([\d.]+), ([\d.]+)\)} $text] {
    if {$x1 * 1000 > $column_x0 && $x0 * 1000 < $column_x1} {
      dict incr overflow $layer
    }
  }
}
puts $report "overflowing global cells in the column: [expr {[dict size $overflow] ? $overflow : 0}]"

# signals across the middle of each sample buffer row, by layer
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend layers [$layer getName]
  }
}
puts $report "\nrow                              [join [lmap layer $layers {format %9s $layer}]]    total"
foreach sbuf $sbufs {
  set box [$sbuf getBBox]
  set cut [expr {([$box yMin] + [$box yMax]) / 2}]
  set crossings [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {[$guide_box yMin] < $cut && [$guide_box yMax] > $cut && \
          [$guide_box xMax] > $column_x0 && [$guide_box xMin] < $column_x1} {
        dict incr crossings [[$guide getLayer] getName]
      }
    }
  }
  set counts [lmap layer $layers {expr {[dict exists $crossings $layer] ? [dict get $crossings $layer] : 0}}]
  puts $report [format "%-32s %s %8d" [$sbuf getName] [join [lmap count $counts {format %9d $count}]] \
    [tcl::mathfunc::round [::tcl::mathop::+ {*}$counts]]]
}

# congestion map, where a display exists
if {[gui::enabled]} {
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set die [$block getDieArea]
  save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width 1600 $out/congestion.png
}
close $report
puts [exec cat $out/centre_column.rpt]
