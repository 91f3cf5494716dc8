# Sourced by eco.tcl with 5_route.odb loaded, when ECO_REROUTE_MARKERS is set.

# MARKERS
proc read_markers { report } {
  if { ![file exists $report] } {
    error "no detailed route report $report"
  }
  set markers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      lappend markers [dict create nets {} box {}]
    } elseif { [regexp {srcs:} $line] } {
      set marker [lindex $markers end]
      dict set marker nets [regexp -all -inline {net:\S+} $line]
      lset markers end $marker
    } elseif { [regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line \
                 -> x1 y1 x2 y2] } {
      set marker [lindex $markers end]
      dict set marker box [list $x1 $y1 $x2 $y2]
      lset markers end $marker
    }
  }
  close $file
  foreach marker $markers {
    if { [llength [dict get $marker box]] != 4 } {
      error "a marker in $report has no box"
    }
  }
  return $markers
}

proc count_markers { report } {
  return [llength [read_markers $report]]
}

set route_report $::env(REPORTS_DIR)/route_drc.rpt
set markers [read_markers $route_report]
set before [llength $markers]
puts "eco: $before routing markers in 5_route.odb"
if { !$before } {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
  return
}

# WINDOWS
# Each marker's box, widened by ECO_MARKER_HALO, in database units.
set halo [ord::microns_to_dbu $::env(ECO_MARKER_HALO)]
set windows {}
foreach marker $markers {
  lassign [dict get $marker box] x1 y1 x2 y2
  lappend windows [list [expr {[ord::microns_to_dbu $x1] - $halo}] [expr {[ord::microns_to_dbu $y1] - $halo}] \
    [expr {[ord::microns_to_dbu $x2] + $halo}] [expr {[ord::microns_to_dbu $y2] + $halo}]]
}

proc crosses_window { box windows } {
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
      return 1
    }
  }
  return 0
}

# NETS ROUTED AGAIN
# The marked signal nets, and every signal net whose guides cross a window.
# Clock nets keep their wires, since the incremental route would put them on
# the signal layers.
set chosen [dict create]
foreach marker $markers {
  foreach source [dict get $marker nets] {
    dict set chosen [string range $source 4 end] 1
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $chosen [$net getName]] } {
    continue
  }
  foreach guide [$net getGuides] {
    if { [crosses_window [$guide getBox] $windows] } {
      dict set chosen [$net getName] 1
      break
    }
  }
}
set nets {}
foreach name [dict keys $chosen] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" || [$net getWire] == "NULL" } {
    continue
  }
  lappend nets $net
}
puts "eco: [llength $nets] signal nets in [llength $windows] marker windows lose their wires"

# GLOBAL ROUTE
# The stage's layers, adjustment and congestion allowance, with the windows'
# capacity cut by ECO_MARKER_ADJUSTMENT on every routing layer. A net becomes
# dirty for the incremental route when one of its pins is connected again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
foreach window $windows {
  set box [lmap value $window {ord::dbu_to_microns $value}]
  foreach layer $::env(ECO_MARKER_LAYERS) {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $::env(ECO_MARKER_ADJUSTMENT)
  }
}
set congestion {}
if { [info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) } {
  set congestion [list -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)]
}

# A failure past this point leaves the wires half destroyed, so the routed
# database goes on unchanged instead.
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
file delete $drc_report
set status [catch {
  global_route -start_incremental
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if { $iterm != "" } {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental {*}$congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # DETAILED ROUTE
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
} message]
if { $status } {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
  puts "eco: the reroute stopped ($message), so 5_route.odb goes on unchanged"
  return
}
set after [count_markers $drc_report]
puts "eco: $after routing markers after the reroute (before: $before)"
if { ![design_is_routed -verbose] } {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
  puts "eco: the reroute left nets open, so 5_route.odb goes on unchanged"
  return
}
if { [info exists ::env(ROUTE_CLOCK_LAYERS_FATAL)] && !$::env(ROUTE_CLOCK_LAYERS_FATAL) } {
  if { [catch { source $::env(FLOW_SCRIPTS)/check_clock_layers.tcl } message] } {
    puts "WARNING clock layers: $message (listed, not fatal at this level)"
  }
} else {
  source $::env(FLOW_SCRIPTS)/check_clock_layers.tcl
}

# RESULT
# The routed database goes on unchanged unless the markers fell.
if { $after < $before } {
  write_db $::env(RESULTS_DIR)/5_eco.odb
  puts "eco: the rerouted database goes on"
} else {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
  puts "eco: the reroute left $after markers against $before, so 5_route.odb goes on unchanged"
}
