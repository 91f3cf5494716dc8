source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# LAYERS
# Clock nets above the leaf level take the trunk layers, leaf nets the
# signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
# A level may pass a small overflow on to the detailed router
# (GRT_ALLOW_CONGESTION), which the congestion report then lists.
set ::congestion {}
if { [info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) } {
  set ::congestion [list -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)]
}
# A level may take the tree's non-default rules off its clock nets
# (GRT_DROP_CLOCK_NDR), which the router otherwise drops a few at a time
# between rounds of congestion iterations.
if { [info exists ::env(GRT_DROP_CLOCK_NDR)] && $::env(GRT_DROP_CLOCK_NDR) } {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "non-default rules taken off $dropped nets"
}
pin_access
global_route {*}$::congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Each round repairs on the global routes, legalises and routes the changed
# nets again. The second round takes back what legalisation and rerouting
# cost the first. A level may run fewer rounds (GRT_REPAIR_ROUNDS). Slew is
# repaired to REPAIR_SLEW_MARGIN, and again after the timing repairs, which
# can leave long nets on small buffers. The incremental route passes on
# overflow as the first route does (GRT_ALLOW_CONGESTION): without that it
# stopped with GRT-0116 after a setup repair on run 25's global routes.
proc repair_round { } {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin 10
  if { $::env(GRT_SETUP_REPAIR) } {
    set bound {}
    if { [info exists ::env(GRT_SETUP_ITERATIONS)] } {
      set bound [list -max_iterations $::env(GRT_SETUP_ITERATIONS) -skip_last_gasp]
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_pin_swap {*}$bound
  }
  if { $::env(GRT_HOLD_REPAIR) } {
    repair_hold
  }
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin 10
  global_route -start_incremental
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental {*}$::congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
}
set rounds [expr {[info exists ::env(GRT_REPAIR_ROUNDS)] ? $::env(GRT_REPAIR_ROUNDS) : 2}]
for { set round 0 } { $round < $rounds } { incr round } {
  repair_round
}
check_placement -verbose

# ANTENNAS
# The kit has no antenna rules, so this finds nothing on ASAP7.
set diode [lindex [get_lib_cells -quiet */*ANTENNA*] 0]
if { $diode != "" } {
  repair_antennas [get_name $diode] -iterations 5 -ratio_margin 20
} else {
  puts "no antenna diode in the libraries"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt
global_connect
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# REPORTS
estimate_parasitics -global_routing
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# CLOCK TRUNK ROUTES
# The router still takes some trunk nets onto M4 and below where their
# branches are short, though -clock gives them the trunk layers. The trunk
# nets are therefore routed again on their own, on the trunk layers only,
# with every other net held as special so that its routes are kept. This
# comes last, since the router then holds only the trunk routes.
source $::env(FLOW_SCRIPTS)/clock_trunk_nets.tcl
set trunk_nets [lindex [clock_trunk_nets] 0]
set held {}
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [lsearch -exact $trunk_nets $net] < 0 } {
    $net setSpecial
    lappend held $net
  }
}
set_routing_layers -signal $::env(CLOCK_TRUNK_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
# A level that passes overflow on passes it here too: run 15's top, with a
# trunk net for every clock-gate copy, stopped on overflow in this pass.
# Its congestion report gets a name of its own: without one, the router
# wrote it to a file with an unprintable name in the working folder (run 25).
global_route {*}$::congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_trunks.rpt -verbose
foreach net $held {
  $net clearSpecial
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
source $::env(FLOW_SCRIPTS)/check_clock_layers.tcl

write_db $::env(RESULTS_DIR)/5_grt.odb
