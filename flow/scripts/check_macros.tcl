# MACRO LEGALITY
# Every macro must be fixed, inside the core, on the manufacturing grid and
# clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set faults 0
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if { [$macro getPlacementStatus] != "FIRM" && [$macro getPlacementStatus] != "LOCKED" } {
    puts "macro $name is not fixed ([$macro getPlacementStatus])"
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "macro $name leaves the core"
    incr faults
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    puts "macro $name is off the manufacturing grid"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}
if { $faults } {
  error "$faults illegal macro placements"
}
puts "[llength $macros] macros legal"
