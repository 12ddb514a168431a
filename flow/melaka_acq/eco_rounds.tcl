source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed.odb 6_0_eco_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
source flow/lib/clock_wires.tcl
source flow/melaka_acq/eco_lib.tcl
# fill goes in at the end, once the last antenna diodes have their sites
remove_fillers

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# The full reroute moves hold by up to 0.3 ns from what the global routes
# showed, mostly through the clock nets' new wires. A last round repairs
# against the detailed routes as the first session extracted them and routes
# again only the nets whose pins it changes, so that the wires that were
# judged stay. The margin covers flat timing, which read the top's own paths
# up to 66 ps worse than sign-off on run 2.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed_$corner.spef
}
report_state "rerouted"
# Sign-off allows 150 ps of clock slew at register pins at the typical corner.
# Run 3 read 0.152 and 0.251 ns there on two pins that read 0.204 and 0.330 ns
# at the slow corner, so 0.19 ns at the slow corner stands for the limit.
set slow_clock_pins [::clock_pins_over 0.19]
puts "register clock pins over 0.19 ns of slew: [llength $slow_clock_pins]"
if {[llength $slow_clock_pins] || [below 0.05]} {
  set pins [net_pins]
  set cells [cell_masters]
  global_route -start_incremental -allow_congestion
  ::upsize_slow_clock_drivers $slow_clock_pins
  ::rehang_slow_clock_pins 0.19 100 8
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  }
  repair_timing -setup -setup_margin 0.1 -verbose
  repair_timing -hold -hold_margin 0.1 -verbose
  legalize_changes $cells
  set changed 0
  dict for {name now} [net_pins] {
    if {[dict exists $pins $name] && [dict get $pins $name] eq $now} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "last round: nets routed again: $changed"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_last.rpt
  route_antennas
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
puts "register clock pins over 0.19 ns of slew: [llength [::clock_pins_over 0.19]]"
