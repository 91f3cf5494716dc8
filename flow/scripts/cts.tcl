source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
read_db $::env(RESULTS_DIR)/3_repair.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
# The router keeps the clock range for the nets above the leaf level only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, which clocks
# them well ahead of the registers. They are taken off the clock here and
# joined to the register tree once it is built.
# A level may also tap its hardened blocks' clock pins from the tree
# (CLOCK_TAPPED_MASTERS), further below.
set tapped_masters [expr {[info exists ::env(CLOCK_TAPPED_MASTERS)] ? $::env(CLOCK_TAPPED_MASTERS) : {}}]
set detached {}
set tapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name ni [concat $::env(CLOCK_DETACHED_MASTERS) $tapped_masters] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks]
    if { [llength $clocks] } {
      if { $master_name in $tapped_masters } {
        lappend tapped [list $iterm $clocks [[$iterm getNet] getName]]
      } else {
        lappend detached [list $iterm $clocks [[$iterm getNet] getName]]
      }
      $iterm disconnect
    }
  }
}
puts "macro clock pins detached: [llength $detached], block clock pins to tap: [llength $tapped]"

# CLOCK GATES
if { [info exists ::env(CLOCK_GATE_CLUSTER_SIZE)] } {
  source $::env(FLOW_SCRIPTS)/clock_gates.tcl
  set_cts_config -skip_nets $gated_nets
  detailed_placement -max_displacement {1000 200}
}

# CLOCK GROUP TAPS
# The stock tree over the three mesh groups put its upper levels in the
# channel between the bank rows and drove the south and north groups'
# leaves from there, across a bank (probe 25c: 151 global-route congestion
# entries on one fabric_clk net over the south-east bank). Each group gets a
# tap instead: a buffer on the centre line at its registers' mean height,
# which takes its registers off the clock net. The tree builder then builds
# the trunk from the port to the taps, up the centre column, and a tree of
# each group within its band. CLOCK_GROUP_TAPS lists PORT:PATTERN in order;
# a register goes to the first pattern that matches its instance name.
if { [info exists ::env(CLOCK_GROUP_TAPS)] } {
  set core [$block getCoreArea]
  set tap_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set tap_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
  set taken {}
  set index 0
  foreach spec $::env(CLOCK_GROUP_TAPS) {
    lassign [split $spec :] port pattern
    set root [[$block findBTerm $port] getNet]
    set sinks {}
    set height 0
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match $pattern [$inst getName]] && $inst ni $taken } {
        lappend sinks $iterm
        lappend taken $inst
        lassign [$inst getLocation] x y
        incr height $y
      }
    }
    if { [llength $sinks] == 0 } {
      error "CLOCK_GROUP_TAPS: $spec matches no register on $port"
    }
    set tap [odb::dbInst_create $block $tap_master clktap_${index}_$port]
    lappend taken $tap
    set net [odb::dbNet_create $block clknet_tap_${index}_$port]
    $net setSigType CLOCK
    [$tap findITerm A] connect $root
    [$tap findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    set tap_y [expr {$height / [llength $sinks]}]
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    puts "clock tap: [$tap getName] at ([ord::dbu_to_microns $tap_x], [ord::dbu_to_microns $tap_y]) um,\
      [llength $sinks] registers of $pattern"
    incr index
  }
  global_connect
  detailed_placement -max_displacement {1000 200}
}

# TREE
# With CLOCK_BALANCE the tree builder leaves the blocks' inner delay out,
# since it answered that delay and its clock gates' subtrees with up to 14
# delay buffers ahead of the whole register tree. The balance step below
# delays the early sinks instead.
set tree_args {}
if { $::env(CLOCK_BALANCE) } {
  lappend tree_args -no_insertion_delay
}
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -balance_levels {*}$tree_args

# CLOCK PORT BUFFERS
# The tree leaves the wire from a clock port to its root buffer unbuffered,
# and that wire breaks the clock slew limit at SS. A buffer at the port
# drives it instead.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm == "NULL" } {
      continue
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [[$bterm getNet] getName] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name clkbuf_port_[$bterm getName] -net_name clknet_port_[$bterm getName]
  }
}

