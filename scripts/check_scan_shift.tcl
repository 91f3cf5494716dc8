lassign $argv level chains_file log_file
set faults 0

proc fault { message } {
  global faults
  puts "FAIL $message"
  incr faults
}

proc lines_of { path } {
  if { ![file readable $path] } {
    fault "$path is missing"
    return {}
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

# DATABASE CHAINS
set expected [dict create]
foreach line [lines_of $chains_file] {
  if { [regexp {^chain (\d+) (\S+) (\d+) (\d+)( .*)?$} $line -> bit clock flops inversions banks] } {
    dict set expected $bit [list $clock $flops $inversions [string trim $banks]]
  } elseif { [string trim $line] != "" } {
    fault "unread line in $chains_file: $line"
  }
}
set planned [dict get {tag_bank 4 llc_stack_slice 28} $level]
if { [dict size $expected] != $planned } {
  fault "the database holds [dict size $expected] chains, not $planned"
}

# SIMULATION
set measured [dict create]
set finished 0
foreach line [lines_of $log_file] {
  if { [regexp -nocase {error|fatal} $line] } {
    fault "simulator: $line"
    continue
  }
  if { ![string match *scan_shift* $line] } {
    continue
  }
  if { [regexp {^scan_shift chain (\d+) (\S+) length (\d+) inversion ([01])$} $line -> bit clock length inversion] } {
    dict set measured $bit [list $clock $length $inversion]
  } elseif { [regexp {^scan_shift chain (\d+) (\S+) no length} $line -> bit clock] } {
    dict set measured $bit [list $clock none 0]
  } elseif { [regexp {^scan_shift done, (\d+) chains} $line -> count] } {
    set finished 1
    if { $count != $planned } {
      fault "the simulation shifted $count chains, not $planned"
    }
  } elseif { [regexp {scan_shift_tb\.v:\d+: \$finish called} $line] } {
    continue
  } else {
    fault "unread simulation line: $line"
  }
}
if { !$finished } {
  fault "the simulation did not finish"
}

# CHAIN BY CHAIN
puts [format "%-6s %-11s %-21s %-21s" chain clock database shifted]
foreach bit [lsort -integer [dict keys $expected]] {
  lassign [dict get $expected $bit] clock flops inversions banks
  set database [format "%4d flops, %s" $flops [expr {$inversions % 2 ? "inverting" : "true"}]]
  if { ![dict exists $measured $bit] } {
    puts [format "%-6s %-11s %-21s %-21s" $bit $clock $database "not simulated"]
    fault "chain $bit was not simulated"
    continue
  }
  lassign [dict get $measured $bit] shift_clock length inversion
  set shifted [expr {$length == "none" ? "no match" : [format "%4d flops, %s" $length [expr {$inversion ? "inverting" : "true"}]]}]
  puts [format "%-6s %-11s %-21s %-21s %s" $bit $clock $database $shifted $banks]
  if { $clock ni {core_clk fabric_clk} } {
    fault "chain $bit is on $clock in the database"
  }
  if { $shift_clock != $clock } {
    fault "chain $bit was shifted on $shift_clock, the database has $clock"
  }
  if { $flops == 0 } {
    fault "chain $bit holds no flops in the database"
  }
  if { $length == "none" } {
    fault "chain $bit shows no consistent length at scan_out\[$bit\]"
    continue
  }
  if { $length != $flops } {
    fault "chain $bit shifts $length flops, the database holds $flops"
  }
  if { $inversion != $inversions % 2 } {
    fault "chain $bit is [expr {$inversion ? "inverting" : "true"}] at scan_out\[$bit\], the database gives $inversions inversions"
  }
}
foreach bit [dict keys $measured] {
  if { ![dict exists $expected $bit] } {
    fault "chain $bit was shifted but is not in the database"
  }
}

if { $faults } {
  puts "check_scan_shift: $faults faults in $level"
  exit 1
}
puts "check_scan_shift: $level passes, [dict size $expected] chains"
