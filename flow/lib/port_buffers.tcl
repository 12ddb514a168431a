# for ports connected after the flow's own port buffering (scan)
proc buffer_port {name master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set master [[ord::get_db] findMaster $master_name]
  set net [$bterm getNet]
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $master port_buffer_$label]
  set input [lindex [lmap iterm [$buffer getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
  set output [$buffer getFirstOutput]

  if {[$bterm getIoType] eq "INPUT"} {
    set inner [odb::dbNet_create $block ${label}_buffered]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    $input connect $net
    $output connect $inner
  } else {
    $bterm disconnect
    set outer [odb::dbNet_create $block $name]
    if {$outer eq "NULL"} {
      set outer [odb::dbNet_create $block ${label}_port]
    }
    $bterm connect $outer
    $input connect $net
    $output connect $outer
  }

  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
