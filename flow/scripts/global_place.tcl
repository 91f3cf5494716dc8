source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb
read_sdc $::env(SDC_FILE)
# The mode's case analysis makes scan_en a constant, and repair_design skips
# constant nets. It is freed here so that the SE pins get a buffer tree.
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PLACEMENT WITHOUT PINS
# A first pass places the cells with the pins ignored, so that the pins can
# then be ordered along their edges by the cells they serve.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_SCRIPTS)/$::env(PIN_SCRIPT)

# GLOBAL PLACEMENT
set modes {}
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend modes -timing_driven
}
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend modes -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$modes

# SCAN CHAINS
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ELECTRICAL REPAIR AND LEGALISATION
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {1000 200}
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(RESULTS_DIR)/3_place.odb
