# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Parasitics from the kit's rules, with the capacitance spread of the corner.
# The flow's RC setup, stored in the database, gives vias 2 ohm for its
# estimates; extraction takes each cut layer's resistance from the technology
# LEF, as sign-off does.
set stream [open $::env(TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
      incr cuts
    }
  }
}
close $stream
if {$cuts < 5} {
  error "$::env(TECH_LEF) gave the resistance of only $cuts cut layers"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
write_spef $spef.raw
set stream [open $spef.raw]
set text [read $stream]
close $stream
file delete $spef.raw
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "$spef has no capacitance unit of 1 pF to scale"
}
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
read_spef $spef

# The top's own cells drive these pins, so the port driving cell of the
# block's constraints is left out; kept in, it would add its delay to every arc.
rename ::set_driving_cell ::block_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::block_set_driving_cell ::set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts [format "%s corner: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
