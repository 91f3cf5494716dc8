source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set routed [expr {$::env(VIEW_SOURCE) == "final.odb"}]

# MODE CONSTRAINTS
# Each mode's constraints are written flat, with the clock arrival that the
# port delays count from resolved on this layout.
if { [info exists ::env(VIEW_MODE)] } {
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$::env(VIEW_MODE).sdc
  if { $routed } {
    read_spef $::env(RESULTS_DIR)/final_$corner.spef
  }
  write_sdc -no_timestamp $::env(RESULTS_DIR)/final_$::env(VIEW_MODE).sdc
  exit
}

# The clock port goes without its driving cell here, or every arc of the
# model would carry that cell's delay.
set ::writing_timing_model 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if { $routed } {
  read_spef $::env(RESULTS_DIR)/final_$corner.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# One session a corner, so that each view keeps its own corner's delays.
report_clock_latency
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
