read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level $::env(CHECK_LEVEL)
set allowed [dict get {tag_bank {M5 M6} llc_stack_slice {M6 M7}} $level]
set access [ord::microns_to_dbu 1.0]
set faults 0

proc fault { message } {
  global faults
  puts "FAIL $message"
  incr faults
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

# Pin through which a load passes the clock on, or "" for a clock sink. The
# tree builder hangs buffers with an open output on leaf nets to balance
# their load, and those pass nothing on.
proc passes_on { iterm } {
  set inst [$iterm getInst]
  set master [master_of $inst]
  set pin [[$iterm getMTerm] getName]
  if { $master == "tag_bank" && $pin == "core_clk" } {
    return bank
  }
  if { [regexp {^(BUF|HB|INV)} $master] && $pin == "A" } {
    set out Y
  } elseif { [string match ICG* $master] && $pin == "CLK" } {
    set out GCLK
  } else {
    return ""
  }
  set net [[$inst findITerm $out] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      return $out
    }
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] == "OUTPUT" } {
      return $out
    }
  }
  return ""
}

proc um { value } {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# CLOCK NETS
# A net is above the leaf level when it is the net of a clock port, or when
# one of its loads passes the clock on. A bank's clock pin counts as such a
# load, because the bank's own tree continues behind it.
set clock_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] == "INPUT" && [regexp {^(core_clk|fabric_clk)$} [$bterm getName]] } {
    lappend clock_ports $bterm
  }
}
set planned [dict get {tag_bank 1 llc_stack_slice 2} $level]
if { [llength $clock_ports] != $planned } {
  fault "[llength $clock_ports] clock ports, not $planned"
}
set trunks {}
set leaves 0
set queue {}
foreach bterm $clock_ports {
  if { [$bterm getNet] == "NULL" } {
    fault "clock port [$bterm getName] is open"
    continue
  }
  lappend queue [list [$bterm getNet] root]
}
set seen [dict create]
while { [llength $queue] } {
  lassign [lindex $queue 0] net kind
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set trunk [expr {$kind == "root"}]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set out [passes_on $iterm]
    if { $out == "" } {
      continue
    }
    set trunk 1
    if { $out != "bank" } {
      set next [[[$iterm getInst] findITerm $out] getNet]
      if { $next != "NULL" } {
        lappend queue [list $next inner]
      }
    }
  }
  if { $trunk } {
    lappend trunks $net
  } else {
    incr leaves
  }
}

# PIN BOXES
# Every pin of a net, as boxes grown by the access distance.
proc pin_boxes { net } {
  global access
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend boxes [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    }
  }
  return $boxes
}

proc inside_any { shape boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { [$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1 } {
      return 1
    }
  }
  return 0
}

# WIRES BY LAYER
# Vias are not judged. A segment off the trunk layers is pin access when it
# lies within 1 um of one of the net's own pins.
puts "clock nets above the leaf level in $level: [llength $trunks], leaf nets: $leaves, trunk layers: [join $allowed {, }]"
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunks {
  set name [$net getName]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] == "OUTPUT"}]
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    puts "net $name ($loads loads): no routed wire"
    fault "net $name has no routed wire"
    continue
  }
  set boxes [pin_boxes $net]
  set lengths [dict create]
  set access_lengths [dict create]
  set off [dict create]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [$shape getLength]
      if { $layer in $allowed } {
        dict incr lengths $layer $length
      } elseif { [inside_any $shape $boxes] } {
        dict incr access_lengths $layer $length
      } else {
        dict incr off $layer $length
      }
    }
  }
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts "$layer [um [dict get $lengths $layer]]"
  }
  foreach layer [lsort [dict keys $access_lengths]] {
    lappend parts "$layer [um [dict get $access_lengths $layer]] at pins"
  }
  foreach layer [lsort [dict keys $off]] {
    lappend parts "$layer [um [dict get $off $layer]] off the trunk layers"
  }
  puts "net $name ($loads loads): [expr {[llength $parts] ? [join $parts {, }] : {no wire segments}}]"
  if { ![dict size $lengths] } {
    fault "net $name has no wire on [join $allowed { or }]"
  }
  foreach layer [lsort [dict keys $off]] {
    fault "net $name has [um [dict get $off $layer]] um on $layer away from its pins"
  }
}

if { $faults } {
  puts "clock_layer_report: $faults faults in $level"
  exit 1
}
puts "clock_layer_report: $level passes, [llength $trunks] nets"
