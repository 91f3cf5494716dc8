source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# The clock port goes without its driving cell here, or every arc of the
# model would carry that cell's delay.
set ::writing_timing_model 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# TIMING VIEW
# One session a corner, so that each view keeps its own corner's delays.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name tag_bank_$corner $::env(RESULTS_DIR)/tag_bank_$corner.lib

# ABSTRACT
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tag_bank.lef
}
