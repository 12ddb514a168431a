# one corner alone, as sign-off reads it
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source flow/lib/rc.tcl
::apply_rc slow
estimate_parasitics -placement

set out [open $::env(REPORT_OUT) w]
puts $out "# setup at the slow corner from $::env(REPORT_DB) and $::env(REPORT_SDC), placement parasitics, ideal clocks"
puts $out [format "wns %.3f ns, tns %.3f ns, %d failing endpoints" [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::endpoint_violation_count max]]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# logic levels of a path, buffers and inverters apart
proc path_levels {path_end} {
  set levels 0
  set buffers 0
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set cell [get_property [$pin instance] ref_name]
      if {[regexp {^sg13g2_(buf|inv|dly)} $cell]} {
        incr buffers
      } else {
        incr levels
      }
    }
  }
  return [list [expr {$levels - 1}] $buffers]
}

proc unit_of {pin_name} {
  set parts [lrange [split $pin_name /] 0 end-1]
  if {![llength $parts]} {
    return port
  }
  if {[llength $parts] > 2 && [lindex $parts 0] in {u_sample_buffer u_channelizer}} {
    return [join [lrange $parts 0 1] /]
  }
  return [lindex $parts 0]
}

# ten worst endpoints
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path_end slack] $path_end]
}
puts $out "\nslack_ns  levels  buffers  start -> end"
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  lassign $entry slack path_end
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%8.3f %6d %8d    %s (%s) -> %s (%s)" $slack {*}[path_levels $path_end] \
    $start [unit_of $start] $end [unit_of $end]]
}

# worst slack by unit
puts $out "\nunit                              endpoints  failing  worst_ns"
set units [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set unit [unit_of [get_full_name $pin]]
  lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0 1e9}}] count failing worst
  dict set units $unit [list [incr count] [expr {$failing + ($slack < 0)}] [expr {min($worst, $slack)}]]
}
foreach unit [lsort [dict keys $units]] {
  puts $out [format "%-32s %10d %8d %9.3f" $unit {*}[dict get $units $unit]]
}

# adc paths, with each register's distance from its pin
puts $out "\nadc pin           register                                      distance_um  slack_ns"
set block [ord::get_db_block]
set adc [$block findInst u_adc]
foreach iterm [$adc getITerms] {
  set pin_name [[$iterm getMTerm] getName]
  if {![regexp {^(SMP_|GAIN)} $pin_name] || [$iterm getNet] eq "NULL"} continue
  set pin_box [$iterm getBBox]
  if {[string match GAIN* $pin_name]} {
    set ends [find_timing_paths -path_delay max -to [get_pins u_adc/$pin_name]]
  } else {
    set ends [find_timing_paths -path_delay max -through [get_pins u_adc/$pin_name]]
  }
  foreach path_end $ends {
    set register ""
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [get_full_name $inst] ne "u_adc" && [llength [get_pins -quiet [get_full_name $inst]/CLK]]} {
        set register $inst
        break
      }
    }
    set box [[sta::sta_to_db_inst $register] getBBox]
    set register [get_full_name $register]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {abs($x - [um [$pin_box xCenter]]) + abs($y - [um [$pin_box yCenter]])}]
    puts $out [format "%-16s  %-45s %10.1f %9.3f" $pin_name $register $distance [get_property $path_end slack]]
  }
}
close $out

# worst paths in full
report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $::env(REPORT_OUT)
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $::env(REPORT_OUT)
report_checks -path_delay max -through [get_pins u_adc/SMP_*] -fields {slew cap fanout} -digits 3 >> $::env(REPORT_OUT)
report_checks -path_delay max -to [get_pins u_adc/GAIN*] -fields {slew cap fanout} -digits 3 >> $::env(REPORT_OUT)
puts [exec sed -n {1,/^Startpoint/p} $::env(REPORT_OUT)]
