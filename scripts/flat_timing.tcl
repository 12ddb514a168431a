# one mode and corner; each level with its own parasitics
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_source $::env(FLAT_TOP_SOURCE)
set clocks $::env(FLAT_CLOCKS)
set out $::env(FLAT_OUT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set failures {}
set figures [dict create mode $mode corner $corner top_source $top_source clocks $clocks top_db $::env(FLAT_TOP_DB) \
  tile_db $::env(FLAT_TILE_DB) sdc $::env(FLAT_SDC)]

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

proc figure {key value} {
  dict set ::figures $key $value
}

# slack in ns, or empty where there is no path
proc ns {seconds} {
  if {$seconds eq "" || abs($seconds) > 1e-3} {
    return ""
  }
  format %.4f [expr {$seconds * 1e9}]
}

proc place {pin} {
  if {[regexp {^(u_tile\d)/} $pin -> tile]} {
    return $tile
  }
  return top
}

proc worst_end {ends} {
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc ends_line {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  format "%9s  %-6s %-6s %s -> %s" [ns [$path_end slack]] [place $start] [place $end] $start $end
}

# figures and verdict, also when the run stops early
proc finish {} {
  set stream [open $::out.tsv w]
  dict for {key value} $::figures {
    puts $stream "$key\t$value"
  }
  foreach reason $::failures {
    puts $stream "failure\t$reason"
  }
  close $stream
  if {[llength $::failures]} {
    puts "FLAT FAIL $::mode $::corner: [llength $::failures] failures, first: [lindex $::failures 0]"
    exit 1
  }
  puts "FLAT PASS $::mode $::corner"
  exit 0
}

# inputs
file delete $out.tsv $out.rpt
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)]
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
}
if {$top_source ni {extract placement}} {
  fail "unknown parasitics source '$top_source' for the top"
}
if {$clocks ni {propagated ideal}} {
  fail "unknown clock model '$clocks'"
}
if {[llength $failures]} finish

sta::set_thread_count 4
set report [open $out.rpt w]
puts $report "flat timing of melaka_acq, mode $mode, corner $corner; written by scripts/flat_timing.tcl"
if {$top_source eq "placement"} {
  puts $report "TOP NOT ROUTED: top parasitics estimated from placement"
} else {
  puts $report "top routed: parasitics extracted"
}
if {$clocks eq "ideal"} {
  puts $report "CLOCKS IDEAL: the top database has no clock tree, so the partitions' trees are left out too"
} else {
  puts $report "clocks propagated through the top's tree and each partition's own"
}
puts $report "top database $::env(FLAT_TOP_DB), netlist $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)"
puts $report "partition database $::env(FLAT_TILE_DB), netlist $::env(FLAT_TILE_NETLIST), parasitics $::env(FLAT_TILE_SPEF) in [join $tiles {, }]"
puts $report "constraints $::env(FLAT_SDC)"
puts $report "libraries [join $::env(FLAT_LIBS) {, }]"

# netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design melaka_acq
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {![llength $cell] || [get_property $cell ref_name] ne "corr_tile" || [get_property $cell is_hierarchical] != 1} {
    fail "$tile is not a gate-level copy of corr_tile"
  }
}
if {[llength [get_lib_cells -quiet */corr_tile]]} {
  fail "a Liberty view of corr_tile is loaded"
}
if {[llength $failures]} finish

# parasitics, with the reader's messages kept to count mismatches against the netlists
log_begin $out.spef.log
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
log_end
set stream [open $out.spef.log]
set spef_warnings [regexp -all -line {^Warning} [read $stream]]
close $stream
figure spef_warnings $spef_warnings
if {$spef_warnings} {
  fail "$spef_warnings parasitics reader warnings, see $out.spef.log"
}

# constraints
# at_mean_arrival references the registers' mean clock arrival only once the tree is
# flagged as built; at placement it gives the bare clock, as in the flow.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts $report "\nport budget references"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $report [format "  %-5s %s" $clock $pin]
}
if {![array size ::clock_arrival::chosen]} {
  puts $report "  none: port delays count from the ideal clock edge"
}

