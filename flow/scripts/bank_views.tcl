source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# The clock port goes without its driving cell here, or every arc of the
# model would carry that cell's delay.
set ::writing_timing_model 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# VIEWS
# One session a corner, so that each view keeps its own corner's delays.
file mkdir $::env(RESULTS_DIR)/views
write_timing_model -library_name tag_bank_$::env(VIEW_CORNER) $::env(RESULTS_DIR)/views/tag_bank_$::env(VIEW_CORNER).lib
if { $::env(VIEW_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/tag_bank.lef
}
