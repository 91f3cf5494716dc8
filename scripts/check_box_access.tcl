# Pin access on the bond-box abstract.
# Builds a small block with four boxes, one in each orientation of the top's
# cluster (R0, MY, MX, R180), on the placement grid of doc/constraints.rst,
# with every signal pin on a port of its own, and runs the detailed router's
# pin access on it. The router stops at the first pin it cannot reach
# (DRT-0073), so the check fails on that message or on any other error.
# Run: BOX_LEF=views/bond_box.lef openroad -no_init -exit scripts/check_box_access.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(BOX_LEF)] || ![file exists $::env(BOX_LEF)]} {
  puts "FAIL no bond-box abstract given (BOX_LEF)"
  exit 1
}
set work [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks/box_access"}]
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BOX_LEF)

# NETLIST
# One box an orientation; inputs and outputs each on a port.
set master [[ord::get_db] findMaster bond_box]
if {$master == "NULL"} {
  puts "FAIL $::env(BOX_LEF) has no bond_box macro"
  exit 1
}
# Bus pins are joined by bus, so that each bit meets its LEF pin.
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  set name [$mterm getName]
  set base $name
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> base bit
  if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} { dict set widths $base [expr {$bit + 1}] }
  dict set directions $base [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
}
set orientations {R0 MY MX R180}
set verilog [file join $work box_access.v]
set channel [open $verilog w]
puts $channel "// Written by scripts/check_box_access.tcl"
set ports {}
set declarations ""
set body ""
foreach orientation $orientations {
  set connections {}
  dict for {base width} $widths {
    set port "[string tolower $orientation]_$base"
    lappend ports $port
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    append declarations "  [dict get $directions $base] $range$port;\n"
    lappend connections ".$base\($port\)"
  }
  append body "  bond_box u_[string tolower $orientation] ([join $connections {, }]);\n"
}
puts $channel "module box_access ([join $ports {, }]);"
puts -nonewline $channel $declarations
puts -nonewline $channel $body
puts $channel "endmodule"
close $channel
read_verilog $verilog
link_design box_access

# FLOORPLAN
# The boxes stand 12 um apart with their pin edges out, each lower-left
# corner 44 nm above a multiple of 96 nm.
set size 32.0
set margin 12.0
set die [expr {2 * $size + 12.0 + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list 2 2 [expr {$die - 2}] [expr {$die - 2}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
proc on_grid {value} { expr {floor($value / 0.096) * 0.096 + 0.044} }
set block [ord::get_db_block]
foreach orientation $orientations index {0 1 2 3} {
  set x [on_grid [expr {$margin + ($index & 1) * ($size + 12.0)}]]
  set y [on_grid [expr {$margin + ($index & 2) / 2 * ($size + 12.0)}]]
  set inst [$block findInst u_[string tolower $orientation]]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7

# PIN ACCESS
if {[catch {pin_access} message]} {
  puts "FAIL pin access on the bond boxes: $message"
  exit 1
}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { incr pins }
  }
}
puts "PASS bond_box pin access: $pins pins reached on four boxes ([join $orientations {, }])"