# Flat, the partitions' registers count into the mean that the port delays reference; in the
# top's own sign-off they are inside a macro and do not.
if {$clocks eq "propagated"} {
  set arrivals {top {} partitions {}}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict lappend arrivals [expr {[place [get_full_name $pin]] eq "top" ? "top" : "partitions"}] $time
  }
  set all [concat {*}[dict values $arrivals]]
  set top_times [dict get $arrivals top]
  if {[llength $top_times] && [llength $all]} {
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean_top [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
    figure clk_mean_all [format %.4f $mean_all]
    figure clk_mean_top [format %.4f $mean_top]
    puts $report [format "  clk mean arrival %.3f ns over %d registers, %.3f ns over the top's own %d" \
      $mean_all [llength $all] $mean_top [llength $top_times]]
  }
}

# annotation
# A driver that loads nothing (an unused input port) needs no parasitics.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
  finish
}
set section ""
set loaded {}
set unloaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    continue
  }
  if {$section ne "none" || [string trim $line] eq ""} continue
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set loads [expr {[llength $driver] ? [llength [get_fanout -from $driver -pin_levels 1 -flat]] - 1 : 1}]
  if {$loads} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
figure unannotated_drivers $unannotated
figure unannotated_loaded [llength $loaded]
figure partially_unannotated $partial
puts $report "\nparasitics: $unannotated unannotated drivers ([llength $loaded] with loads), $partial partially unannotated"
if {[llength $unloaded]} {
  puts $report "  without loads: [join $unloaded {, }]"
}
if {[llength $loaded]} {
  puts $report "  with loads: [join $loaded {, }]"
  fail "[llength $loaded] loaded nets without parasitics"
}
if {$partial} {
  fail "$partial partially annotated nets"
}
if {$unannotated != [llength $loaded] + [llength $unloaded]} {
  fail "report_parasitic_annotation listed [expr {[llength $loaded] + [llength $unloaded]}] of $unannotated unannotated drivers"
}

