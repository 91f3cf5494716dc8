read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit 25.0
set faults 0

proc fault { message } {
  global faults
  puts "FAIL $message"
  incr faults
}

# Taps, fillers and decaps carry no logic and are left out of the count.
# Macros are counted at their own level.
set counted [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr excluded macro
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind] } {
    dict incr excluded [string tolower $kind]
    continue
  }
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix] } {
    fault "[$inst getName] is a $name, of no known flavour"
    continue
  }
  if { ![$inst isPlaced] } {
    fault "[$inst getName] is not placed"
  }
  set flavour [dict get {L LVT R RVT SL SLVT} $suffix]
  dict incr counted $flavour
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}

# SHARES
set total [expr {[dict get $counted LVT] + [dict get $counted RVT] + [dict get $counted SLVT]}]
set total_area [expr {[dict get $areas LVT] + [dict get $areas RVT] + [dict get $areas SLVT]}]
if { $total == 0 } {
  fault "no standard cells counted in $::env(CHECK_DB)"
  exit 1
}
puts "vt mix of $::env(CHECK_DB)"
puts [format "%-6s %8s %8s %10s" flavour cells share "area share"]
foreach flavour {LVT RVT SLVT} {
  puts [format "%-6s %8d %7.1f%% %9.1f%%" $flavour [dict get $counted $flavour] \
    [expr {100.0 * [dict get $counted $flavour] / $total}] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts [format "%-6s %8d" total $total]
set left_out {}
dict for {kind count} $excluded {
  lappend left_out "$count $kind"
}
puts "not counted: [expr {[llength $left_out] ? [join $left_out {, }] : {none}}]"

set slvt [expr {100.0 * [dict get $counted SLVT] / $total}]
if { $slvt > $limit } {
  fault [format "SLVT is %.1f%% of %d cells, above %.1f%%" $slvt $total $limit]
}

if { $faults } {
  puts "check_vt_mix: $faults faults"
  exit 1
}
puts [format "check_vt_mix: passes, SLVT %.1f%% of %d cells" $slvt $total]
