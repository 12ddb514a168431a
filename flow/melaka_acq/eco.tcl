source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
source flow/lib/reset_tree.tcl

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

# Margins: detailed routes carry up to a fifth more capacitance than the
# global routes that the second pass judges, and hold buffers and legalizing
# change nets that setup repair had judged.
# Reset buffers are sized up ahead of timing repair, since a faster reset
# tree makes removal checks tighter.
proc repair {} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  ::upsize_reset_tree
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.1 -verbose
}

# The flow repairs the SRAM inputs' hold against 0.35 ns more uncertainty,
# which stands in for the estimates' error at their gated clock branches.
# Against extraction the clock's own uncertainty applies.
unset_clock_uncertainty -setup -hold [get_pins u_sample_buffer/u_sbuf*/u_macro/A_CLK]

# the cells as routed, to find what repair adds or resizes
remove_fillers
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}

# Clock roots that the tree builder left over the fanout limit are split, and
# the registers at the sample buffer SRAMs' bit-mask and data pins take the
# stronger flop: sign-off read 0.644 ns of slew at four A_BM pins (the SRAM's
# limit is 0.595 ns at the slow corner), which repair left in place.
source flow/lib/clock_wires.tcl
::split_wide_clock_nets 8
set strong_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  if {![regexp {^u_sample_buffer/u_port[0-9]/sram_(enable|nibble)\[} [string map {\\ {}} [$inst getName]]]} continue
  $inst swapMaster $strong_flop
  incr sized
}
puts "registers at the SRAM mask and data pins sized up: $sized"

# repair against the routed wires as sign-off extracts them
read_extraction before
report_state "routed"
repair
legalize_changes $routed_cells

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

# nets whose new global routes differ from their old wires are repaired once more
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
report_state "at global route"
repair
global_route -start_incremental
legalize_changes $routed_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_incremental.rpt
estimate_parasitics -global_routing
report_state "repaired at global route"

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
