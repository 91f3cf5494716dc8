source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb
read_sdc $::env(SDC_FILE)
# The mode's case analysis makes scan_en a constant, and repair_design skips
# constant nets. It is freed here so that the SE pins get a buffer tree.
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The channel between the bank rows: the lowest row above the south banks
# and the highest row below the north banks.
proc bank_channel { block } {
  set row_tops {}
  set row_bottoms {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "tag_bank" } {
      lappend row_bottoms [[$inst getBBox] yMin]
      lappend row_tops [[$inst getBBox] yMax]
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  return [list [tcl::mathfunc::min {*}$row_tops] [expr {[tcl::mathfunc::max {*}$row_bottoms] - $row_height}]]
}

# FABRIC RESET
# The fabric reset's synchroniser serves all three mesh groups. Left to
# global placement, which ignores its high-fanout output, it followed its
# scan and input nets to the south-east corner (probe 24b), and the reset's
# buffer tree, which the timing-driven pass builds and keeps, crossed a bank
# to the north group. Moved after that pass (probe 25), it left the tree
# behind, and the reset ran from the centre out to the old root and back.
# Fixed before the timing-driven pass alone (probe 25b), it left each mesh
# group's reset inverter where the first pass had put them, beside its old
# place, and the tree still crossed the north-east bank. It is fixed where
# the centre line meets the channel between the bank rows, the crossing of
# the cluster's gaps, before both passes, with the few cells that its
# output drives (each group's reset inverter), so that the groups' trees
# grow from there; all are legalised with the rest below.
set reset_cells {}
if { [info exists ::env(MESH_RESET_CELLS)] } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [bank_channel $block] channel_bottom channel_top
  set reset_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set reset_y [expr {($channel_bottom + $channel_top) / 2}]
  foreach inst [$block getInsts] {
    foreach pattern $::env(MESH_RESET_CELLS) {
      if { [string match $pattern [$inst getName]] } {
        $inst setLocation $reset_x $reset_y
        $inst setPlacementStatus FIRM
        lappend reset_cells $inst
        break
      }
    }
  }
  if { [llength $reset_cells] == 0 } {
    error "MESH_RESET_CELLS ($::env(MESH_RESET_CELLS)) matches no cell"
  }
  # The cells that the synchroniser's output drives, when they are few.
  set drivers $reset_cells
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      set sinks {}
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if { [$sink isInputSignal] && [lsearch -exact $reset_cells $sink_inst] < 0 } {
          lappend sinks $sink_inst
        }
      }
      if { [llength $sinks] > $::env(MESH_RESET_FANOUT) } {
        puts "mesh reset: [$net getName] drives [llength $sinks] cells, left to placement"
        continue
      }
      foreach sink_inst $sinks {
        $sink_inst setLocation $reset_x $reset_y
        $sink_inst setPlacementStatus FIRM
        lappend reset_cells $sink_inst
      }
    }
  }
  puts "mesh reset: [llength $reset_cells] cells fixed at\
    ([ord::dbu_to_microns $reset_x], [ord::dbu_to_microns $reset_y]) um"
}

# PLACEMENT WITHOUT PINS
# A first pass places the cells with the pins ignored, so that the pins can
# then be ordered along their edges by the cells they serve.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_SCRIPTS)/$::env(PIN_SCRIPT)

# GLOBAL PLACEMENT
set modes {}
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend modes -timing_driven
}
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend modes -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$modes
foreach inst $reset_cells {
  $inst setPlacementStatus PLACED
}

# MESH GROUPS
# Each pass-through group sits between its pins on the west and east edges,
# at one height, so global placement leaves its flops spread across the
# channel. They are drawn into a band on the vertical centre line, keeping
# their order from west to east, and legalised with the rest below.
if { [info exists ::env(MESH_BAND_WIDTH)] } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set span [expr {double([$core xMax] - [$core xMin])}]

  # The channel between the bank rows, which the middle group keeps to.
  lassign [bank_channel $block] channel_bottom channel_top
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match u_mesh*/* [$inst getName]] } {
      continue
    }
    # The middle group's channel runs between the rows of the box cluster.
    # Its cells are kept in that channel, in a band of their own width.
    set width $::env(MESH_BAND_WIDTH)
    set middle [string match $::env(MESH_MIDDLE_GROUP)/* [$inst getName]]
    if { $middle } {
      set width $::env(MESH_MIDDLE_BAND_WIDTH)
    }
    set half [ord::microns_to_dbu [expr {$width / 2.0}]]
    lassign [$inst getLocation] x y
    if { $middle } {
      set y [expr {min(max($y, $channel_bottom), $channel_top)}]
    }
    set fraction [expr {($x - [$core xMin]) / $span}]
    $inst setLocation [expr {int($centre - $half + $fraction * 2 * $half)}] $y
    incr moved
  }
  puts "mesh band: $moved cells drawn to the centre line"

}

# SCAN CHAINS
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ELECTRICAL REPAIR AND LEGALISATION
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {1000 200}
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(RESULTS_DIR)/3_place.odb
