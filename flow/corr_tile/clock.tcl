source flow/lib/macro_clock.tcl

# each sum SRAM on a leaf buffer of its own, beside the registers' leaves
attach_macro_clocks $::env(CTS_CLUSTER_SIZE)

# port budgets count from the registers' mean clock arrival once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_SDC)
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
