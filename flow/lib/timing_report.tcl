# one corner alone, as sign-off reads it
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source flow/lib/rc.tcl
::apply_rc slow
estimate_parasitics -placement

set out $::env(REPORT_OUT)
set stream [open $out w]
puts $stream "# setup at the slow corner with placement parasitics and an ideal clock"
puts $stream "# database $::env(REPORT_DB), constraints $::env(REPORT_SDC); written by flow/lib/timing_report.tcl"
puts $stream [format "worst slack %.3f ns, total negative slack %.3f ns" [worst_slack -max] [total_negative_slack -max]]
puts $stream "\nworst 10 paths"
puts $stream [format "%8s  %-60s %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 9] {
  puts $stream [format "%8.3f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $stream ""
close $stream
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $out
puts [exec cat $out]
