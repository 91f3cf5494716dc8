# Wires a copy of a database (CHECK_SOURCE, routed or not) for the clock-layer
# check, which must then fail on the core_clk root net. Clock nets without a
# wire get a star of trunk-layer wires from their driver, with a short stub
# at each load pin. The root net of core_clk is always rewired that way and
# gets one extra 10 um segment on M3 away from its pins.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level $::env(CHECK_LEVEL)
lassign [dict get {tag_bank {M6 M5} llc_stack_slice {M6 M7}} $level] horizontal vertical
set horizontal [$tech findLayer $horizontal]
set vertical [$tech findLayer $vertical]
set stub_layer [$tech findLayer M2]
set fault_layer [$tech findLayer M3]
set stub [ord::microns_to_dbu 0.2]

proc centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [centre [[lindex [$bterm getBPins] 0] getBBox]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [centre [$iterm getBBox]]
    }
  }
  error "net [$net getName] has no driver"
}

proc segment { encoder layer x0 y0 x1 y1 } {
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
}

proc star { net extra } {
  global horizontal vertical stub_layer stub
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  lassign [driver_point $net] x0 y0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [centre [$iterm getBBox]] x y
    if { $x != $x0 } {
      segment $encoder $horizontal $x0 $y0 $x $y0
    }
    if { $y != $y0 } {
      segment $encoder $vertical $x $y0 $x $y
    }
    segment $encoder $stub_layer $x $y [expr {$x + $stub}] $y
  }
  if { [llength $extra] } {
    segment $encoder {*}$extra
  }
  $encoder end
}

# A spot for the M3 segment at least 5 um from every pin of the net.
proc clear_spot { net } {
  set die [[ord::get_db_block] getDieArea]
  set margin [ord::microns_to_dbu 5.0]
  set length [ord::microns_to_dbu 10.0]
  for {set x [expr {[$die xMin] + $margin}]} {$x < [$die xMax] - $margin} {incr x $margin} {
    for {set y [expr {[$die yMin] + $margin}]} {$y < [$die yMax] - $length - $margin} {incr y $margin} {
      set clear 1
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if { [$box xMin] - $margin < $x && $x < [$box xMax] + $margin && \
             [$box yMin] - $margin < $y + $length && $y < [$box yMax] + $margin } {
          set clear 0
          break
        }
      }
      if { $clear } {
        return [list $x $y $x [expr {$y + $length}]]
      }
    }
  }
  error "no clear spot for the M3 segment of [$net getName]"
}

# CLOCK NETS
set queue {}
foreach name {core_clk fabric_clk} {
  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
    lappend queue [$bterm getNet]
  }
}
set root [[$block findBTerm core_clk] getNet]
set seen [dict create]
set rewired 0
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set out ""
    if { [regexp {^(BUF|HB|INV)} [$master getName]] && $pin == "A" } {
      set out Y
    } elseif { [string match ICG* [$master getName]] && $pin == "CLK" } {
      set out GCLK
    }
    if { $out != "" && [[$iterm getInst] findITerm $out] != "NULL" } {
      set next [[[$iterm getInst] findITerm $out] getNet]
      if { $next != "NULL" } {
        lappend queue $next
      }
    }
  }
  if { $net == $root } {
    star $net [list $fault_layer {*}[clear_spot $net]]
    incr rewired
  } elseif { [$net getWire] == "NULL" } {
    star $net {}
    incr rewired
  }
}
puts "clock_layer_faults: $rewired clock nets wired, core_clk with 10 um on M3"
write_db $::env(CHECK_DB)
