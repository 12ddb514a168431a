source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
source flow/lib/reset_tree.tcl

source flow/melaka_acq/eco_lib.tcl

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
set routed_cells [cell_masters]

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
# sign-off's port-skew limit is 0.5 ns; its mean counts the registers of one clock
::pull_in_late_port_registers 0.4 8 {scan_en scan_mode rst_n presetn}
repair
legalize_changes $routed_cells

# Every signal net is routed again, so that the next repair judges all of them
# on one set of global routes.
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

route_antennas

if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
# The last round runs in a session of its own (flow/melaka_acq/eco_rounds.tcl),
# since in this one the global routes' parasitics stand behind the extraction
# and repair stops on them (EST-0104). Extraction drops the router's patches,
# which the router then refuses (DRT-1010), so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc
read_extraction routed
report_state "rerouted"
