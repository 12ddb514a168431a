proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 10 "no instance of $master_name"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# true when the master's signal pins lie on its south edge
proc pins_on_south {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr low
    } elseif {[$box yMax] == [$master getHeight]} {
      incr high
    }
  }
  return [expr {$low > $high}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set site_width 0.48

# adc macro in the south-west corner, pins to the north
set adc [instances_of fe_adc]
place_fixed $adc 0 0 R0

# partitions: two a column, each facing the centre column, pin groups meeting at the channel
set tiles [instances_of corr_tile]
if {[llength $tiles] != 4} {
  utl::error FLW 11 "expected 4 corr_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set tile_channel 30.0
set west_low [expr {$die_height - 2 * $tile_height - $tile_channel}]
set east_high [expr {$tile_height + $tile_channel}]
set adc_height [ord::dbu_to_microns [[$adc getMaster] getHeight]]
if {$west_low < $adc_height + 20.0 || 2 * $tile_width > $die_width - 784.48} {
  utl::error FLW 12 "a partition of $tile_width x $tile_height um does not fit the die"
}
foreach tile $tiles {
  switch -glob [$tile getName] {
    *0 { place_fixed $tile 0 [expr {$die_height - $tile_height}] R0 }
    *1 { place_fixed $tile [expr {$die_width - $tile_width}] $east_high MY }
    *2 { place_fixed $tile 0 $west_low MX }
    *3 { place_fixed $tile [expr {$die_width - $tile_width}] 0 R180 }
    default { utl::error FLW 13 "partition [$tile getName] has no place in the floorplan" }
  }
}

# sample buffers stacked up the centre column, pins of each pair facing a shared channel
set sbufs [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set sbuf_master [[lindex $sbufs 0] getMaster]
set sbuf_width [ord::dbu_to_microns [$sbuf_master getWidth]]
set sbuf_height [ord::dbu_to_microns [$sbuf_master getHeight]]
set facing_up [expr {[pins_on_south $sbuf_master] ? "MX" : "R0"}]
set facing_down [expr {[pins_on_south $sbuf_master] ? "R0" : "MX"}]
set column_x [expr {$tile_width + ($die_width - 2 * $tile_width - $sbuf_width) / 2}]
set column_x [snap $column_x $site_width]

# 50 um of rows in each pin channel and 240 um in the hub, between 20 um halos
set pin_channel 90.0
set back_gap 40.0
set hub_height 280.0
set y 80.0
set slots [list \
  $facing_up $pin_channel $facing_down $back_gap \
  $facing_up $pin_channel $facing_down $hub_height \
  $facing_up $pin_channel $facing_down $back_gap \
  $facing_up 0.0]
# The edge that holds a buffer's pins lies just past a boundary of the global
# router's cells (15 Metal2 pitches), so that the cells that take its pins are
# not taken up by the macro: those had no capacity left at tighter adjustments.
set gcell 7.2
set pin_margin 0.8
foreach sbuf $sbufs {orientation gap} $slots {
  if {$sbuf eq ""} break
  if {$orientation eq $facing_up} {
    set top [expr {ceil(($y + $sbuf_height - $pin_margin) / $gcell - 1e-6) * $gcell + $pin_margin}]
    set y [snap [expr {$top - $sbuf_height}] 0.005]
  } else {
    set y [snap [expr {ceil(($y + $pin_margin) / $gcell - 1e-6) * $gcell - $pin_margin}] 0.005]
  }
  place_fixed $sbuf $column_x $y $orientation
  set y [expr {$y + $sbuf_height + $gap}]
}
if {$y + $pin_channel > $die_height} {
  utl::error FLW 14 "the sample buffer stack ends at $y um, too near the north edge for its pin channel"
}

