# Third repair round of the routed top. The earlier rounds repaired against
# sign-off's extraction of the old wiring and then routed every signal net
# again; the new buffers' nets were judged without wires (EST-0027), and the
# new wiring left 62 slew and 54 capacitance misses, 10 fast-corner hold misses
# and two clock misses (a port register 0.6 ns after the mean, a register clock
# pin at 236 ps of slew). This round moves the clock buffers that drive long
# wires, upsizes the reset tree, routes globally and repairs against the global
# routes, with the via resistance of the technology LEF and each corner's
# capacitance scale as sign-off extracts them, so that every net the repair
# makes or changes is judged with its own route.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/extract.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]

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
  foreach {corner spef} [extract_corners $::env(CORNERS) $::env(RESULTS_DIR)/eco_$label] {
    read_spef -corner $corner $spef
  }
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && [$cell is_buffer]}
}

read_extraction before
report_state "before repair"

# The tree's upper buffers stand in the centre column, and some of them drive
# leaf buffers at the die's lower edge over 1.3 mm of wire: the leaf inputs see
# up to 0.6 ns of slew at the slow corner, and a port register there is clocked
# 0.6 ns after the mean. A clock buffer whose register loads see more than
# 0.2 ns of slew at the slow corner, or whose buffer loads see more than
# 0.45 ns, moves to halfway between its driver and the centre of its loads, so
# that the wire is split between the two nets.
set moved_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set slow_load 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match *antenna* [[$inst getMaster] getName]]} continue
    lappend loads $iterm
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {$slew > ([is_buffer $inst] ? 0.45 : 0.2)} {
      set slow_load 1
    }
  }
  if {!$slow_load || $driver eq "" || ![llength $loads] || ![is_buffer [$driver getInst]]} continue
  set buffer [$driver getInst]
  set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set parent ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent $iterm
    }
  }
  if {$parent eq ""} continue
  lassign [$parent getAvgXY] found px py
  lassign [centre $loads] cx cy
  lassign [$buffer getLocation] bx by
  set x [expr {($px + $cx) / 2}]
  set y [expr {($py + $cy) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved_buffers [$buffer getName]
  puts [format "%s: moved from %.1f %.1f to %.1f %.1f (driver at %.1f %.1f, loads' centre %.1f %.1f)" \
    [$buffer getName] [expr {$bx / 1e3}] [expr {$by / 1e3}] [expr {$x / 1e3}] [expr {$y / 1e3}] \
    [expr {$px / 1e3}] [expr {$py / 1e3}] [expr {$cx / 1e3}] [expr {$cy / 1e3}]]
}
puts "clock buffers moved between driver and loads: [llength $moved_buffers]"

# The reset of the top's registers and of the partitions' rst_n pins fans out
# through buf_1 and buf_2 cells at up to 1.2 ns of slew, 1 ns a stage: sign-off
# met its recovery checks at the top, but flat timing through a partition's own
# reset tree missed recovery by 0.25 ns. Each buf_1 and buf_2 of that tree
# becomes a buf_4.
proc reset_buffers {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B" || ([[$inst getMaster] isBlock] && $pin eq "rst_n")} {
        dict set nets [$net getName] $net
      }
    }
  }
  set buffers [dict create]
  set frontier [dict values $nets]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![is_buffer $inst] || [dict exists $buffers [$inst getName]]} continue
        dict set buffers [$inst getName] $inst
        foreach input [$inst getITerms] {
          set in_net [$input getNet]
          if {[$input isInputSignal] && $in_net ne "NULL" && ![dict exists $nets [$in_net getName]]} {
            dict set nets [$in_net getName] $in_net
            lappend next $in_net
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $buffers]
}
set upsized {}
foreach inst [reset_buffers $block] {
  set name [[$inst getMaster] getName]
  if {$name ni {sg13g2_buf_1 sg13g2_buf_2}} continue
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
  lappend upsized [$inst getName]
}
puts "reset tree buffers upsized: [llength $upsized]"

# legalize the moved and upsized buffers; every other cell stays where it is
remove_fillers
set free [dict create]
foreach name [concat $moved_buffers $upsized] {
  dict set free $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {600 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the rest of the round moves only the cells that repair adds or resizes
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}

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

# Global-route parasitics as sign-off extracts: the technology LEF's cut
# resistance (20 ohm on Via1 to Via4, where the platform's RC setup gives 2)
# and each corner's capacitance scale on the platform's layer rules. Those
# rules give Metal5 half of Metal4's capacitance and TopMetal1 none, while the
# LEF gives the two about what it gives Metal4. A quarter of this top's wire
# is on Metal5 (806 of 3,181 mm in a first run of this round), and the long
# nets that run left over the capacitance limit read 0.23 to 0.29 fF per um
# of their bounding box in sign-off's extraction. Metal5 and TopMetal1 take
# Metal4's capacitance here, and TopMetal1 the LEF's sheet resistance over its
# width.
set platform_rc {}
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
    dict set platform_rc $layer [list $ohms $farads]
  }
}
close $stream
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $platform_rc $layer]} {
    error "$::env(PLATFORM_DIR)/setRC.tcl gives no rule for $layer"
  }
}
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set metal4_farads [lindex [dict get $platform_rc Metal4] 1]
dict set platform_rc Metal5 [list [lindex [dict get $platform_rc Metal5] 0] $metal4_farads]
dict set platform_rc TopMetal1 [list [expr {[$top_metal getResistance] / [ord::dbu_to_microns [$top_metal getWidth]] / 1e3}] $metal4_farads]
cut_resistance_from_lef
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  dict for {layer rc} $platform_rc {
    lassign $rc ohms farads
    set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -corner $corner -via $via -resistance [expr {[[[ord::get_db_tech] findLayer $via] getResistance] / 1e3}]
  }
}
puts "global-route layer rules: $platform_rc"

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
report_state "at global route"

# Only new and resized cells move; the others are locked while they are legalized.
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
  global_route -start_incremental
  detailed_placement -max_displacement {600 300}
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_incremental.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  estimate_parasitics -global_routing
}

# Two passes, each with margins for what detailed routing adds: hold buffers
# and legalizing change nets that the first pass had judged.
foreach pass {1 2} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.12 -verbose
  legalize_changes $routed_cells
  report_state "after repair pass $pass"
}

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
