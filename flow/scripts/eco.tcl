source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

if { !$::env(ECO_REPAIR) } {
  puts "eco: no repair at this level"
  write_db $::env(RESULTS_DIR)/5_eco.odb
  exit
}

# PARASITICS OF THE ROUTED LAYOUT
# The extracted wire loads the long nets about a third more than the global
# routes did, so slew is repaired once more on the extracted parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_check_types -max_slew -max_capacitance -violators

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# Only new and resized cells move in legalisation.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && [lsearch -exact $changed $inst] < 0 && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# The nets of the changed cells are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
filler_placement $::env(FILLER_MASTERS)
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set file [open $drc_report]
set left [llength [lsearch -all [split [read $file] "\n"] "*violation type:*"]]
close $file
if { $left } {
  error "$left routing violations after the eco, see $drc_report"
}
if { ![design_is_routed] } {
  error "unrouted nets remain after the eco"
}
source $::env(FLOW_SCRIPTS)/check_clock_layers.tcl

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_eco_after.spef
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(RESULTS_DIR)/5_eco.odb
