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

# CLOCK TRUNK ROUTES
# The router has no layer range of its own for a net. Even with the trunk
# nets routed alone it took 2.9 and 11.3 um of M4 between their M5 and M6
# guides (bank run 16). The trunk nets are therefore routed first, on
# their own, with every signal layer below the trunk layers blocked except
# within 0.5 um of their pins. The windows are shared by all trunk nets,
# while the clock-layer report accepts only a net's own pins, so they are
# kept small: with 0.8 um windows and M2 open, one net ran 4.5 um of M2 out
# of another net's window.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
source $::env(FLOW_SCRIPTS)/clock_trunk_nets.tcl
set trunk_nets [lindex [clock_trunk_nets] 0]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set grow [ord::microns_to_dbu 0.5]
set windows {}
foreach net $trunk_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}
set windows [lsort -integer -index 1 $windows]

# The blocked area is the die less the windows, cut into horizontal bands
# at every window edge.
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set gaps {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
  if { $y0 < [$die yMin] || $y1 > [$die yMax] } {
    continue
  }
  set spans {}
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if { $wy0 >= $y1 } {
      break
    }
    if { $wy1 > $y0 } {
      lappend spans [list $wx0 $wx1]
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if { $sx0 > $x } {
      lappend gaps [list $x $y0 $sx0 $y1]
    }
    set x [expr {max($x, $sx1)}]
  }
  if { $x < [$die xMax] } {
    lappend gaps [list $x $y0 [$die xMax] $y1]
  }
}
lassign [split $::env(CLOCK_TRUNK_LAYERS) -] trunk_bottom
set obstructions {}
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $trunk_bottom] getRoutingLevel]
for { set level $bottom } { $level < $top } { incr level } {
  set layer [$tech findRoutingLayer $level]
  foreach gap $gaps {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$gap]
  }
}
puts "clock trunk routes: [llength $trunk_nets] nets, [llength $windows] pin windows, [llength $obstructions] blockages"

# The router leaves a net without guides open, so the other nets' guides
# are set aside in a file and read back for the main route, which keeps
# the trunk wires. Holding those nets as special instead crashed the router
# as it wrote its pin access points.
set guide_file $::env(RESULTS_DIR)/route_guides.txt
write_guides $guide_file
foreach net [$block getNets] {
  if { [lsearch -exact $trunk_nets $net] < 0 } {
    $net clearGuides
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/route_trunk_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $guide_file
file delete $guide_file

# DETAILED ROUTE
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
# A level may keep a database with markers left (ROUTE_MAX_VIOLATIONS), so
# that sign-off lists them.
set allowed [expr {[info exists ::env(ROUTE_MAX_VIOLATIONS)] ? $::env(ROUTE_MAX_VIOLATIONS) : 0}]
if { $left > $allowed } {
  error "$left routing violations remain, see $drc_report"
}

# The routed database is kept under a name of its own before the checks,
# so that a failed check does not lose hours of routing. Only the checked
# database is the stage's result.
write_db $::env(RESULTS_DIR)/5_route_unchecked.odb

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
