# The RTL ties its scan outputs low; the stitcher drives them instead.
proc free_scan_outputs {pattern} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      if {![string match *tie* [[$inst getMaster] getName]]} {
        error "[$bterm getName] is driven by [$inst getName], not by a tie cell"
      }
    }
    $bterm disconnect
    foreach inst $drivers {
      set used 0
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isOutputSignal] && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Follows one chain from its scan input port through the flops' scan data
# pins (SCD) and outputs (Q) to the port that it ends on.
proc trace_scan_chain {scan_in} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set members {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "[$net getName] feeds [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    if {[lsearch -exact $members [$inst getName]] >= 0} {
      error "scan chain from $scan_in loops at [$inst getName]"
    }
    lappend members [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  if {[llength $ends] != 1} {
    error "scan chain from $scan_in ends on [$net getName], not on one port"
  }
  return [list [lindex $ends 0] $members]
}

proc write_scan_chains {file scan_ins} {
  set out [open $file w]
  puts $out "# scan chains in shift order, from scan input to scan output; written by flow/lib/scan.tcl"
  foreach scan_in $scan_ins {
    lassign [trace_scan_chain $scan_in] scan_out members
    puts $out "chain $scan_in $scan_out [llength $members]"
    foreach member $members {
      puts $out "  $member"
    }
  }
  close $out
}

# Fails when chain lengths differ by more than one flop, or when a chain ends
# on an instance whose name matches one of the patterns (a synchronizer's
# first stage, whose output must not reach a scan output).
proc check_scan_chains {scan_ins forbidden_ends} {
  set lengths {}
  foreach scan_in $scan_ins {
    lassign [trace_scan_chain $scan_in] scan_out members
    lappend lengths [llength $members]
    set last [lindex $members end]
    foreach pattern $forbidden_ends {
      if {[string match $pattern $last]} {
        error "scan chain $scan_in ends on $last"
      }
    }
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths 0] == 0 || [lindex $lengths end] - [lindex $lengths 0] > 1} {
    error "scan chain lengths differ: $lengths"
  }
  puts "scan chains: $lengths flops"
}
