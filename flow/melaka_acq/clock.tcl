source flow/lib/macro_clock.tcl

# The ADC's samples may change right at its clock edge (a minimum
# clock-to-output of 0 ns), and its gain inputs must hold 0.1 ns past it.
# With the sample registers on two leaves 0.5 ns apart, hold repair put delay
# cells on three sample bits and they missed setup by 1.2 ns. The ADC and its
# 15 registers now take two leaf buffers side by side on one branch near them:
# the first drives the ADC and seven sample registers, the second the other
# two and the six gain registers, within the fanout limit of 8.
set block [ord::get_db_block]
set macros {}
set adc_clock ""
foreach entry $::detached_macro_clocks {
  lassign $entry iterm root
  if {[[[$iterm getInst] getMaster] getName] eq "fe_adc"} {
    set adc_clock $entry
  } else {
    lappend macros $entry
  }
}
if {$adc_clock eq ""} {
  error "the ADC clock pin was not taken off the tree"
}
lassign $adc_clock adc_iterm root
set sample_pins {}
set gain_pins {}
foreach entry $::capture_clocks {
  set iterm [lindex $entry 0]
  if {[string match *adc_gain* [[$iterm getInst] getName]]} {
    lappend gain_pins $iterm
  } else {
    lappend sample_pins $iterm
  }
}
# the sample registers stand in one row, so the first leaf takes the seven nearest the ADC's clock pin
lassign [$adc_iterm getAvgXY] found adc_x adc_y
set sample_pins [lsort -command [list apply {{adc_x a b} {
  expr {abs([lindex [$a getAvgXY] 1] - $adc_x) - abs([lindex [$b getAvgXY] 1] - $adc_x)}}} $adc_x] $sample_pins]
set groups [list [concat [list $adc_iterm] [lrange $sample_pins 0 6]] [concat [lrange $sample_pins 7 end] $gain_pins]]

# the branch one level above the leaves with room for two more loads, nearest the pins' centre
set sum_x 0
set sum_y 0
foreach iterm [concat {*}$groups] {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength [concat {*}$groups]]}]
set centre_y [expr {$sum_y / [llength [concat {*}$groups]]}]
set best ""
foreach net [ungated_leaf_nets [$block findNet $root]] {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  set branch [driving_net $leaf]
  if {$branch eq "NULL" || [llength [net_loads $branch]] > $::env(CTS_CLUSTER_SIZE) - 2} continue
  set distance [nearest_iterm_distance $branch $centre_x $centre_y]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $leaf $branch]
  }
}
if {$best eq ""} {
  error "no branch of $root has room for the capture leaf buffers"
}
lassign $best distance leaf branch
set index 0
foreach group $groups {
  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_capture_$index]
  set net [odb::dbNet_create $block clknet_capture_$index]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $branch
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  # above the register rows, in their fence: below them lies the ADC's keep-out
  set sum_x 0
  set top_y 0
  foreach iterm $group {
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    set top_y [expr {max($top_y, $y)}]
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$top_y + [ord::microns_to_dbu 8.0]}]
  $buffer setPlacementStatus PLACED
  puts [format "capture leaf %s on %s (%.1f um from the pins' centre): %s" [$buffer getName] [$branch getName] \
    [ord::dbu_to_microns $distance] [join [lmap iterm $group {string map {\\ {}} [[$iterm getInst] getName]}] ", "]]
  incr index
}

# A sample buffer's read data (6.8 ns from its clock at the slow corner)
# goes to registers behind its port's read clock gate, whose branch the tree
# builder makes about 1 ns earlier than the register leaves. One level ahead
# of those leaves, the read path missed setup by 0.37 ns at global route.
# Each sample buffer now takes a buffer on the net that clocks its read gate,
# so the read registers see its edge plus the gate's own branch. Its write
# inputs come from registers on the later leaves and gain hold margin.
set detached $::detached_macro_clocks
foreach entry $macros {
  lassign $entry iterm root
  set label [[$iterm getInst] getName]
  if {![regexp {^u_sample_buffer/u_sbuf(\d+)/u_macro$} $label -> index]} {
    error "$label is no sample buffer"
  }
  set gate [$block findInst u_sample_buffer/u_port$index/u_read_gate/u_cell]
  if {$gate eq "NULL"} {
    error "$label has no read clock gate u_sample_buffer/u_port$index/u_read_gate/u_cell"
  }
  set branch [[$gate findITerm CLK] getNet]
  if {[llength [net_loads $branch]] >= $::env(CTS_CLUSTER_SIZE)} {
    error "[$branch getName], the read gate's clock of $label, has no room for another load"
  }
  set leaf [[driver_iterm $branch] getInst]
  set name [regsub -all {[^A-Za-z0-9_]} $label/[[$iterm getMTerm] getName] _]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $branch
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {max($x - [[$leaf getMaster] getWidth], 0)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: buffer %s on %s, the net of its read gate's clock, %.1f um from the pin" \
    $label [$buffer getName] [$branch getName] [ord::dbu_to_microns [nearest_iterm_distance $branch $x $y]]]
}

# The core reset register drives every register's reset pin through a deep
# buffer tree and sat in the tree's late tail (4.7 ns against a mean of
# 3.5 ns), so it takes its clock four levels ahead of the leaves.
set reset_clock [[$block findInst {u_rst_core/domain_reset_n$_DFF_P_}] findITerm CLK]
set ::detached_macro_clocks [list [list $reset_clock [lindex $detached 0 1]]]
$reset_clock disconnect
attach_macro_clocks $::env(CTS_CLUSTER_SIZE) 4
set ::detached_macro_clocks $detached

# clock buffers further than 300 um from their loads move toward them
source flow/lib/clock_wires.tcl
set longest [lindex [::clock_wire_lengths] 0]
puts [format "longest clock wire as built: %.0f um (%s)" {*}$longest]
::move_far_clock_buffers 300
set longest [lindex [::clock_wire_lengths] 0]
puts [format "longest clock wire after moves: %.0f um (%s)" {*}$longest]

# port budgets count from the registers' mean clock arrival once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Estimated parasitics put gated branches later than extraction does, which
# hid hold at the SRAM inputs in the partition, so the flow repairs the sample
# buffers' inputs against more uncertainty here too.
set sram_clocks [lsearch -all -inline -not [lmap pin [macro_clock_pins] { get_full_name $pin }] u_adc/*]
# A pin's uncertainty replaces the clock's, so the setup figure is given too:
# without it the flow timed the SRAM inputs 0.25 ns better than sign-off.
set_clock_uncertainty -setup 0.25 [get_pins $sram_clocks]
set_clock_uncertainty -hold 0.4 [get_pins $sram_clocks]

# The enables change only while the clocks shift at 40 ns, where sign-off's
# shift mode times them, so the flow keeps only their hold checks.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# Hold repair takes whole 1 ns delay cells where 0.15 ns were missing, which
# cost the ADC sample paths their setup, so it works with the shorter ones.
set_dont_use [get_lib_cells */sg13g2_dlygate4sd3_1]

# setup and hold repair at both corners
estimate_parasitics -placement
repair_timing_helper
source flow/lib/reset_tree.tcl
::upsize_reset_tree
detailed_placement
check_placement -verbose
global_connect

foreach corner $::env(CORNERS) {
  puts [format "after repair, %s corner: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
