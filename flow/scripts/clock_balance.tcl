# CLOCK BALANCE
# The tree builder clocks hardened blocks on a macro tree without the delay
# inside them, and leaves some leaf nets well ahead of the rest. Each sink
# that is early gets delay buffers in front of it, one a round, until it
# lies within CLOCK_BALANCE_WINDOW of the registers' median and within
# CLOCK_BALANCE_SPREAD of the latest register. A block's clock pin counts
# with the mean of its Liberty clock tree paths, so that its own registers
# meet the others. Late sinks are left as they are, or with
# CLOCK_BALANCE_LATE their clock gates are first moved up the tree.

# Mean rising clock tree path of each block in the slow libraries.
proc block_insertion { } {
  set insertion {}
  foreach file $::env(SLOW_LIB_FILES) {
    if { [file extension $file] == ".gz" } {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if { ![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell] } {
      continue
    }
    set paths {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if { [regexp $pattern $text -> value] } {
        lappend paths $value
      }
    }
    if { [llength $paths] == 2 } {
      dict set insertion $cell [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    }
  }
  return $insertion
}

proc arrival_of { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value == "INF" || $value == "-INF" || $value == "" } {
    return ""
  }
  return $value
}

# Clock pins of hardened blocks and SRAMs, which all_registers leaves out
# when their views have no register.
proc block_clock_pins { clock } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "CLOCK" } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if { [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0 } {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# The clock gate above a register, or none.
proc gate_above { iterm } {
  set net [$iterm getNet]
  for {set level 0} {$level < 12 && $net != "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# A gate whose registers come late is moved one buffer up the tree: its
# clock pin joins the net that feeds its present driver.
proc raise_late_gates { clock } {
  estimate_parasitics -placement
  set arrivals {}
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin $pins {
    set arrival [arrival_of $pin]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set limit [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] + $::env(CLOCK_BALANCE_LATE)}]
  set gates {}
  foreach pin $pins {
    set arrival [arrival_of $pin]
    if { $arrival == "" || $arrival <= $limit } {
      continue
    }
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    if { $gate != "" } {
      dict set gates $gate 1
    }
  }
  foreach gate [dict keys $gates] {
    set clock_pin ""
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
        set clock_pin $iterm
      }
    }
    if { $clock_pin == "" } {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set parent "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set parent [$input getNet]
      }
    }
    if { $parent == "NULL" } {
      continue
    }
    set left [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "clock balance: [$gate getName] raised to [$parent getName]"
    # A buffer left with no load is taken out with its net, or it would
    # stay in the tree driving nothing.
    if { [llength [$left getITerms]] == 1 } {
      set buffer [$driver getInst]
      puts "clock balance: [$buffer getName] drives nothing now and is removed"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $left
    }
  }
}

# Clock pins of the registers that take an input port within
# CLOCK_PORT_LEVELS cells. A port's input delay counts from the registers'
# mean arrival, so a port register clocked after the mean pays in hold
# buffers at the pins: in run 20 the fill port's data registers took two
# delay buffers here at SS, arrived 62 ps after the port's reference at FF,
# and drew 1,180 hold buffers into one 40 um tile. Their setup has the
# port's whole budget to spare, so they are balanced CLOCK_BALANCE_PORT_LEAD
# ahead of the other registers. Ports in CLOCK_PORT_EXCLUDE (the scan
# enable, which reaches every flop) are left out.
proc port_register_clock_pins { clock } {
  set pins {}
  if { ![info exists ::env(CLOCK_BALANCE_PORT_LEAD)] } {
    return $pins
  }
  # Walk forward from each input pin, cell by cell, to the registers.
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] == "INPUT" && [$bterm getNet] != "NULL"
         && [[$bterm getNet] getSigType] != "CLOCK"
         && [lsearch -exact $::env(CLOCK_PORT_EXCLUDE) [$bterm getName]] < 0 } {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  for {set level 0} {$level < $::env(CLOCK_PORT_LEVELS) && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if { [dict exists $seen $name] } {
          continue
        }
        dict set seen $name 1
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock==1"] {
            if { [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0 } {
              dict set pins [get_full_name $pin] 1
            }
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  puts "clock balance $clock: [dict size $pins] port registers, [format %.1f $::env(CLOCK_BALANCE_PORT_LEAD)] ps ahead"
  return $pins
}

proc balance_clock { clock insertion } {
  set port_pins [port_register_clock_pins $clock]
  set lead [expr {[info exists ::env(CLOCK_BALANCE_PORT_LEAD)] ? $::env(CLOCK_BALANCE_PORT_LEAD) : 0.0}]
  set block [ord::get_db_block]
  set window $::env(CLOCK_BALANCE_WINDOW)
  set added 0
  set trials {}
  set settled {}
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement

    # Median of the registers; blocks and SRAMs are sinks but not counted.
    set registers {}
    set sinks {}
    foreach pin [concat [all_registers -clock [get_clocks $clock] -clock_pins] [block_clock_pins $clock]] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      set arrival [arrival_of $pin]
      if { $arrival == "" } {
        continue
      }
      # Clock gates are nodes of the tree, not sinks.
      set gate 0
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
          set gate 1
        }
      }
      if { $gate } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set port 0
      if { [$master isBlock] } {
        set inside [expr {[dict exists $insertion [$master getName]] ? [dict get $insertion [$master getName]] : 0.0}]
        set arrival [expr {$arrival + $inside}]
      } else {
        lappend registers $arrival
        set port [dict exists $port_pins [get_full_name $pin]]
      }
      lappend sinks [list $iterm $arrival $port]
    }
    set registers [lsort -real $registers]
    set median [lindex $registers [expr {[llength $registers] / 2}]]
    set latest [lindex $registers end]
    set floor [expr {max($median - $window, $latest - $::env(CLOCK_BALANCE_SPREAD))}]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set port_floor [expr {$floor - $lead}]

    # A delay buffer on a net of port registers stays only if it brought
    # them nearer their floor than they were. One BUFx4 on a leaf of 20
    # registers adds about 54 ps at SS: in run 21 it took the fill port's
    # registers from about 11 ps short of their floor to 34 ps past it, and
    # they were clocked after the mean, which the port delays count from, at
    # every corner; their hold drew 1,143 buffers into one tile. A buffer
    # that overshoots by more than the shortfall is made stronger, or taken
    # out again with its registers left early.
    set undone 0
    set kept {}
    dict for {name entry} $trials {
      lassign $entry target shortfall
      set buffer [$block findInst $name]
      set in_net "NULL"
      set out_net "NULL"
      foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] } { set in_net [$iterm getNet] }
        if { [$iterm isOutputSignal] } { set out_net [$iterm getNet] }
      }
      set values {}
      foreach load [$out_net getITerms] {
        if { [$load getInst] == $buffer } {
          continue
        }
        set arrival [arrival_of [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        if { $arrival != "" } {
          lappend values $arrival
        }
      }
      set now [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if { $now - $target <= $shortfall } {
        continue
      }
      # A stronger cell of CLOCK_PORT_DELAY_BUFFERS, with less delay, is
      # tried before the buffer is taken out.
      set stronger {}
      if { [info exists ::env(CLOCK_PORT_DELAY_BUFFERS)] } {
        set cells $::env(CLOCK_PORT_DELAY_BUFFERS)
        set at [lsearch -exact $cells [[$buffer getMaster] getName]]
        set stronger [lindex $cells [expr {$at + 1}]]
      }
      if { $stronger != "" } {
        puts [format "clock balance: %s %.1f ps past the port floor against %.1f ps short before, now %s" \
          $name [expr {$now - $target}] $shortfall $stronger]
        $buffer swapMaster [[ord::get_db] findMaster $stronger]
        dict set kept $name $entry
        incr undone
        continue
      }
      # Port registers must stay near the mean (the port-register skew
      # check), so the strongest buffer stays where its registers were more
      # than CLOCK_PORT_MAX_LEAD ahead of the mean without it.
      set before [expr {$target - $shortfall}]
      if { [info exists ::env(CLOCK_PORT_MAX_LEAD)] && $mean - $before > $::env(CLOCK_PORT_MAX_LEAD) } {
        puts [format "clock balance: %s kept, %.1f ps past the port floor; %.1f ps ahead of the mean without it" \
          $name [expr {$now - $target}] [expr {$mean - $before}]]
        continue
      }
      foreach load [$out_net getITerms] {
        if { [$load getInst] == $buffer } {
          continue
        }
        dict set settled [[$load getInst] getName]/[[$load getMTerm] getName] 1
        $load disconnect
        $load connect $in_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      incr undone
      incr added -1
      puts [format "clock balance: %s taken out, %.1f ps past the port floor against %.1f ps short before" \
        $name [expr {$now - $target}] $shortfall]
    }
    set trials $kept
    if { $undone } {
      continue
    }

    # Early sinks by net: a net whose loads are all early sinks is delayed
    # as a whole, otherwise only its early pins.
    set early {}
    foreach sink $sinks {
      lassign $sink iterm arrival port
      if { [dict exists $settled [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] } {
        continue
      }
      if { $arrival < ($port ? $port_floor : $floor) } {
        dict lappend early [$iterm getNet] $iterm
      }
    }
    puts [format "clock balance %s round %d: median %.1f ps, mean %.1f ps, latest %.1f ps, floor %.1f ps, port floor %.1f ps, %d early nets" \
      $clock $round $median $mean $latest $floor $port_floor [dict size $early]]
    if { ![dict size $early] } {
      break
    }
    dict for {net iterms} $early {
      set x 0
      set y 0
      # At the pins, not the instances' origins: a macro's origin is its
      # lower-left corner, which put the fill SRAM's delay buffer 80 um
      # from its clock pin (256 ps slew in run 15's first tree).
      foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
      }
      set count [llength $iterms]
      set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
      set name clkbal_[$net getId]_$round
      set loads 0
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          incr loads
        }
      }
      # A delay buffer that takes a whole leaf net drives up to the tree's
      # cluster size: in run 16 a BUFx2 drove 20 registers, and the slew at
      # their clock pins was the highest of the tree (runs/top_16_routed).
      # A level may name a stronger one for more than CLOCK_DELAY_WEAK_LOADS.
      set cell $::env(CLOCK_DELAY_BUFFER)
      if { [info exists ::env(CLOCK_DELAY_BUFFER_STRONG)] && $count > $::env(CLOCK_DELAY_WEAK_LOADS) } {
        set cell $::env(CLOCK_DELAY_BUFFER_STRONG)
      }
      # Nets of port registers alone are trials (see above).
      set ports_only 1
      set values {}
      foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if { ![dict exists $port_pins [get_full_name $pin]] } {
          set ports_only 0
        }
        lappend values [arrival_of $pin]
      }
      set shortfall [expr {$port_floor - [tcl::mathop::+ {*}$values] / $count}]
      if { $loads != $count || [$net getBTerms] != "" } {
        set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
          -location $location -buffer_name $name -net_name ${name}_net
      } else {
        insert_buffer -buffer_cell $cell -net [$net getName] \
          -location $location -buffer_name $name -net_name ${name}_net
      }
      # The tool appends a number to the name: the buffer is the new driver.
      if { $ports_only } {
        set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
        dict set trials [$buffer getName] [list $port_floor $shortfall]
      }
      incr added
    }
  }
  puts "clock balance $clock: $added delay buffers"
}

proc balance_clocks { } {
  set insertion [block_insertion]
  dict for {cell value} $insertion {
    puts [format "clock balance: %s counts %.1f ps inside" $cell $value]
  }
  foreach clock $::env(CLOCK_BALANCE_CLOCKS) {
    if { [info exists ::env(CLOCK_BALANCE_LATE)] } {
      raise_late_gates $clock
    }
    balance_clock $clock $insertion
  }
}
