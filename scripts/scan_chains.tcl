read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set errors 0

proc error_line { message } {
  global errors
  puts "FAIL $message"
  incr errors
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

# A buffer or inverter passes the chain on; an inverter flips it.
proc repeater { inst } {
  set master [master_of $inst]
  if { [regexp {^(BUF|HB)} $master] } {
    return 0
  }
  if { [regexp {^INV} $master] } {
    return 1
  }
  return -1
}

# Ends of the chain reached from a net through repeaters: scan inputs of
# flops, scan inputs of a bank and output ports, each with the number of
# inverters on the way.
proc chain_ends { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] } {
    lassign [lindex $queue 0] net inverters
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set flips [repeater $inst]
      if { $flips >= 0 } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] } {
            lappend queue [list [$out getNet] [expr {$inverters + $flips}]]
          }
        }
      } elseif { [string match SDF* [master_of $inst]] && $pin == "SI" } {
        lappend found [list flop $inst $inverters]
      } elseif { [master_of $inst] == "tag_bank" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit] } {
        lappend found [list bank [list $inst $bit] $inverters]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, traced back through repeaters and clock gates.
proc clock_of { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    if { [string match ICG* [master_of $driver]] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [repeater $driver] >= 0 } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# BANK CHAINS
set bank_chains [dict create]
if { [info exists ::env(SCAN_BANK_CHAINS)] && $::env(SCAN_BANK_CHAINS) != "" } {
  set file [open $::env(SCAN_BANK_CHAINS) r]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^chain (\d+) (\S+) (\d+) (\d+)$} $line -> bit clock flops inversions] } {
      dict set bank_chains $bit [list $clock $flops $inversions]
    } elseif { [string trim $line] != "" } {
      error "unread line in $::env(SCAN_BANK_CHAINS): $line"
    }
  }
  close $file
}

# TRACE
set chains {}
set longest 0
set bits {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] } {
    lappend bits $bit
  }
}
if { ![llength $bits] } {
  error "no scan_in ports in $::env(CHECK_DB)"
}
foreach bit [lsort -integer $bits] {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops 0
  set inversions 0
  set clocks {}
  set banks {}
  set visited [dict create]
  while { 1 } {
    set ends [chain_ends $net]
    set out [lsearch -exact -inline -index 1 [lsearch -all -inline -index 0 $ends port] "scan_out\[$bit\]"]
    if { $out != "" } {
      incr inversions [lindex $out 2]
      break
    }
    set next [lsearch -all -inline -regexp -index 0 $ends {^(flop|bank)$}]
    if { [llength $next] != 1 } {
      error_line "chain $bit: [llength $next] scan inputs follow after $flops flops"
      set flops -1
      break
    }
    lassign [lindex $next 0] kind item flips
    incr inversions $flips
    if { $kind == "flop" } {
      if { [dict exists $visited [$item getName]] } {
        error_line "chain $bit loops at [$item getName]"
        set flops -1
        break
      }
      dict set visited [$item getName] 1
      incr flops
      incr inversions
      lappend clocks [clock_of [$item findITerm CLK]]
      set net [[$item findITerm QN] getNet]
    } else {
      lassign $item bank bank_bit
      if { ![dict exists $bank_chains $bank_bit] } {
        error "chain $bit runs through [$bank getName] chain $bank_bit, and no bank chains were given"
      }
      lassign [dict get $bank_chains $bank_bit] bank_clock bank_flops bank_inversions
      incr flops $bank_flops
      incr inversions $bank_inversions
      lappend clocks [clock_of [$bank findITerm core_clk]]
      lappend banks "[$bank getName]:$bank_bit"
      set net [[$bank findITerm "scan_out\[$bank_bit\]"] getNet]
    }
  }
  set clocks [lsort -unique $clocks]
  set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "mixed"}]
  if { $flops < 0 } {
    set clock broken
    set flops 0
  }
  lappend chains [list $bit $clock $flops $inversions $banks]
  set longest [expr {max($longest, $flops)}]
}

# CHAIN LIST AND NETLIST
set file [open $::env(CHECK_CHAINS) w]
set fabric_mask 0
foreach chain $chains {
  lassign $chain bit clock flops inversions banks
  puts $file [string trim "chain $bit $clock $flops $inversions $banks"]
  puts [format "database chain %2d: %4d flops on %s, %d inversions%s" $bit $flops $clock $inversions \
    [expr {[llength $banks] ? ", through [join $banks]" : ""}]]
  if { $clock == "fabric_clk" } {
    set fabric_mask [expr {$fabric_mask | (1 << $bit)}]
  }
}
close $file

set file [open $::env(CHECK_ARGS) w]
puts $file "+cycles=[expr {$longest + 128}] +fabric_mask=[format %x $fabric_mask]"
close $file

# Taps and fillers carry no logic and have no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
if { $errors } {
  puts "scan_chains: $errors chains could not be traced in $::env(CHECK_DB)"
  exit 1
}
