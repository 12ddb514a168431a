# one corner alone, as sign-off reads it
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_OUT)
set stream [open $out w]
puts $stream "# setup at the slow corner, placement parasitics, ideal clock: $::env(REPORT_DB) with $::env(REPORT_SDC)"
close $stream
report_wns -digits 3 >> $out
report_tns -digits 3 >> $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $out
puts [exec cat $out]
