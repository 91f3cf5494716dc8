source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# CLOCK GATE CLUSTERS
# A level that clones its clock gates per cluster of registers
# (CLOCK_GATE_CLUSTER_SIZE) does so here, so that the setup repair below
# fixes the enable wire to each copy. The copies' enable nets are new and
# long, and get their slew and capacitance repair first.
if { [info exists ::env(CLOCK_GATE_CLUSTER_SIZE)] } {
  source $::env(FLOW_SCRIPTS)/clock_gates.tcl
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
}

# SETUP REPAIR
# Hold waits for the clock tree. The clocks are still ideal here.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_pin_swap
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_design_area

write_db $::env(RESULTS_DIR)/3_repair.odb
