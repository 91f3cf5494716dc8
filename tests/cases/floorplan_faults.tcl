# Damages a copy of the bank's placed database for the floorplan check,
# which must then fail on each fault below.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# SRAM S0 turned back to R0
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [$inst getName]
  }
}
set sram [$block findInst [lindex [lsort -dictionary $srams] 0]]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus LOCKED

# op_valid moved to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm op_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xCenter] - 12}] [expr {[$die yMax] - 24}] [expr {[$die xCenter] + 12}] [$die yMax]

# chain 2 cut at its first flop
set net [[$block findBTerm "scan_in\[2\]"] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}

write_db $::env(CHECK_DB)
