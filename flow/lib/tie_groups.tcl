# Tie cells were shared out by name before placement, so one can end up
# driving pins hundreds of microns apart. A tie net whose loads span more
# than span um is taken apart, and its loads are regrouped by place: nearest
# first, at most max_fanout to a new tie cell at their centre. Detailed
# placement legalises the new cells.
proc regroup_tie_nets {ties max_fanout span} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span]
  set count 0
  foreach {cell port} $ties {
    set master [[ord::get_db] findMaster $cell]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $x $y $iterm]
        }
      }
      set xs [lmap load $loads { lindex $load 0 }]
      set ys [lmap load $loads { lindex $load 1 }]
      if {![llength $loads] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit} continue

      foreach load $loads {
        [lindex $load 2] disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net

      set loads [lsort -integer -index 0 $loads]
      while {[llength $loads]} {
        lassign [lindex $loads 0] x0 y0
        set ranked [lsort -integer -index 3 [lmap load $loads {
          list {*}$load [expr {abs([lindex $load 0] - $x0) + abs([lindex $load 1] - $y0)}]
        }]]
        set group {}
        foreach load [lrange $ranked 0 [expr {$max_fanout - 1}]] {
          if {[lindex $load 3] <= $limit} {
            lappend group $load
          }
        }
        set name ${cell}_regrouped_$count
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_$port]
        [$tie findITerm $port] connect $tie_net
        foreach load $group {
          [lindex $load 2] connect $tie_net
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        $tie setLocation $cx $cy
        $tie setPlacementStatus PLACED
        incr count
        set taken [lmap load $group { lindex $load 2 }]
        set loads [lmap load $loads { if {[lindex $load 2] in $taken} continue; set load }]
      }
    }
  }
  puts "tie cells regrouped by place: $count new, at most $max_fanout loads within $span um"
}

# A net named as an instance makes its parasitics ambiguous: SPEF readers
# take the net's inner nodes (NET:3) for that instance's pins.
proc rename_tie_nets {ties} {
  set block [ord::get_db_block]
  set count 0
  foreach {cell port} $ties {
    set master [[ord::get_db] findMaster $cell]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      set net [[$inst findITerm $port] getNet]
      if {$net ne "NULL" && [$net getName] eq [$inst getName]} {
        $net rename [$inst getName]_$port
        incr count
      }
    }
  }
  puts "tie nets renamed apart from their cells: $count"
}
