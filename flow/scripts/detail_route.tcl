source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_thread_count $::env(NUM_CORES)
if { ![grt::have_routes] } {
  error "no global route in 5_grt.odb"
}

# FILLER
# Plain fillers only. The rows are filled before routing, so that the
# router sees every cell that the layout will hold.
filler_placement $::env(FILLER_MASTERS)
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set drc_report $::env(REPORTS_DIR)/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

proc violations { report } {
  set count 0
  if { [file exists $report] } {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if { [string match "violation type:*" [string trim $line]] } {
        incr count
      }
    }
    close $file
  }
  return $count
}

# FIX-UP
# Nets that still carry a marker lose their wires and are routed again
# once, on top of the rest, unless the level turns it off (ROUTE_FIXUP=0).
set left [violations $drc_report]
puts "detailed route: $left violations"
set fixup [expr {[info exists ::env(ROUTE_FIXUP)] ? $::env(ROUTE_FIXUP) : 1}]
if { $left && $fixup } {
  set nets {}
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {net:(\S+)} $line -> name] || [regexp {^\s*net\s+(\S+)} $line -> name] } {
      dict set nets $name 1
    }
  }
  close $file
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "fix-up: rerouting [dict size $nets] nets"
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set left [violations $drc_report]
  puts "detailed route after fix-up: $left violations"
}
# The routed database is kept under a name of its own before the checks,
# so that a failed check does not lose hours of routing: run 17's top was
# stopped with no database at all once its markers were clearly going to
# end above the limit below (runs/top_17_clean). Only the checked database
# is the stage's result.
write_db $::env(RESULTS_DIR)/5_route_unchecked.odb

# A level may keep a database with markers left (ROUTE_MAX_VIOLATIONS), so
# that sign-off lists them.
set allowed [expr {[info exists ::env(ROUTE_MAX_VIOLATIONS)] ? $::env(ROUTE_MAX_VIOLATIONS) : 0}]
if { $left > $allowed } {
  error "$left routing violations remain, see $drc_report"
}

# CHECKS
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.rpt
# A level may list the clock nets off the trunk layers without stopping
# (ROUTE_CLOCK_LAYERS_FATAL=0); the project's clock-layer report judges
# them on the final database.
if { [info exists ::env(ROUTE_CLOCK_LAYERS_FATAL)] && !$::env(ROUTE_CLOCK_LAYERS_FATAL) } {
  if { [catch { source $::env(FLOW_SCRIPTS)/check_clock_layers.tcl } message] } {
    puts "WARNING clock layers: $message (listed, not fatal at this level)"
  }
} else {
  source $::env(FLOW_SCRIPTS)/check_clock_layers.tcl
}
if { ![design_is_routed] } {
  error "unrouted nets remain"
}
report_design_area

write_db $::env(RESULTS_DIR)/5_route.odb
file delete $::env(RESULTS_DIR)/5_route_unchecked.odb
