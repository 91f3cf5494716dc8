# FLOORPLAN AND SCAN TARGETS
# Reads a placed database (CHECK_DB) of one level (CHECK_LEVEL) and the flow
# settings in the environment, and fails on any miss.
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc fault { message } {
  global faults
  puts "FAIL $message"
  incr faults
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc overlaps { a b } {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc edge_of { box die } {
  set edges {}
  if { [$box xMin] <= [$die xMin] } { lappend edges west }
  if { [$box xMax] >= [$die xMax] } { lappend edges east }
  if { [$box yMin] <= [$die yMin] } { lappend edges south }
  if { [$box yMax] >= [$die yMax] } { lappend edges north }
  return $edges
}

# Buffers, inverters and clock gates pass a signal through; anything else ends a trace.
proc pass_through { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
    return [list A Y]
  }
  if { [string match ICG* $master] } {
    return [list CLK GCLK]
  }
  return {}
}

# Sinks of a net, looked for through buffers and inverters.
proc sinks { net } {
  set found {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pins [pass_through $inst]
      if { [llength $pins] && [[$iterm getMTerm] getName] == [lindex $pins 0] && ![string match ICG* [[$inst getMaster] getName]] } {
        set out [[$inst findITerm [lindex $pins 1]] getNet]
        if { $out != "NULL" } {
          lappend queue $out
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Source of a net, traced back through buffers, inverters and clock gates.
proc source_of { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    set pins [pass_through $inst]
    if { ![llength $pins] } {
      return [list inst $inst]
    }
    set net [[$inst findITerm [lindex $pins 0]] getNet]
    if { $net == "NULL" } {
      return [list none ""]
    }
  }
  return [list none ""]
}

proc clock_of { inst } {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind name
  return [expr {$kind == "port" ? $name : "?"}]
}

# MACROS AND STANDARD CELLS
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]

# ROUTING LAYERS
set layer_limit [dict get {tag_bank M6 llc_stack_slice M7} $level]
if { $::env(MAX_ROUTING_LAYER) != $layer_limit } {
  fault "signal layers end at $::env(MAX_ROUTING_LAYER), not $layer_limit"
}
if { $::env(MIN_ROUTING_LAYER) ni {M1 M2} } {
  fault "signal layers start at $::env(MIN_ROUTING_LAYER)"
}
set tech [ord::get_db_tech]
set limit_number [[$tech findLayer $layer_limit] getRoutingLevel]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit_number } {
        fault "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
if { $::env(MACRO_HALO) < 1.0 } {
  fault "macro keep-out of $::env(MACRO_HALO) um is under 1 um"
}
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || ![$inst isPlaced] } {
      continue
    }
    if { [overlaps [$inst getBBox] $keepout] } {
      incr intruders
    }
  }
  if { $intruders } {
    fault "$intruders cells inside the keep-out of [$macro getName]"
  }
}

# PINS
proc check_pin { bterm allowed_edges allowed_layers } {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edges [edge_of $box $die]
      set layer [[$box getTechLayer] getName]
      if { ![llength $edges] } {
        fault "pin [$bterm getName] is inside the die"
      }
      foreach edge $edges {
        if { $edge ni $allowed_edges } {
          fault "pin [$bterm getName] is on the $edge edge, not [join $allowed_edges /]"
        }
      }
      if { [llength $allowed_layers] && $layer ni $allowed_layers } {
        fault "pin [$bterm getName] is on $layer"
      }
    }
  }
}

if { $level == "tag_bank" } {

  # BANK UTILISATION
  set utilisation [expr {100.0 * $cell_area / $free_area}]
  set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilisation %.1f%% of the core less macros, %.1f%% with macros" $utilisation $with_macros]
  if { abs($utilisation - 54.0) > 3.0 } {
    fault [format "utilisation %.1f%% is off the 54%% target by more than 3 points" $utilisation]
  }

  # TAG SRAMS
  set named {}
  foreach macro $macros {
    lappend named [list [$macro getName] $macro]
  }
  set srams {}
  foreach item [lsort -dictionary -index 0 $named] {
    lappend srams [lindex $item 1]
  }
  if { [llength $srams] != 4 } {
    fault "[llength $srams] macros, not four tag SRAMs"
  } else {
    set previous ""
    foreach sram $srams orientation {MY R0 MY R0} {
      set box [$sram getBBox]
      if { [[$sram getMaster] getName] != "fakeram_256x128" } {
        fault "[$sram getName] is a [[$sram getMaster] getName]"
      }
      if { [$sram getOrient] != $orientation } {
        fault "[$sram getName] is placed [$sram getOrient], not $orientation"
      }
      set row [ord::microns_to_dbu 0.27]
      if { [$box yMin] - [$core yMin] >= $row || [$core yMax] - [$box yMax] >= $row } {
        fault "[$sram getName] is not flush with the core's south and north edges"
      }
      if { $previous != "" && [$box xMin] <= [[$previous getBBox] xMin] } {
        fault "[$sram getName] is not east of [$previous getName]"
      }
      set previous $sram
    }
    if { [[[lindex $srams 1] getBBox] xMax] != [[[lindex $srams 2] getBBox] xMin] } {
      fault "[[lindex $srams 1] getName] and [[lindex $srams 2] getName] are not back to back"
    }
  }

  # BANK PINS
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    check_pin $bterm east {M4 M6}
  }
}

