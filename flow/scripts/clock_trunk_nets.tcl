# CLOCK TRUNK NETS
# The clock nets above the leaf level, found from each clock's source
# through the tree's buffers and gates, and the number of leaf nets. A net
# is above the leaf level when one of its loads passes the clock on, even
# if it also reaches a register directly: bank run 15's tree hung a
# register on clknet_3_3__leaf_core_clk beside five leaf buffers, and
# counting that net as a leaf net left it wholly on M2 to M4. A load passes
# the clock on when it is neither a register nor a macro and drives a net
# with loads of its own, so the open-output buffers that balance a leaf
# net's load do not count.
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
    set trunk 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [dict exists $registers [$inst getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if { ![$output isOutputSignal] || $next == "NULL" } {
          continue
        }
        if { [llength [$next getITerms]] + [llength [$next getBTerms]] > 1 } {
          set trunk 1
          lappend queue $next
        }
      }
    }
    if { $trunk } {
      lappend trunk_nets $net
    } else {
      incr leaf_nets
    }
  }
  return [list $trunk_nets $leaf_nets]
}
