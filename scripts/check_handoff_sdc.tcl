set level $::env(HANDOFF_LEVEL)
set sdc $::env(HANDOFF_SDC)
set label "$level [regsub "^${level}_" [file rootname [file tail $sdc]] {}] $::env(HANDOFF_CORNER)"
set verdict_name check_handoff_sdc
source [file join [file dirname [info script]] verdict.tcl]

# Runs a command with its messages captured. Every error fails, and so does
# a warning of an object or command that is not known. Other warnings are
# listed for the constraints only, since the kit's views give many.
proc judged { args } {
  global label
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [regexp {^(Error|Warning)} $line] && [regexp -nocase {not found|unknown|invalid|not defined|no such} $line] } {
      fault $line
    } elseif { [regexp {^Error} $line] } {
      fault $line
    } elseif { [regexp {^Warning} $line] && [lindex $args 0] == "read_sdc" } {
      puts "note $label: $line"
    }
  }
  if { $status } {
    fault "[lindex $args 0] stopped: $message"
  }
}

# LIBRARIES AND NETLIST
foreach liberty $::env(HANDOFF_LIBS) {
  judged read_liberty [required_file $liberty]
}
judged read_verilog [required_file $::env(HANDOFF_NETLIST)]
judged link_design $level
if { $faults } {
  finish
}

# CONSTRAINTS
# Plain OpenSTA has none of the sign-off helpers, and the file must need
# none: it may source nothing.
foreach command {at_mean_arrival mean_clock_arrival} {
  if { [info commands $command] != "" } {
    fault "the session knows $command, so it is not plain OpenSTA"
  }
}
set channel [open [required_file $sdc]]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
  if { [regexp {^\s*source\s} $line] || [string match */opt/signoff* $line] } {
    fault "the file needs another file: $line"
  }
}
judged read_sdc $sdc

# PORT DELAYS
# The file is read once more in an interpreter of its own, which records the
# arguments of every port delay. Each must name a clock and a reference pin
# that this clock reaches, so that the budget counts from a register's clock
# arrival as in the committed constraints.
set reader [interp create -safe]
$reader eval {
  set delays {}
  set bounded {}
  set held {}
  proc unknown { args } { return "" }
  # Port names of an object argument, one [get_ports] or a [list] of them.
  proc port_names { argument } {
    if { [llength $argument] == 2 && [lindex $argument 0] == "ports" } {
      return [lindex $argument 1]
    }
    set names {}
    foreach item $argument {
      if { [llength $item] == 2 && [lindex $item 0] == "ports" } {
        lappend names {*}[lindex $item 1]
      }
    }
    return $names
  }
  proc get_ports { args } { return [list ports [lindex $args end]] }
  proc get_pins { args } { return [list pins [lindex $args end]] }
  proc get_clocks { args } { return [list clocks [lindex $args end]] }
  proc record { kind arguments } {
    global delays
    set clock ""
    set reference ""
    set sides {}
    set objects ""
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set argument [lindex $arguments $i]
      switch -- $argument {
        -clock { set clock [lindex $arguments [incr i] 1] }
        -reference_pin { set reference [lindex $arguments [incr i] 1] }
        -min - -max { lappend sides [string range $argument 1 end] }
        default {
          if { [llength [port_names $argument]] } {
            set objects [port_names $argument]
          }
        }
      }
    }
    if { ![llength $sides] } {
      set sides {min max}
    }
    lappend delays [list $kind $clock $reference $sides $objects]
  }
  proc set_input_delay { args } { record input $args }
  proc set_output_delay { args } { record output $args }
  proc set_case_analysis { value objects } {
    global held
    lappend held {*}[port_names $objects]
  }
  proc set_max_delay { args } {
    global bounded
    set from [lsearch -exact $args -from]
    if { $from >= 0 } {
      lappend bounded {*}[port_names [lindex $args $from+1]]
    }
  }
}
if { [catch {$reader eval $text} message] } {
  fault "the file does not read as Tcl: $message"
  finish
}
set delays [$reader eval {set delays}]
set bounded [$reader eval {set bounded}]
set held [$reader eval {set held}]
interp delete $reader

set covered [dict create]
set referenced 0
foreach delay $delays {
  lassign $delay kind clock reference sides objects
  if { $clock == "" } {
    fault "a $kind delay on [lrange $objects 0 2] names no clock"
    continue
  }
  if { $reference == "" } {
    fault "the $kind delay on [lrange $objects 0 2] against $clock has no reference pin"
  } else {
    set pin [get_pins -quiet $reference]
    if { $pin == "" } {
      fault "reference pin $reference is not in the netlist"
    } elseif { ![get_property $pin is_register_clock] } {
      fault "reference pin $reference is not a register clock pin"
    } elseif { [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0 } {
      fault "reference pin $reference is not reached by $clock"
    } else {
      incr referenced
    }
  }
  foreach pattern $objects {
    foreach port [get_ports -quiet $pattern] {
      foreach side $sides {
        dict set covered "$kind [get_full_name $port]" $side 1
      }
    }
  }
}

# Every port but the clocks, the bounded resets and the mode pins held by
# case analysis has a minimum and a maximum delay.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports 0
foreach {kind ports_of} {input all_inputs output all_outputs} {
  foreach port [$ports_of] {
    set name [get_full_name $port]
    if { $name in $clock_ports || ($kind == "input" && [lsearch -exact [concat $bounded $held] $name] >= 0) } {
      continue
    }
    incr ports
    foreach side {min max} {
      if { ![dict exists $covered "$kind $name" $side] } {
        fault "$kind port $name has no -$side delay"
      }
    }
  }
}
puts "$label: [llength $delays] port delays over $ports ports, $referenced against a register clock pin,\
  clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
finish
