set block [ord::get_db_block]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 4.0]

proc supply_term {block net_name} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  return $bterm
}

proc add_supply_pin {bterm layer x0 y0 x1 y1} {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# VDD and VSS are fed at the ends of their TopMetal2 straps, on the west and east edges
foreach net_name {VDD VSS} {
  set bterm [supply_term $block $net_name]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal2} continue
      if {[$sbox xMin] == [$die xMin]} {
        add_supply_pin $bterm $top_metal2 [$sbox xMin] [$sbox yMin] [expr {[$sbox xMin] + $pin_length}] [$sbox yMax]
      }
      if {[$sbox xMax] == [$die xMax]} {
        add_supply_pin $bterm $top_metal2 [expr {[$sbox xMax] - $pin_length}] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# AVDD and AVSS run on TopMetal2 from the west edge into the macro's bars, and touch nothing else
set feed_length [ord::microns_to_dbu 20.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fe_adc"} continue
  foreach pin {AVDD AVSS} {
    set net [[$inst findITerm $pin] getNet]
    $net setSpecial
    set bterm [supply_term $block [$net getName]]
    set swire [odb::dbSWire_create $net ROUTED]
    set box [[$inst findITerm $pin] getBBox]
    odb::dbSBox_create $swire $top_metal2 [$die xMin] [$box yMin] \
      [expr {max([$box xMin], [$die xMin]) + $feed_length}] [$box yMax] STRIPE
    add_supply_pin $bterm $top_metal2 [$die xMin] [$box yMin] [expr {[$die xMin] + $pin_length}] [$box yMax]
  }
}
