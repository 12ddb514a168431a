# the flow clears the placement stage's legalizer settings after that stage
set ::env(DETAIL_PLACEMENT_ARGS) {-max_displacement {1200 600}}
source flow/melaka_acq/join_fences.tcl
::drop_fences
source flow/lib/macro_clock.tcl

# The sample buffers and the ADC join the register tree once it is built. The
# partitions go back on the tree builder's macro tree, which takes their clock
# insertion from their timing views and so reaches their pins early.
detach_macro_clocks
set block [ord::get_db_block]
set detached {}
foreach entry $::detached_macro_clocks {
  lassign $entry iterm net
  if {[[[$iterm getInst] getMaster] getName] eq "corr_tile"} {
    $iterm connect [$block findNet $net]
  } else {
    lappend detached $entry
  }
}
set ::detached_macro_clocks $detached
puts "macro clock pins left off the tree: [llength $detached]"

# The ADC's capture and gain registers leave the tree too. With the ADC they
# hang on two leaf buffers of one branch after the tree is built, so that the
# sample bus, whose minimum clock-to-output is 0 ns, sees one edge at both ends.
set ::capture_clocks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_capture/(smp_i|smp_q|smp_valid|adc_gain)[[$]} $name]} continue
  set iterm [$inst findITerm CLK]
  lappend ::capture_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::capture_clocks] != 15} {
  utl::error FLW 31 "found [llength $::capture_clocks] capture and gain registers, not 15"
}
puts "capture and gain register clock pins left off the tree: [llength $::capture_clocks]"
