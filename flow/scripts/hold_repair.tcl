# HOLD REPAIR
# Hold is repaired to HOLD_MARGIN. A level whose setup still fails widely may
# let the repair lower a failing setup slack (HOLD_ALLOW_SETUP_VIOLATIONS):
# without it the repair may add no buffer that takes a setup slack below
# SETUP_MARGIN, and on the top's tree of run 12 it found almost none to add
# in an hour (runs/top_12_routed).
proc repair_hold { } {
  set options {}
  if { [info exists ::env(HOLD_ALLOW_SETUP_VIOLATIONS)] && $::env(HOLD_ALLOW_SETUP_VIOLATIONS) } {
    lappend options -allow_setup_violations
  }

  # A level may free the kit's delay cells, which the platform bars, for
  # hold alone. Freed for the whole stage, they were also taken as long-wire
  # buffers: run 15's first tree put 20 HB1xp67 on one clock-gate enable net.
  set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : {}}]
  if { [llength $delay_cells] } {
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) {*}$options
  if { [llength $delay_cells] } {
    set_dont_use $delay_cells
  }
}
