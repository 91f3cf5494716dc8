lassign $argv name log_file
set faults 0

proc fault { message } {
  global faults
  puts "FAIL $message"
  incr faults
}

if { ![file readable $log_file] } {
  fault "$log_file is missing"
  puts "check_reset_x: $faults faults in $name"
  exit 1
}
set channel [open $log_file r]
set lines [split [read $channel] "\n"]
close $channel

set known 0
set unknown 0
set finished 0
set ready ""
foreach line $lines {
  if { [regexp -nocase {error|fatal} $line] } {
    fault "simulator: $line"
    continue
  }
  if { ![string match reset_x* $line] } {
    continue
  }
  if { [regexp {^reset_x known (\S+)$} $line] } {
    incr known
  } elseif { [regexp {^reset_x unknown (\S+) in (\d+) of (\d+) cycles, first in cycle (\d+)$} $line -> signal count cycles first] } {
    incr unknown
    fault "$signal is unknown in $count of $cycles cycles after reset, first in cycle $first"
  } elseif { [regexp {^reset_x box commands in the idle window: (\d+)$} $line -> count] } {
    fault "$count bond-box commands with idle inputs"
  } elseif { [regexp {^reset_x req_ready (rose|did not rise) within (\d+) cycles$} $line -> ready cycles] } {
    if { $ready != "rose" } {
      fault "req_ready did not rise within $cycles cycles, so the reset never completed"
    }
  } elseif { [regexp {^reset_x released both resets at } $line] } {
    puts $line
  } elseif { [regexp {^reset_x data bits unknown at the end: (\d+) of (\d+)$} $line -> bits total] } {
    puts "data outputs: $bits of $total bits unknown at the end (not judged)"
  } elseif { [regexp {^reset_x done, (\d+) signals, (\d+) cycles, (\d+) unknown$} $line -> signals cycles failures] } {
    set finished 1
    puts "control signals checked: $signals, every core_clk cycle for $cycles cycles"
    if { $signals != $known + $unknown } {
      fault "$signals signals checked, but [expr {$known + $unknown}] reported"
    }
  } else {
    fault "unread simulation line: $line"
  }
}
if { !$finished } {
  fault "the simulation did not finish"
}
if { $ready == "" } {
  fault "no req_ready line in the simulation log"
}

if { $faults } {
  puts "check_reset_x: $faults faults in $name"
  exit 1
}
puts "check_reset_x: $name passes, $known control signals known in every cycle"
