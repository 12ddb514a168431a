source flow/lib/checks.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_DB)
set sdc $::env(CI_SDC)

# a deliberate fault, to see each check fail once
switch [expr {[info exists ::env(CI_FAULT)] ? $::env(CI_FAULT) : ""}] {
  sdc {
    set sdc $::env(OBJECTS_DIR)/ci_fault.sdc
    set out [open $sdc w]
    puts $out "source $::env(CI_SDC)\nset_false_path -to \[get_ports no_such_port\]"
    close $out
  }
  constrained {
    set net [[[ord::get_db_block] findBTerm pk_valid] getNet]
    [odb::dbBTerm_create $net pk_valid_copy] setIoType OUTPUT
  }
  macros {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [$inst getOrigin] x y
        $inst setPlacementStatus PLACED
        $inst setOrigin [expr {$x + 1}] [expr {$y + 50000}]
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  supply {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VDDARRAY!] disconnect
        break
      }
    }
  }
  grid {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        break
      }
    }
    foreach net {VDD VSS} {
      foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] && [boxes_overlap $sbox $box]} {
            odb::dbSBox_destroy $sbox
          }
        }
      }
    }
  }
  "" {}
  default {
    error "unknown fault $::env(CI_FAULT)"
  }
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set faults [check_sdc_reads_clean $sdc]
incr faults [check_constrained]
incr faults [check_macro_placement $halo_x $halo_y]
incr faults [check_supply_pins]
incr faults [check_macro_supply_reach]

if {$faults} {
  puts "CI CHECKS FAIL: $faults faults in mode $::env(CI_MODE) on $::env(CI_DB)"
  exit 1
}
puts "CI CHECKS PASS: mode $::env(CI_MODE) on $::env(CI_DB)"
