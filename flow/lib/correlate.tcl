# the flow's own figures on a routed database, as its repair reads them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

proc state {label} {
  foreach corner $::env(CORNERS) {
    puts [format "CORRELATE %s | %s | setup %.4f | hold %.4f" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  puts [format "CORRELATE %s | all | slew %d | capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

foreach {corner spef} [::extract_corners $::env(CORNERS) $::env(RESULTS_DIR)/correlate] {
  read_spef -corner $corner $spef
}
state "flow constraints"

# A database written before the flow gave the SRAM clock pins a setup figure
# of their own is read both ways.
set sram_clocks [get_pins -quiet u_sample_buffer/u_sbuf*/u_macro/A_CLK]
if {[llength $sram_clocks]} {
  set_clock_uncertainty -setup 0.25 $sram_clocks
  state "setup uncertainty at the SRAM clock pins"
  unset_clock_uncertainty -hold $sram_clocks
  set_clock_uncertainty -hold 0.05 $sram_clocks
  state "clock uncertainty at the SRAM clock pins"
}
