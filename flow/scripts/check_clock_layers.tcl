# CLOCK TRUNK LAYERS
# Every clock net above the leaf level must run on the trunk layers. A net
# is above the leaf level when one of its loads passes the clock on
# (clock_trunk_nets.tcl). Their detailed wires are read, or their route
# guides before detailed routing. Below the trunk layers only the stubs
# that reach a cell pin are allowed, up to 2 um long.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [split $::env(CLOCK_TRUNK_LAYERS) -] trunk_bottom trunk_top
set lowest [[$tech findLayer $trunk_bottom] getRoutingLevel]
set highest [[$tech findLayer $trunk_top] getRoutingLevel]
set stub_length [ord::microns_to_dbu 2.0]

source $::env(FLOW_SCRIPTS)/clock_trunk_nets.tcl
lassign [clock_trunk_nets] trunk_nets leaf_nets

# LAYERS OF EACH TRUNK NET
set faults 0
set lengths {}
foreach net $trunk_nets {
  set wire [$net getWire]
  set low {}
  if { $wire != "NULL" } {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $shape] } {
        set box [$shape cget -shape]
        if { [$box isVia] } {
          continue
        }
        set layer [$shape cget -layer]
        set length [expr {max([$box getDX], [$box getDY])}]
        dict incr lengths [$layer getName] $length
        if { [$layer getRoutingLevel] < $lowest && $length > $stub_length || [$layer getRoutingLevel] > $highest } {
          lappend low [format "%s %.2f um" [$layer getName] [ord::dbu_to_microns $length]]
        }
      }
    }
  } else {
    set guides [$net getGuides]
    if { ![llength $guides] } {
      puts "FAIL clock net [$net getName] has no wires or guides"
      incr faults
      continue
    }
    foreach guide $guides {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set length [expr {max([$box dx], [$box dy])}]
      dict incr lengths [$layer getName] $length
      if { [$layer getRoutingLevel] < $lowest && $length > $stub_length || [$layer getRoutingLevel] > $highest } {
        lappend low [format "%s %.2f um at %.2f %.2f" [$layer getName] [ord::dbu_to_microns $length] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      }
    }
  }
  if { [llength $low] } {
    puts "FAIL clock net [$net getName] off the trunk layers: [lrange $low 0 4]"
    incr faults
  }
}

puts "clock trunk layers: [llength $trunk_nets] trunk nets, $leaf_nets leaf nets, trunk layers $::env(CLOCK_TRUNK_LAYERS)"
foreach layer [lsort [dict keys $lengths]] {
  puts [format "  %s %.1f um" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
}
if { ![llength $trunk_nets] } {
  error "no clock trunk nets found"
}
if { $faults } {
  error "$faults clock trunk nets off $::env(CLOCK_TRUNK_LAYERS)"
}
