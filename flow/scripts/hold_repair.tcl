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
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) {*}$options
}
