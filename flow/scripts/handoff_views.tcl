source $::env(PLATFORM_TCL)
set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# LIBRARIES
# One corner a session, so that the view keeps its own corner's delays. The
# aged view reads the aged copies in place of the long-life ones, and at the
# top each bank is timed by its own hand-off view of the same corner.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
suppress_message STA 1111
define_corners $corner
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
  if { [string match */tag_bank_*.lib $liberty] } {
    continue
  }
  if { [info exists ::env(HANDOFF_AGED_DIR)] } {
    set aged_copy $::env(HANDOFF_AGED_DIR)/[file tail $liberty]
    if { ![file exists $aged_copy] } {
      error "no aged copy of $liberty in $::env(HANDOFF_AGED_DIR)"
    }
    set liberty $aged_copy
  }
  read_liberty -corner $corner $liberty
}
if { [info exists ::env(HANDOFF_BANK_LIB)] } {
  read_liberty -corner $corner $::env(HANDOFF_BANK_LIB)
}

read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
set spef $::env(RESULTS_DIR)/final_$corner.spef
set sdc $::env(PROJECT_ROOT)/constraints/$level/$mode.sdc

# MODE CONSTRAINTS
# The parasitics come first, so that the register nearest the mean clock
# arrival is chosen on the extracted wires. The written file carries the
# port delays against that register's clock pin, and no helper is needed to
# read it.
if { $::env(HANDOFF_ITEM) == "sdc" } {
  read_spef $spef
  read_sdc $sdc
  write_sdc -no_timestamp $out/${level}_$mode.sdc
  exit
}

# TIMING VIEW
# The model takes no derate from the constraints, so the aged view gets the
# end-of-life factor from the aged Liberty copies instead. The clock port has
# no driving cell here, or every arc would carry that cell's delay. The
# parasitics follow the constraints, so that their loads are timed.
set ::writing_timing_model 1
source $::env(SET_RC_TCL)
read_sdc $sdc
read_spef $spef
set view $::env(HANDOFF_VIEW)
report_clock_latency
write_timing_model -library_name ${level}_$view $out/${level}_$view.lib

# ABSTRACT
if { [info exists ::env(HANDOFF_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