# worst slack
foreach {check side} {setup max hold min} {
  set wns [ns [sta::worst_slack_cmd $side]]
  set tns [ns [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  figure ${check}_wns $wns
  figure ${check}_tns $tns
  figure ${check}_violations $count
  if {$wns eq "" || $tns eq ""} {
    fail "no $check figure"
  } elseif {$wns < 0} {
    fail "$check slack $wns ns, $count endpoints"
  }
}
puts $report [format "\nworst setup %s ns, total %s ns, %d endpoints failing" \
  [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_violations]]
puts $report [format "worst hold %s ns, total %s ns, %d endpoints failing" \
  [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_violations]]

# paths across a partition boundary
set boundary [get_pins [lmap tile $tiles { string cat $tile /* }]]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $ends] 0 9]
  if {![llength $ends]} {
    fail "no $check path across a partition boundary"
    figure cross_${check}_worst ""
    continue
  }
  figure cross_${check}_worst [ns [[lindex $ends 0] slack]]
  figure cross_${check}_path [string trim [ends_line [lindex $ends 0]]]
  puts $report "\nworst $check paths across a partition boundary"
  puts $report [format "%9s  %-6s %-6s %s" slack start end path]
  foreach path_end $ends {
    puts $report [ends_line $path_end]
  }
}

# hold and setup inside each partition
puts $report "\npaths inside each partition, worst"
puts $report [format "%-8s %-5s %s" tile check path]
foreach tile $tiles {
  set cells [get_cells $tile/*]
  foreach {check side} {setup max hold min} {
    set worst [worst_end [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1 \
      -endpoint_path_count 1]]
    if {$worst eq ""} {
      fail "no $check path inside $tile"
      figure ${tile}_$check ""
      continue
    }
    figure ${tile}_$check [ns [$worst slack]]
    figure ${tile}_${check}_path [string trim [ends_line $worst]]
    puts $report [format "%-8s %-5s %s" $tile $check [ends_line $worst]]
  }
}

# adc macro
# The sheet gives one figure for the macro's clock-to-out and for the GAIN setup: 5.55 ns, 65% of
# the period. The chip side has the other 35% less uncertainty, for the wire and the register's
# setup (sample bus) or the register's clock-to-out and the wire (gain code), skew included.
set macro_share 5.55
set period [get_property [get_clocks clk] period]
puts $report "\nadc paths, ns: macro share $macro_share of the period [format %.3f $period]"
puts $report [format "%-10s %-5s %-36s %8s %8s %8s %8s %8s %8s %8s %8s" \
  pin check register arrival required slack macro path skew share margin]
set adc_pins {SMP_I[0] SMP_I[1] SMP_I[2] SMP_I[3] SMP_Q[0] SMP_Q[1] SMP_Q[2] SMP_Q[3] SMP_VALID
  GAIN[0] GAIN[1] GAIN[2] GAIN[3] GAIN[4] GAIN[5]}
foreach name $adc_pins {
  set pin [get_pins -quiet u_adc/$name]
  if {![llength $pin]} {
    fail "u_adc/$name not found"
    continue
  }
  set output [string match SMP* $name]
  foreach {check side} {setup max hold min} {
    if {$output} {
      set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
    }
    set path_end [worst_end $ends]
    set key adc_[string map {[ _ ] {}} $name]_$check
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      fail "no $check path at u_adc/$name"
      figure $key ""
      continue
    }
    # Everything is read off the path end first: a later pin query can free it.
    set arrival [$path_end data_arrival_time]
    set required [$path_end data_required_time]
    set capture [$path_end target_clk_delay]
    set margin [$path_end margin]
    set slack [$path_end slack]
    set start [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    set end [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    set at_pin ""
    foreach point [get_property $path_end points] {
      if {[get_full_name [get_property $point pin]] eq "u_adc/$name"} {
        set at_pin [expr {[get_property $point arrival] * 1e-9}]
      }
    }

    # Launch latency at the clock pin of the macro or register that starts the path. An ideal
    # clock has none, while the pin's own arrival would still count the unbuffered net.
    set start_clock [get_pins -quiet $start/CLK]
    if {![llength $start_clock]} {
      fail "no clock pin at the start of the $check path at u_adc/$name"
      continue
    }
    set launch 0.0
    if {$clocks eq "propagated"} {
      set launch [expr {[get_property $start_clock arrival_${side}_rise] * 1e-9}]
    }
    set skew [expr {$capture - $launch}]
    if {$output} {
      if {$at_pin eq ""} {
        fail "the $check path at u_adc/$name does not pass the pin"
        continue
      }
      set register $end
      set macro [expr {$at_pin - $launch}]
      set path [expr {$arrival - $at_pin}]
      set used [expr {$path + $margin - $skew}]
    } else {
      set register $start
      set macro $margin
      set path [expr {$arrival - $launch}]
      set used [expr {$path - $skew}]
    }

    # uncertainty less reconvergence credit, as the path end applied it
    set share ""
    set left ""
    if {$check eq "setup"} {
      set others [expr {$period * 1e-9 + $capture - $margin - $required}]
      set share [expr {$period * 1e-9 - $macro_share * 1e-9 - $others}]
      set left [expr {$share - $used}]
      figure ${key}_margin [ns $left]
    }
    figure $key [ns $slack]
    puts $report [format "%-10s %-5s %-36s %8s %8s %8s %8s %8s %8s %8s %8s" $name $check $register \
      [ns $arrival] [ns $required] [ns $slack] [ns $macro] [ns $path] [ns $skew] [ns $share] [ns $left]]
    if {$slack < 0} {
      fail "$check at u_adc/$name: slack [ns $slack] ns"
    }
  }
}
puts $report "macro: the macro's clock-to-out as timed (derated) on SMP pins, its setup or hold check on GAIN pins"
puts $report "path: SMP pin to register, or register clock to GAIN pin; skew: capture less launch clock latency"
puts $report "share: period less the macro share less uncertainty; margin: share less path, register setup and skew"
puts $report "(on SMP pins the macro's derate beyond $macro_share ns comes out of the slack, not the margin)"

# full paths
puts $report "\nfull paths: worst setup, worst hold, the same across a partition boundary, SMP_I\[0\] and GAIN\[0\] setup"
close $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out.rpt
report_checks -path_delay max -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out.rpt
report_checks -path_delay min -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out.rpt
report_checks -path_delay max -through [get_pins u_adc/SMP_I[0]] -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 >> $out.rpt
report_checks -path_delay max -to [get_pins u_adc/GAIN[0]] -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 >> $out.rpt

finish
