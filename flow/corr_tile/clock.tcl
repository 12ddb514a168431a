source flow/lib/macro_clock.tcl

# The sum SRAMs hold their inputs 0.96 ns past the clock at the slow corner
# (0.39 ns at the fast one), and their read paths have 2 ns to spare, so each
# gets a buffer of its own one level ahead of the register leaves.
attach_macro_clocks $::env(CTS_CLUSTER_SIZE) 1

# port budgets count from the registers' mean clock arrival once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Estimated parasitics put the gated branches up to 0.2 ns later than
# extraction does, which hid 0.3 ns of hold at the SRAM inputs at the slow
# corner. The flow repairs those inputs against 0.35 ns more hold uncertainty.
# A pin's uncertainty replaces the clock's, so the setup figure is given too.
set_clock_uncertainty -setup 0.25 [macro_clock_pins]
set_clock_uncertainty -hold 0.4 [macro_clock_pins]

# setup and hold repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# slack after repair, at each corner
foreach corner $::env(CORNERS) {
  puts [format "after repair, %s corner: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
