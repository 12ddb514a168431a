# a deliberately broken copy of a placed top, on which scripts/check_floorplan.tcl must fail
read_db $::env(SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    $inst setLocation [ord::microns_to_dbu 370.08] [ord::microns_to_dbu 120.96]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$box xMin] [$box yMax]
    $inst setPlacementStatus FIRM
    break
  }
}

set bterm [$block findBTerm irq]
set bpin [lindex [$bterm getBPins] 0]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal4] \
  [ord::microns_to_dbu 2400] 0 [expr {[ord::microns_to_dbu 2400] + 260}] 1040
$bpin setPlacementStatus FIRM

write_db $::env(TARGET)
