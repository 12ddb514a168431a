# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# parasitics as sign-off extracts them
source flow/lib/rc.tcl
set spef [dict get [extract_corners [list $corner] $::env(VIEW_DIR)/$::env(DESIGN_NAME)] $corner]
read_spef $spef

# The top's own cells drive these pins, so the port driving cell of the
# block's constraints is left out; kept in, it would add its delay to every arc.
rename ::set_driving_cell ::block_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::block_set_driving_cell ::set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts [format "%s corner: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
