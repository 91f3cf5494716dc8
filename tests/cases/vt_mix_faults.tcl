# Damages a copy of a database (CHECK_SOURCE) for the Vt mix check: LVT and
# RVT cells are turned into their SLVT twins until SLVT holds 30% of the
# counted cells, and one cell is left unplaced.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  } elseif { [regexp {^(.*_ASAP7_75t_)(L|R)$} $name] } {
    lappend cells $inst
  }
}
set total [expr {$slvt + [llength $cells]}]
set wanted [expr {int(ceil(0.30 * $total))}]
foreach inst $cells {
  if { $slvt >= $wanted } {
    break
  }
  regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
  set master [$db findMaster $twin]
  if { $master != "NULL" && [$inst swapMaster $master] } {
    incr slvt
  }
}
puts "vt_mix_faults: $slvt of $total cells SLVT"

set unplaced [lindex $cells end]
$unplaced setPlacementStatus UNPLACED
puts "vt_mix_faults: [$unplaced getName] unplaced"
write_db $::env(CHECK_DB)
