# Damages a copy of a placed database (the bank's or the top's) for the
# floorplan check, which must then fail on each fault below.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

proc move_pin { name x y } {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {$y - 24}] [expr {$x + 12}] $y
}

proc cut_chain { bit } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}

proc turn { inst orientation } {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setPlacementStatus LOCKED
}

if { [$block findInst u_bank0] == "NULL" } {

  # SRAM S0 turned back to R0
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend srams [$inst getName]
    }
  }
  turn [$block findInst [lindex [lsort -dictionary $srams] 0]] R0

  # op_valid moved to the north edge
  move_pin op_valid [$die xCenter] [$die yMax]

  # chain 2 cut at its first flop
  cut_chain 2

} else {

  # east bank u_bank1 left unmirrored
  turn [$block findInst u_bank1] R0

  # north banks raised by 0.96 um, which widens the channel between the rows
  foreach name {u_bank2 u_bank3} {
    set bank [$block findInst $name]
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setLocation $x [expr {$y + [ord::microns_to_dbu 0.96]}]
    $bank setPlacementStatus LOCKED
  }

  # fill SRAM turned back to R0
  turn [$block findInst u_fill_buffer/u_fill_sram/u_macro] R0

  # mesh_in[0] moved to the north edge
  move_pin {mesh_in[0]} [$die xCenter] [$die yMax]

  # chain 16 cut at its first flop
  cut_chain 16
}

write_db $::env(CHECK_DB)