if { $level == "llc_stack_slice" } {

  set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
  proc index_of { inst } {
    return [regsub {.*?(\d+)$} [$inst getName] {\1}]
  }
  proc masters { name } {
    global macros
    set found {}
    foreach macro $macros {
      if { [[$macro getMaster] getName] == $name } {
        lappend found $macro
      }
    }
    return $found
  }

  # TOP UTILISATION
  set utilisation [expr {100.0 * $cell_area / $free_area}]
  puts [format "standard cells %.0f um2, %.1f%% of the core less macros" $cell_area $utilisation]

  # TAG BANKS
  # Bit 0 of the bank number selects the east half and bit 1 the north row.
  # West banks stand as hardened and east banks are mirrored, so that every
  # pin edge faces the centre column.
  set banks [masters tag_bank]
  if { [llength $banks] != 4 } {
    fault "[llength $banks] tag banks, not four"
  }
  set column_west [$die xMin]
  set column_east [$die xMax]
  set south_bottom [$die yMax]
  set south_top [$die yMin]
  set north_bottom [$die yMax]
  set north_top [$die yMin]
  foreach bank $banks {
    set box [$bank getBBox]
    set index [index_of $bank]
    set east [expr {[$box xMin] + [$box xMax] > 2 * $die_centre}]
    set north [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
    if { $east != ($index & 1) || $north != (($index >> 1) & 1) } {
      fault "[$bank getName] is in the wrong quadrant"
    }
    set orientation [expr {$east ? "MY" : "R0"}]
    if { [$bank getOrient] != $orientation } {
      fault "[$bank getName] is placed [$bank getOrient], not $orientation"
    }
    if { $east } {
      set column_east [expr {min($column_east, [$box xMin])}]
    } else {
      set column_west [expr {max($column_west, [$box xMax])}]
    }
    if { $north } {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
      set north_top [expr {max($north_top, [$box yMax])}]
    } else {
      set south_bottom [expr {min($south_bottom, [$box yMin])}]
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  }

  # CHANNEL BETWEEN THE BANK ROWS
  set channel [um [expr {$north_bottom - $south_top}]]
  puts [format "channel between the bank rows %.3f um" $channel]
  if { $channel <= 0 || $channel > 12.0 } {
    fault [format "channel between the bank rows is %.3f um, not above 0 and at most 12" $channel]
  }

  # BOND BOXES
  # Pin edges face out of the 2 x 2 cluster, the channel runs between its
  # rows, and every lower-left corner is 0.044 um above a multiple of 0.096 um.
  set boxes [masters bond_box]
  if { [llength $boxes] != 4 } {
    fault "[llength $boxes] bond boxes, not four"
  }
  foreach macro $boxes {
    set box [$macro getBBox]
    set index [index_of $macro]
    set orientation [lindex {R0 MY MX R180} $index]
    if { [$macro getOrient] != $orientation } {
      fault "[$macro getName] is placed [$macro getOrient], not $orientation"
    }
    foreach corner [list [$box xMin] [$box yMin]] {
      if { ($corner - [ord::microns_to_dbu 0.044]) % [ord::microns_to_dbu 0.096] } {
        fault "[$macro getName] has its corner off the 0.096 um grid"
      }
    }
    if { [$box xMin] < $column_west || [$box xMax] > $column_east } {
      fault "[$macro getName] is outside the centre column"
    }
    if { $index & 2 ? [$box yMin] < $north_bottom : [$box yMax] > $south_top } {
      fault "[$macro getName] reaches into the channel between the bank rows"
    }
  }

  # SECTOR SRAMS
  # Each stands BOX_SRAM_GAP from the box cluster, less the 0.048 um grid of
  # its lower edge, the victim SRAM at R0 and the fill SRAM as its setting.
  set cluster_south [$die yMax]
  set cluster_north [$die yMin]
  foreach macro $boxes {
    set cluster_south [expr {min($cluster_south, [[$macro getBBox] yMin])}]
    set cluster_north [expr {max($cluster_north, [[$macro getBBox] yMax])}]
  }
  set sram_gap [expr {$::env(BOX_SRAM_GAP) - 0.048}]
  foreach macro [masters fakeram7_64x256] {
    set box [$macro getBBox]
    if { [$box xMin] < $column_west || [$box xMax] > $column_east } {
      fault "[$macro getName] is outside the centre column"
    }
    set victim [string match u_victim_buffer/* [$macro getName]]
    set north [expr {[$box yMin] > $north_bottom}]
    if { $victim != $north } {
      fault "[$macro getName] is on the wrong side of the box cluster"
    }
    set orientation R0
    if { !$victim && [info exists ::env(FILL_SRAM_ORIENTATION)] } {
      set orientation $::env(FILL_SRAM_ORIENTATION)
    }
    if { [$macro getOrient] != $orientation } {
      fault "[$macro getName] is placed [$macro getOrient], not $orientation"
    }
    set gap [um [expr {$victim ? [$box yMin] - $cluster_north : $cluster_south - [$box yMax]}]]
    puts [format "%s %.3f um from the box cluster" [$macro getName] $gap]
    if { $gap < $sram_gap } {
      fault [format "%s is %.3f um from the box cluster, not at least %.3f" [$macro getName] $gap $sram_gap]
    }
  }

  # TOP PINS
  # Victim pins on the north edge and the other interfaces on the south edge,
  # within the centre column on M5 or M7. Mesh group k of 192 bits crosses
  # from west to east in channel k, counted from the south, on M4 or M6.
  set channels [list [list [$die yMin] $south_bottom] [list $south_top $north_bottom] [list $north_top [$die yMax]]]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    if { [regexp {^mesh_(in|out)\[(\d+)\]$} $name -> direction bit] } {
      check_pin $bterm [expr {$direction == "in" ? "west" : "east"}] {M4 M6}
      lassign [lindex $channels [expr {$bit / 192}]] bottom top
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if { [$box yMin] < $bottom || [$box yMax] > $top } {
          fault "pin $name is outside its channel"
        }
      }
    } else {
      check_pin $bterm [expr {[string match victim_* $name] ? "north" : "south"}] {M5 M7}
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if { [$box xMin] < $column_west || [$box xMax] > $column_east } {
          fault "pin $name is outside the centre column"
        }
      }
    }
  }
}

# SCAN CHAINS
# Every chain runs from scan_in[k] to scan_out[k] through SI and QN, on one
# clock, within the length limit, and never ends on the first stage of a
# synchroniser (a flop fed from another clock's flop).
set chain_bits {}
set chain_clocks {}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock first last
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend chain_bits $bit
    lappend chain_clocks $clock
  }
}
set planned_clocks [dict get {tag_bank core_clk llc_stack_slice {core_clk fabric_clk}} $level]
if { [lsort -unique $chain_clocks] != [lsort $planned_clocks] } {
  fault "scan chains are on [lsort -unique $chain_clocks], not $planned_clocks"
}
set on_chain [dict create]
foreach bit $chain_bits clock $chain_clocks {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    fault "scan_in\[$bit\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended 0
  while { !$ended } {
    set scan_inputs {}
    set outputs {}
    if { $net != "NULL" } {
      foreach sink [sinks $net] {
        if { [string match *dbBTerm* $sink] } {
          lappend outputs $sink
        } elseif { [[$sink getMTerm] getName] == "SI" } {
          lappend scan_inputs $sink
        }
      }
    }
    if { [llength $scan_inputs] == 1 } {
      set flop [[lindex $scan_inputs 0] getInst]
      if { [dict exists $on_chain [$flop getName]] } {
        fault "chain $bit loops at [$flop getName]"
        break
      }
      dict set on_chain [$flop getName] $bit
      if { [clock_of $flop] != $clock } {
        fault "chain $bit on $clock holds [$flop getName] on [clock_of $flop]"
      }
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    } elseif { "scan_out\[$bit\]" in [lmap output $outputs {$output getName}] } {
      set ended 1
    } else {
      fault "chain $bit breaks after $length flops"
      break
    }
  }
  if { !$ended } {
    continue
  }
  puts "scan chain $bit: $length flops on $clock"
  if { $length == 0 || $length > 1200 } {
    fault "chain $bit has $length flops"
  }
  lassign [source_of [[$last findITerm D] getNet]] kind source
  if { $kind == "inst" && [string match SDFH* [[$source getMaster] getName]] && [clock_of $source] != $clock } {
    fault "chain $bit ends on [$last getName], the first stage of a synchroniser"
  }
  if { [info exists ::env(SCAN_SYNC_FIRST)] && [string match $::env(SCAN_SYNC_FIRST) [$last getName]] } {
    fault "chain $bit ends on [$last getName], the first stage of a synchroniser"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]] } {
    incr unchained
  }
}
if { $unchained } {
  fault "$unchained scan flops are on no chain"
}

if { $faults } {
  puts "check_floorplan: $faults faults in $level"
  exit 1
}
puts "check_floorplan: $level passes"
