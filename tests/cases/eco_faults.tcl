# Damages a copy of a routed database (CHECK_SOURCE) for the eco stage: the
# first signal net by name between two cells loses its wires. The stage
# must refuse the copy as not completely routed, with the check that also
# judges its own route.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

set names {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"
       && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 } {
    lappend names [$net getName]
  }
}
set net [$block findNet [lindex [lsort $names] 0]]
odb::dbWire_destroy [$net getWire]
puts "eco fault: net [$net getName] has no wires"

write_db $::env(CHECK_DB)