# MACRO CLOCK PINS ON THE REGISTER TREE
# A macro clock pin loads a buffer as much as a whole cluster of registers
# does, and a leaf buffer driving one would clock the macro well after the
# registers. Each pin therefore gets a strong buffer of its own, driven from
# CLOCK_MACRO_LEVELS levels above the leaf of the nearest register on its
# clock, which brings the macro's clock close to the registers' that it
# talks to.
# Only registers on the same clock net as the macro pin had, through
# buffers and no clock gate, may lend it their branch: a branch behind
# another unit's gate would clock the macro only when that gate opens.
proc buffered_nets { name } {
  set block [ord::get_db_block]
  set nets [dict create $name 1]
  set queue [list $name]
  while { [llength $queue] } {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || ![regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set next [[$output getNet] getName]
          if { ![dict exists $nets $next] } {
            dict set nets $next 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $nets
}
proc nearest_register { iterm clocks allowed } {
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set nearest ""
  set best 0
  foreach clock_pin [all_registers -edge_triggered -clock $clocks -clock_pins] {
    set register [sta::sta_to_db_pin $clock_pin]
    if { [[[$register getInst] getMaster] isBlock] || [$register getNet] == "NULL" } {
      continue
    }
    if { ![dict exists $allowed [[$register getNet] getName]] } {
      continue
    }
    set box [$register getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if { $nearest == "" || $distance < $best } {
      set nearest $register
      set best $distance
    }
  }
  if { $nearest == "" } {
    error "no register on [get_name $clocks] for [[$iterm getInst] getName]"
  }
  return $nearest
}

proc parent_net { net allowed } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if { [$input isInputSignal] && [$input getNet] != "NULL" && [dict exists $allowed [[$input getNet] getName]] } {
      return [$input getNet]
    }
  }
  return ""
}

# The buffer is made in the database rather than by insert_buffer, which
# stops with an inconsistent parasitics state after a timing update.
proc buffer_macro_pin { iterm branch } {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)] \
    clkbuf_macro_[$iterm getId]]
  set net [odb::dbNet_create $block clknet_macro_[$iterm getId]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
}

foreach entry $detached {
  lassign $entry iterm clocks source
  set allowed [buffered_nets $source]
  set nearest [nearest_register $iterm $clocks $allowed]
  set branch [$nearest getNet]
  for {set level 0} {$level < $::env(CLOCK_MACRO_LEVELS)} {incr level} {
    set parent [parent_net $branch $allowed]
    if { $parent == "" } {
      break
    }
    set branch $parent
  }
  buffer_macro_pin $iterm $branch
  puts [format "%s buffered from %s, beside %s, behind %s" [$iterm getName] [$branch getName] \
    [[$nearest getInst] getName] $source]
}

