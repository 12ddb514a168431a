# The flow's own repair gives every load its own tie cell, which here would be
# one for each flop without a reset. Loads are grouped in name order, which
# keeps the groups inside one unit; ties that drive ports are kept as they are.
proc share_tie_cells {max_fanout} {
  set block [ord::get_db_block]
  set count 0
  foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
    set master [[ord::get_db] findMaster $cell]
    set loads {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
          $iterm disconnect
        }
      }
      if {![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }

    set loads [lsort -dictionary -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
      set tie [odb::dbInst_create $block $master ${cell}_shared_$count]
      set net [odb::dbNet_create $block ${cell}_shared_$count]
      [$tie findITerm $port] connect $net
      foreach load [lrange $loads $first [expr {$first + $max_fanout - 1}]] {
        [lindex $load 1] connect $net
      }
      incr count
    }
  }
  puts "tie cells: $count shared, at most $max_fanout loads each"
}
