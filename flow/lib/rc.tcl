# The platform's rules understate the vias' resistance: every stage takes
# the cut layers' resistance from the technology LEF and sign-off's scale of
# each corner's capacitance.
set ::rc_scale {slow 1.12 typ 1.0 fast 0.88}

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

# Routing layers for the estimates. The platform's rules give Metal5 half of
# Metal4's capacitance and TopMetal1 none, while the technology LEF and the
# extraction give both about what Metal4 has; long nets on Metal5 read 0.23 to
# 0.29 fF per um in sign-off's extraction. Metal5 and TopMetal1 take Metal4's
# capacitance, and TopMetal1 the LEF's sheet resistance over its width.
proc ::layer_rules {} {
  set rules {}
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      dict set rules $layer [list $ohms $farads]
    } elseif {[regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      dict set rules $kind [list $ohms $farads]
    }
  }
  close $stream
  foreach layer {Metal2 Metal3 Metal4 Metal5 signal clock} {
    if {![dict exists $rules $layer]} {
      error "$::env(PLATFORM_DIR)/setRC.tcl gives no rule for $layer"
    }
  }
  set metal4_farads [lindex [dict get $rules Metal4] 1]
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  dict set rules Metal5 [list [lindex [dict get $rules Metal5] 0] $metal4_farads]
  dict set rules TopMetal1 [list [expr {[$top_metal getResistance] / [ord::dbu_to_microns [$top_metal getWidth]] / 1e3}] $metal4_farads]
  return $rules
}

# rules of one corner; with a name, the session holds several corners
proc ::apply_rc {role {corner ""}} {
  set scale [dict get $::rc_scale $role]
  set named [expr {$corner eq "" ? {} : [list -corner $corner]}]
  ::cut_resistance_from_lef
  dict for {layer rc} [::layer_rules] {
    lassign $rc ohms farads
    set farads [expr {$farads * $scale}]
    if {$layer in {signal clock}} {
      set_wire_rc -$layer -resistance $ohms -capacitance $farads {*}$named
    } else {
      set_layer_rc -layer $layer -resistance $ohms -capacitance $farads {*}$named
    }
  }
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -via $via -resistance [expr {[[[ord::get_db_tech] findLayer $via] getResistance] / 1e3}] {*}$named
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
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT [dict get $::rc_scale $corner] PF" scaled]} {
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

# a flow stage holds the corners of CORNERS; a session of one corner applies its own
if {[sta::multi_scene]} {
  foreach corner $::env(CORNERS) {
    ::apply_rc $corner $corner
  }
}
