# reset tree buffers that the repair after global routing added or sized down
source flow/lib/reset_tree.tcl
if {[llength [::weak_reset_buffers]]} {
  global_route -start_incremental
  ::upsize_reset_tree
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_reset_tree.rpt
  check_placement -verbose
}
