proc place_port_diodes {master_name pin_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set inst [odb::dbInst_create $block $master port_diode_$name]
    [$inst findITerm $pin_name] connect $net

    # in the row nearest the pin; detailed placement moves it to a free site
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "port diodes: $count $master_name"
}
