# Extraction as sign-off reads it: the kit's rules, each cut layer's resistance
# from the technology LEF (the flow's RC setup, stored in the database, gives
# vias 2 ohm for its estimates), and the capacitance of each corner scaled
# from the nominal rules.

proc ::cut_resistance_from_lef {} {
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
}

# extracts once and writes one SPEF per corner; returns {corner file ...}
proc ::extract_corners {corners stem} {
  ::cut_resistance_from_lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.raw
  set stream [open $stem.raw]
  set text [read $stream]
  close $stream
  file delete $stem.raw
  set files {}
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
      error "$stem.raw has no capacitance unit of 1 pF to scale"
    }
    set spef ${stem}_$corner.spef
    set stream [open $spef w]
    puts -nonewline $stream $scaled
    close $stream
    lappend files $corner $spef
  }
  return $files
}
