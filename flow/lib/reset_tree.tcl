# The reset fans out to every register and to the partitions' rst_n pins
# through buffers that repair sizes for slew alone. buf_1 and buf_2 stages
# there took about 1 ns each into the partitions, and flat timing through a
# partition's own reset tree missed recovery, so every buffer of the tree is
# at least a buf_4. Each stage that repairs calls this after its repair.

proc ::reset_tree_buffers {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B" || ([[$inst getMaster] isBlock] && $pin eq "rst_n")} {
        dict set nets [$net getName] $net
      }
    }
  }
  set buffers [dict create]
  set frontier [dict values $nets]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $buffers [$inst getName]]} continue
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL" || ![$cell is_buffer]} continue
        dict set buffers [$inst getName] $inst
        foreach input [$inst getITerms] {
          set in_net [$input getNet]
          if {[$input isInputSignal] && $in_net ne "NULL" && ![dict exists $nets [$in_net getName]]} {
            dict set nets [$in_net getName] $in_net
            lappend next $in_net
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $buffers]
}

proc ::weak_reset_buffers {} {
  lmap inst [::reset_tree_buffers] {
    expr {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2} ? $inst : [continue]}
  }
}

proc ::upsize_reset_tree {} {
  set strong [[ord::get_db] findMaster sg13g2_buf_4]
  set buffers [::reset_tree_buffers]
  set upsized 0
  foreach inst $buffers {
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $inst swapMaster $strong
      incr upsized
    }
  }
  puts "reset tree: [llength $buffers] buffers, $upsized made buf_4"
  return $upsized
}
