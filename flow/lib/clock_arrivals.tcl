# one corner alone, as sign-off reads it
set corner $::env(ARRIVAL_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)

# parasitics: extracted, or estimated from the global routes or the placement
set parasitics $::env(ARRIVAL_PARASITICS)
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  source flow/lib/rc.tcl
  ::apply_rc $corner
  estimate_parasitics -$parasitics
}

set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# the clock arrival at a pin, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc summary {label times mean} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set own [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set off [expr {max($high - $mean, $mean - $low)}]
  format "%-16s %5d  mean %6.3f  min %6.3f  max %6.3f  skew %6.3f  furthest from the mean of all %6.3f" \
    $label [llength $times] $own $low $high [expr {$high - $low}] $off
}

# register clock pins, macros apart
set registers [dict create]
set macros [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [get_full_name $cell]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set macros [get_full_name $pin] [arrival $pin]
  } else {
    dict set registers $inst [list [get_full_name $pin] [arrival $pin]]
  }
}
set all_times [lmap {inst entry} $registers { lindex $entry 1 }]
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]

# registers that capture from a data input or launch to an output
set skipped $::env(ARRIVAL_SKIP_PORTS)
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $skipped && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set at_ports [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $inst]} {
    dict set at_ports $inst [dict get $registers $inst]
  }
}
set port_times [lmap {inst entry} $at_ports { lindex $entry 1 }]

set out [open $::env(ARRIVAL_OUT) w]
puts $out "# clock arrival (ns, midway between early and late) at corner $corner"
puts $out "# database $::env(ARRIVAL_DB), parasitics $parasitics, constraints $::env(ARRIVAL_SDC)"
puts $out "# ports left out: $skipped; written by flow/lib/clock_arrivals.tcl"
puts $out [summary registers $all_times $mean]
puts $out [summary "port registers" $port_times $mean]
dict for {pin time} $macros {
  puts $out [format "%-40s %6.3f" $pin $time]
}
puts $out "\nport registers, earliest first"
foreach entry [lsort -real -index 1 [dict values $at_ports]] {
  puts $out [format "%6.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $out
puts [exec head -6 $::env(ARRIVAL_OUT)]
