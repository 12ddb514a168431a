# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net AVDD -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -pin_pattern {^AVSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]

# The analog supplies run on TopMetal2 from the west edge into the macro's own bars.
# The digital straps are kept 20 um clear of them by an obstruction over the bars,
# so that no digital shape comes near AVDD or AVSS.
set analog_clearance [ord::microns_to_dbu 20.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fe_adc"} continue
  foreach pin {AVDD AVSS} {
    set box [[$inst findITerm $pin] getBBox]
    odb::dbObstruction_create $block $top_metal2 \
      [expr {max([$die xMin], [$box xMin] - $analog_clearance)}] \
      [expr {max([$die yMin], [$box yMin] - $analog_clearance)}] \
      [expr {[$box xMax] + $analog_clearance}] [expr {[$box yMax] + $analog_clearance}]
  }
}

# core grid: rails, TopMetal1 straps up, TopMetal2 straps across to both edges
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sample buffers: their Metal4 supply stripes join the TopMetal2 straps by via stacks, leaving Metal5 to signals
define_pdn_grid -name sbuf -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid sbuf -layers {Metal4 TopMetal2}

# partitions: their TopMetal1 supply pins under the TopMetal2 straps
define_pdn_grid -name tile -macro -cells corr_tile -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

# adc: digital supply pins on TopMetal1 under the TopMetal2 straps
define_pdn_grid -name adc -macro -cells fe_adc -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid adc -layers {TopMetal1 TopMetal2}
