set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set step $::env(HANDOFF_STEP)

if {$step eq "layout"} {
  read_db $::env(HANDOFF_DB)

  # LVS netlist: every instance of the GDS with its supply pins. The antenna
  # diodes are devices there, and fill cells are kept so that the netlist and
  # the GDS hold the same cells.
  write_verilog -include_pwr_gnd $out/${name}_lvs.v

  # Simulation and STA netlist without the fill cells, which have no signal
  # pins. The antenna diodes stay because the SPEF loads their pins.
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {!$signal_pins} {
        lappend fill [$master getName]
      }
    }
  }
  puts "left out of $name.v: [join $fill {, }]"
  write_verilog -remove_cells $fill $out/$name.v

  if {$::env(HANDOFF_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
  }

  # parasitics as sign-off extracts them, one SPEF a corner
  if {$::env(HANDOFF_EXTRACT)} {
    source flow/lib/rc.tcl
    extract_corners {slow typ fast} $out/$name
  }
  exit
}

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses in the chip.
set corner $step
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $out/${name}_$corner.spef

# The chip's own cells drive these pins, so the port driving cell of the
# constraints is left out; kept in, it would add its delay to every arc.
rename ::set_driving_cell ::block_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::block_set_driving_cell ::set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts [format "%s corner: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
