source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(HOLD_DELAY_CELLS)] } {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set start [clock seconds]

set reroute [expr {[info exists ::env(ECO_REROUTE_MARKERS)] && $::env(ECO_REROUTE_MARKERS)}]
if { !$::env(ECO_REPAIR) && !$reroute } {
  puts "eco: no repair at this level"
  write_db $::env(RESULTS_DIR)/5_eco.odb
  exit
}

# PROCEDURES
proc check_routed { what } {
  if { ![design_is_routed -verbose] } {
    error "unrouted nets in $what"
  }
}

proc read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Setup at the slow corner and hold at the fast one, in ps.
proc eco_figures { } {
  return [dict create \
    setup_wns [format %.1f [sta::worst_slack -max -scene slow]] \
    setup_tns [format %.1f [sta::total_negative_slack -max -scene slow]] \
    hold_wns [format %.1f [sta::worst_slack -min -scene fast]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc report_eco_figures { when figures } {
  report_check_types -max_slew -max_capacitance -violators
  puts "eco $when: [join [lmap {key value} $figures {list $key $value}] {, }]"
}

# Pins of every signal net, with the master, orientation and place of
# each cell.
proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# INPUT
# The stage starts from a complete route. Every net that it does not touch
# keeps its wires.
check_routed 5_route.odb
if { $reroute } {
  source $::env(FLOW_SCRIPTS)/eco_markers.tcl
  exit
}

# PARASITICS OF THE ROUTED LAYOUT
# Extraction rewrites every wire in the database into ordered paths, and
# the detailed router reads those back wrongly: on the bank it broke
# hundreds of untouched nets and crashed (runs/bank_15_eco). A copy of each
# signal wire is therefore kept, and put back in place of the extracted one
# once the parasitics are read.
set copies {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend copies $net $copy
  }
}
define_process_corner -ext_model_index 0 X
read_extraction $::env(RESULTS_DIR)/5_eco_before.spef
set before [eco_figures]
foreach {net copy} $copies {
  $net destroyParasitics
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
if { [eco_figures] != $before } {
  error "the timing figures changed when the wires were put back"
}
report_eco_figures before $before

# REPAIR
# The pins of every net are recorded first. Any net whose pins change in
# the repair or in legalisation then loses its wires, whichever command
# changed it (a new buffer, a resized or removed cell, swapped pins, a
# cloned gate).
set pins_before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
if { $::env(ECO_SETUP_PASSES) > 0 } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES) \
    -repair_tns $::env(ECO_TNS_PERCENT) -skip_last_gasp
}
# Hold is repaired with the scan enable free, so that shift paths are
# repaired too, as in the earlier stages.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION
# Only new and resized cells move. Every other cell is locked for the
# legaliser and placed again after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
    lappend changed $name
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement -report_file_name $::env(REPORTS_DIR)/eco_placement.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS ROUTED AGAIN
# A port net split by a buffer keeps its name on the port's side, so its
# pins change like those of any other net.
set pins_after [net_pins $block]
set touched {}
dict for {name pins} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
    lappend touched $name
  }
}
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $touched] nets with changed pins, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The incremental route puts a clock net that also reaches a register on
# the signal layers, as it did to clknet_3_3__leaf_core_clk in bank run 15.
# A changed trunk net is therefore routed again on the trunk layers only,
# with every other net held, as in the global route stage.
source $::env(FLOW_SCRIPTS)/clock_trunk_nets.tcl
set trunks {}
foreach net [lindex [clock_trunk_nets] 0] {
  if { [lsearch -exact $touched [$net getName]] >= 0 } {
    lappend trunks $net
  }
}
puts "eco: [llength $trunks] clock trunk nets among the changed nets"
if { [llength $trunks] } {
  set held {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [lsearch -exact $trunks $net] < 0 } {
      $net setSpecial
      lappend held $net
    }
  }
  set_routing_layers -signal $::env(CLOCK_TRUNK_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
  global_route -verbose
  foreach net $held {
    $net clearSpecial
  }
}

# Every net without wires must have route guides, or the detailed router
# leaves it open.
set unguided {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getGuides]] == 0
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] } {
  error "[llength $unguided] nets without wires have no route guides: [lrange $unguided 0 9]"
}

filler_placement $::env(FILLER_MASTERS)
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# DETAILED ROUTE
# The router keeps the wires of the untouched nets and routes the others
# among them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
file delete $drc_report
if { [llength $touched] } {
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  if { ![file exists $drc_report] } {
    error "the detailed router wrote no report ($drc_report)"
  }
  set file [open $drc_report]
  set left [llength [lsearch -all [split [read $file] "\n"] "*violation type:*"]]
  close $file
} else {
  set left 0
}
puts "eco: $left routing violations"
# A level that keeps markers after detailed routing (ROUTE_MAX_VIOLATIONS)
# may keep as many after the eco.
set allowed [expr {[info exists ::env(ROUTE_MAX_VIOLATIONS)] ? $::env(ROUTE_MAX_VIOLATIONS) : 0}]
if { $left > $allowed } {
  error "$left routing violations after the eco, see $drc_report"
}
check_routed "the eco's route"
if { [info exists ::env(ROUTE_CLOCK_LAYERS_FATAL)] && !$::env(ROUTE_CLOCK_LAYERS_FATAL) } {
  if { [catch { source $::env(FLOW_SCRIPTS)/check_clock_layers.tcl } message] } {
    puts "WARNING clock layers: $message (listed, not fatal at this level)"
  }
} else {
  source $::env(FLOW_SCRIPTS)/check_clock_layers.tcl
}

# RESULT
# The database is written before the second extraction, which would order
# its wires too. It takes the stage's name only once the figures pass.
write_db $::env(RESULTS_DIR)/5_eco_unchecked.odb
read_extraction $::env(RESULTS_DIR)/5_eco_after.spef
set after [eco_figures]
report_eco_figures after $after
puts [format "eco: %d cells changed, %d nets rerouted, %d s" [llength $changed] $rerouted \
  [expr {[clock seconds] - $start}]]

# A violation larger or more numerous than before fails the stage.
set worse {}
foreach key {setup_wns setup_tns hold_wns} {
  if { [dict get $after $key] < min([dict get $before $key], 0) } {
    lappend worse "$key [dict get $before $key] -> [dict get $after $key]"
  }
}
foreach key {slew capacitance} {
  if { [dict get $after $key] > [dict get $before $key] } {
    lappend worse "$key [dict get $before $key] -> [dict get $after $key]"
  }
}
if { [llength $worse] } {
  error "the eco left the design worse: [join $worse {, }]"
}
report_design_area
file rename -force $::env(RESULTS_DIR)/5_eco_unchecked.odb $::env(RESULTS_DIR)/5_eco.odb
