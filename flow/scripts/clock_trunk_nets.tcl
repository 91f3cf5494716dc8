# CLOCK TRUNK NETS
# The clock nets above the leaf level, found from each clock's source
# through the tree's buffers and gates, and the number of leaf nets. A net
# is a leaf net when it reaches a register or a macro directly.
proc clock_trunk_nets { } {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }

  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
        lappend queue [$bterm getNet]
      }
    }
  }
  set seen {}
  set trunk_nets {}
  set leaf_nets 0
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [dict exists $registers [$inst getName]] } {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
    if { $leaf } {
      incr leaf_nets
    } else {
      lappend trunk_nets $net
    }
  }
  return [list $trunk_nets $leaf_nets]
}
