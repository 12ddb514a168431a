source flow/lib/pins.tcl

# Places the ports of each group in order along the north edge, from x eastward,
# one every pitch tracks, with gap tracks between groups. Returns the x after the last pin.
proc place_north_pins {layer x pitch gap groups} {
  set block [ord::get_db_block]
  set y [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track [ord::dbu_to_microns [$tech_layer getPitchX]]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {4 * $width}]
  set x [expr {ceil($x / $track) * $track}]

  foreach group $groups {
    foreach name [block_ports $group] {
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width $length] -force_to_die_boundary
      set x [expr {$x + $pitch * $track}]
    }
    set x [expr {$x + ($gap - $pitch) * $track}]
  }
  return $x
}

set layer $::env(PIN_LAYER)
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster corr_tile] getWidth]]

# clock, resets and scan enter over the centre column, where the north-south wiring runs
set centre [expr {$tile_width + 200.0}]
place_north_pins $layer $centre 10 40 {
  {scan_in*}
  {scan_en scan_mode}
  {clk rst_n}
  {scan_out*}
}

# apb, results and interrupt over the north-east region
set east [expr {$die_width - $tile_width + 40.0}]
set end [place_north_pins $layer $east 8 24 {
  {pclk presetn}
  {apb_psel apb_penable apb_pwrite apb_paddr*}
  {apb_pwdata*}
  {apb_prdata* apb_pready apb_pslverr}
  {irq}
  {res_ready res_valid}
  {res_data*}
}]
if {$end > $die_width - 10.0} {
  utl::error FLW 20 "north-east pins run to $end um, past the die"
}
