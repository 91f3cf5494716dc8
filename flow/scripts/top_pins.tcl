# TOP PINS
# South and north pins stay within the centre column, between the pin edges
# of the banks. The mesh bits enter on the west edge and leave on the east
# edge in three groups of 192, one in each channel across the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set column_west 0
set column_east [$die xMax]
set bank_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "tag_bank" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set column_west [expr {max($column_west, [$box xMax])}]
  } else {
    set column_east [expr {min($column_east, [$box xMin])}]
  }
  lappend bank_rows [list [$box yMin] [$box yMax]]
}
set column [format "%.3f-%.3f" [ord::dbu_to_microns $column_west] [ord::dbu_to_microns $column_east]]

# Channels between the die edges and the bank rows, south to north.
set edges [list [$die yMin]]
foreach row [lsort -unique -integer -index 0 $bank_rows] {
  lappend edges {*}$row
}
lappend edges [$die yMax]
set channels {}
foreach {bottom top} $edges {
  lappend channels [format "%.3f-%.3f" [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
}
if { [llength $channels] != 3 } {
  error "expected three channels across the die, found [llength $channels]"
}

proc bits { name first last } {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# SOUTH AND NORTH
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [string match victim_* $name] } {
    lappend north $name
  } elseif { ![string match mesh_* $name] && $name ni {core_clk fabric_clk} } {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:$column
set_io_pin_constraint -pin_names $north -region top:$column

# CLOCKS
# Both clock pins sit at the foot of the centre line, where the trunks start.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
proc span { centre from to } {
  return [format "%.3f-%.3f" [ord::dbu_to_microns [expr {$centre + [ord::microns_to_dbu $from]}]] \
    [ord::dbu_to_microns [expr {$centre + [ord::microns_to_dbu $to]}]]]
}
set_io_pin_constraint -pin_names core_clk -region bottom:[span $centre -4 -1]
set_io_pin_constraint -pin_names fabric_clk -region bottom:[span $centre 1 4]

# MESH
foreach span $channels first {0 192 384} {
  set last [expr {$first + 191}]
  set_io_pin_constraint -pin_names [bits mesh_in $first $last] -region left:$span
  set_io_pin_constraint -pin_names [bits mesh_out $first $last] -region right:$span
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} \
  -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks
