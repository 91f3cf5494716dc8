# SCAN CHAIN STITCHING
# SCAN_CHAINS lists clock:first:last, the scan_in and scan_out bits that the
# flops of one clock share. Those flops are cut into that many chains of
# equal length by vertical slices of the placement, and each chain runs up
# and down columns of the slice, so that SI wires stay short. Each chain ends
# at the flop of its slice nearest its scan_out port, so that the last hop to
# the port is short. A clock in SCAN_ROW_CLOCKS is stitched along its
# channels instead (ROW ORDER below).
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 10.0]

proc scan_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "no scan port $name"
  }
  return $bterm
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_centre { bterm } {
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    error "[$bterm getName] is not placed"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROW ORDER
# A clock named in SCAN_ROW_CLOCKS is stitched along the channels that its
# flops stand in, south to north, so that no hop between flops crosses a
# macro: with the mesh groups spread across the south and north margins
# (probe 24), column walks took six fabric_clk SI nets straight over the
# east banks, which block every layer (903 of 1,130 global-route overflows).
# In each channel the chain runs out from the centre line along the lower
# half of the channel and back along the upper half, first to the west and
# then to the east, so that it enters and leaves each channel on the centre
# line, where the column between the banks is. A gap of more than
# SCAN_CHANNEL_GAP um in y between flops starts a new channel.
proc row_order { block items } {
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set gap [ord::microns_to_dbu $::env(SCAN_CHANNEL_GAP)]
  set by_y [lsort -integer -index 1 $items]
  set channels {}
  set channel {}
  set previous ""
  foreach item $by_y {
    set y [lindex $item 1]
    if { $previous != "" && $y - $previous > $gap } {
      lappend channels $channel
      set channel {}
    }
    lappend channel $item
    set previous $y
  }
  lappend channels $channel
  set order {}
  foreach channel $channels {
    set low [lindex $channel 0 1]
    set high [lindex $channel end 1]
    set middle [expr {($low + $high) / 2}]
    foreach side {west east} {
      set out {}
      set back {}
      foreach item $channel {
        lassign $item x y
        if { ($side == "west") != ($x < $centre) } {
          continue
        }
        if { $y <= $middle } {
          lappend out $item
        } else {
          lappend back $item
        }
      }
      set away [expr {$side == "west" ? "-decreasing" : "-increasing"}]
      set toward [expr {$side == "west" ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -integer $away -index 0 $out] {*}[lsort -integer $toward -index 0 $back]
    }
  }
  puts "scan rows: [llength $channels] channels, [llength $order] flops"
  return $order
}

# CONNECTIONS
# The chain's SI pins in order from scan_in, and the last QN to scan_out.
proc stitch_chain { block bit order sync_pattern } {
  # A chain must not end on the first stage of a synchroniser.
  if { $sync_pattern != "" && [string match $sync_pattern [[lindex $order end] getName]] } {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if { ![string match $sync_pattern [[lindex $order $index] getName]] } {
        break
      }
    }
    if { $index < 0 } {
      error "chain $bit holds only synchroniser stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set scan_in [scan_port $block "scan_in\[$bit\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $net
    set net [output_net $block $inst QN]
  }

  # The scan output leaves its tie cell for the last flop's output.
  set scan_out [scan_port $block "scan_out\[$bit\]"]
  set old [$scan_out getNet]
  if { $old != "NULL" } {
    $scan_out disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
      foreach driver $drivers {
        set tie [$driver getInst]
        if { [string match TIE* [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
}

# FLOPS BY CLOCK
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if { [llength $clocks] != 1 } {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend flops_by_clock [get_name $clocks] $inst
}

set sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]
set stitched 0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock first last
  if { ![dict exists $flops_by_clock $clock] } {
    error "no scan flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock
  set chains [expr {$last - $first + 1}]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  if { $length > $::env(SCAN_MAX_LENGTH) } {
    error "clock $clock needs chains of $length flops"
  }

  # VERTICAL SLICES
  set by_x {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set rows [expr {[info exists ::env(SCAN_ROW_CLOCKS)] && [lsearch -exact $::env(SCAN_ROW_CLOCKS) $clock] >= 0}]
  if { $rows } {
    set by_x [row_order $block $by_x]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set bit [expr {$first + $chain}]

    # The flop nearest the scan_out port ends the chain.
    set scan_out [scan_port $block "scan_out\[$bit\]"]
    lassign [port_centre $scan_out] port_x port_y
    set nearest {}
    foreach item $slice {
      lassign $item x y inst
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if { $nearest == {} || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $x $inst]
      }
    }
    lassign $nearest distance end_x last

    if { $rows } {
      set order [lmap item $slice {lindex $item 2}]
      set index [lsearch -exact $order $last]
      set order [concat [lreplace $order $index $index] [list $last]]
      stitch_chain $block $bit $order $sync_pattern
      incr stitched [llength $order]
      puts "scan chain $bit on $clock: [llength $order] flops, by rows"
      continue
    }

    # SNAKE ORDER
    # The nearest flop's column is walked last, towards the port. Columns
    # east of it come first, from the east, and the chain then starts again
    # at the west end of the slice.
    set end_column [expr {$end_x / $column_width}]

    set columns [dict create]
    foreach item $slice {
      lassign $item x y inst
      dict lappend columns [expr {$x / $column_width}] [list [expr {abs($y - $port_y)}] $inst]
    }
    set walk {}
    foreach column [dict keys $columns] {
      if { $column > $end_column } {
        lappend walk [list 0 [expr {-$column}] $column]
      } else {
        lappend walk [list 1 $column $column]
      }
    }
    set walk [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {lindex $item 2}]
    set order {}
    set towards [expr {[llength $walk] % 2}]
    foreach column $walk {
      set flops [lsort -integer -index 0 [expr {$towards ? "-decreasing" : "-increasing"}] [dict get $columns $column]]
      lappend order {*}[lmap item $flops {lindex $item 1}]
      set towards [expr {!$towards}]
    }
    set index [lsearch -exact $order $last]
    set order [concat [lreplace $order $index $index] [list $last]]

    stitch_chain $block $bit $order $sync_pattern
    puts "scan chain $bit on $clock: [llength $order] flops"
    incr stitched [llength $order]
  }
}

if { [dict size $flops_by_clock] } {
  error "scan flops on clocks without chains: [dict keys $flops_by_clock]"
}
puts "scan stitch: $stitched flops"