# BLOCK CLOCK PINS
# A block's registers sit behind its own tree, whose delay its Liberty gives
# as clock tree paths. Its clock pin is tapped from the register tree where
# the clock arrives that much, and one buffer's delay (CLOCK_TAP_LEAD), ahead
# of the registers' median, walking up from the nearest register's branch.
if { [llength $tapped] || $::env(CLOCK_BALANCE) } {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
}
set taps {}
if { [llength $tapped] } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  set insertion [block_insertion]
}
foreach entry $tapped {
  lassign $entry iterm clocks source
  set arrivals {}
  foreach clock_pin [all_registers -edge_triggered -clock $clocks -clock_pins] {
    set arrival [arrival_of $clock_pin]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set inside [dict get $insertion [[[$iterm getInst] getMaster] getName]]
  set target [expr {$median - $inside - $::env(CLOCK_TAP_LEAD)}]
  set allowed [buffered_nets $source]
  set branch [[nearest_register $iterm $clocks $allowed] getNet]
  while { 1 } {
    set driver [$branch getFirstOutput]
    set arrival 0.0
    if { $driver != "NULL" } {
      set arrival [arrival_of [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    }
    set parent [parent_net $branch $allowed]
    if { $arrival == "" || $arrival <= $target || $parent == "" } {
      break
    }
    set branch $parent
  }
  lappend taps [list $iterm $branch]
  puts [format "%s tapped from %s at %.1f ps (median %.1f, inside %.1f, target %.1f)" [$iterm getName] \
    [$branch getName] $arrival $median $inside $target]
}
foreach tap $taps {
  buffer_macro_pin {*}$tap
}

# CLOCK NET SLEW
# The tree builder neither buffers long upper nets nor judges their slew. In
# the bank it leaves the upper buffers in the middle column and their loads
# across an SRAM pair, and one such net read 88 ps at SS on the placement's
# estimate and 91.8 ps routed, against the 60 ps clock limit. Loads over
# CLOCK_SLEW_TARGET get a repeater, at the centre of each group of them
# (CLOCK_SLEW_GROUP across) or halfway to the driver for a lone load. A net
# whose driver's input is over the target waits for the round after its
# upstream net is mended. Each round is legalised and estimated again.
proc over_slew_groups { block target span } {
  set groups {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] != "CLOCK" || $driver == "NULL" } {
      continue
    }
    set upstream 0
    foreach iterm [[$driver getInst] getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { [$iterm isInputSignal] && [llength $pin] == 1 && [get_property $pin slew_max] > $target } {
        set upstream 1
      }
    }
    if { $upstream } {
      continue
    }
    set over {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { [llength $pin] == 1 && [get_property $pin slew_max] > $target } {
        set box [$iterm getBBox]
        set from [$driver getBBox]
        set distance [expr {abs([$box xCenter] - [$from xCenter]) + abs([$box yCenter] - [$from yCenter])}]
        lappend over [list $distance $iterm [$box xCenter] [$box yCenter] [get_property $pin slew_max]]
      }
    }
    set over [lsort -real -decreasing -index 0 $over]
    while { [llength $over] } {
      lassign [lindex $over 0] distance seed seed_x seed_y
      set group {}
      set rest {}
      foreach load $over {
        lassign $load distance iterm x y slew
        if { abs($x - $seed_x) + abs($y - $seed_y) <= $span } {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      lappend groups [list $net $driver $group]
      set over $rest
    }
  }
  return $groups
}

if { [info exists ::env(CLOCK_SLEW_TARGET)] } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set span [ord::microns_to_dbu $::env(CLOCK_SLEW_GROUP)]
  set count 0
  for {set round 0} {$round < $::env(CLOCK_SLEW_ROUNDS)} {incr round} {
    # Without a network update the timer kept the old slews of the loads
    # moved behind a repeater, and each round repeated the last one.
    sta::network_changed_non_sdc
    estimate_parasitics -placement
    set groups [over_slew_groups $block $::env(CLOCK_SLEW_TARGET) $span]
    if { ![llength $groups] } {
      break
    }
    foreach entry $groups {
      lassign $entry net driver group
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 2]}]
        set y [expr {$y + [lindex $load 3]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if { [llength $group] == 1 } {
        set from [$driver getBBox]
        set x [expr {($x + [$from xCenter]) / 2}]
        set y [expr {($y + [$from yCenter]) / 2}]
      }
      set loads [lmap load $group {
        set iterm [lindex $load 1]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [$net getName] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_slew_$count -net_name clknet_slew_$count
      set branch [[lindex $group 0 1] getNet]
      $branch setSigType CLOCK
      set repeater [[$branch getFirstOutput] getInst]
      set worst [tcl::mathfunc::max {*}[lmap load $group {lindex $load 4}]]
      puts [format "clock slew: %s repeats %d loads of %s, up to %.1f ps, at (%.1f, %.1f) um" [$repeater getName] \
        [llength $group] [$net getName] $worst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr count
    }
    global_connect
    detailed_placement -max_displacement {1000 200}
  }
  estimate_parasitics -placement
  set left [over_slew_groups $block $::env(CLOCK_SLEW_TARGET) $span]
  puts "clock slew: $count repeaters, [llength $left] groups of loads still over $::env(CLOCK_SLEW_TARGET) ps"
}

if { $::env(CLOCK_BALANCE) } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  balance_clocks
}

# TIMING WITH THE TREE
# The mode's constraints are read again, so that the port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired with func_aged, whose late derate on the capture clock
# makes it the worse of the two hold modes.
repair_design -slew_margin 10 -cap_margin 10
# The top's first tree left its clock gates' enables several hundred ps short
# and 8,841 hold endpoints, and neither repair finished in 20 minutes, so a
# level can leave both to a balanced tree.
# A level may bound the setup repair (CTS_SETUP_ITERATIONS): on run 15's
# top it had not finished one pass in 58 minutes.
if { $::env(CTS_SETUP_REPAIR) } {
  set bound {}
  if { [info exists ::env(CTS_SETUP_ITERATIONS)] } {
    set bound [list -max_iterations $::env(CTS_SETUP_ITERATIONS) -skip_last_gasp]
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_pin_swap {*}$bound
}
if { $::env(CTS_HOLD_REPAIR) } {
  repair_hold
}
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area

write_db $::env(RESULTS_DIR)/4_cts.odb
