source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
global_connect
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# DATABASE, DEF AND NETLIST
# The DEF is written beside the databases, where the flow's KLayout setup
# looks for the LEFs when it streams the GDS.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
  write_spef $::env(RESULTS_DIR)/final_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/final_$corner.spef
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/final.sdc

# REPORTS
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
report_cell_usage
