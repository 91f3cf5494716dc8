set kind $::env(COMPARE_KIND)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set top $::env(COMPARE_TOP)
set label "$kind $mode $corner"
set verdict_name bank_abstract_timing
set verdict_pass written
source [file join [file dirname [info script]] verdict.tcl]

# LIBRARIES AND NETLISTS
# The flat session links the bank's netlist as a module of the top, the
# abstract session the bank's timing view as a cell.
foreach library $::env(COMPARE_LIBS) {
  read_liberty [required_file $library]
}
if { $kind == "flat" } {
  read_verilog [required_file $::env(COMPARE_BANK_NETLIST)]
}
read_verilog [required_file $::env(COMPARE_TOP_NETLIST)]
link_design $top

set banks [get_cells -quiet u_bank*]
if { ![llength $banks] } {
  fault "no bank instance u_bank* in $top"
  finish
}
foreach bank $banks {
  set hierarchical [get_property $bank is_hierarchical]
  if { $hierarchical != ($kind == "flat") } {
    fault "[get_full_name $bank] is linked [expr {$hierarchical ? "as a netlist" : "as a cell"}] in the $kind session"
  }
}
set unknown 0
foreach inst [get_cells -hierarchical *] {
  if { ![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] == "" } {
    incr unknown
  }
}
if { $unknown } {
  fault "$unknown cells have no timing view"
}
if { $faults } {
  finish
}

# CONSTRAINTS AND PARASITICS
# The bank's SRAMs get the derate of the bank's own constraints, which the
# top's do not name. The parasitics are read once, after the constraints:
# read a second time with no timing update between, the bank's SPEF was
# added to the first (an output path 92 ps longer).
read_sdc [required_file $::env(COMPARE_SDC)]
set aged [string match *_aged $mode]
if { $kind == "flat" } {
  set typical_only {fakeram_256x128}
  source $::env(PROJECT_ROOT)/constraints/longlife.sdc
}

# The aged slow view already carries the end-of-life factor on its delays,
# so the parent gives the bank only the 5% late derate on top of it.
if { $kind == "abstract" && $aged && [string match *_slow_aged.lib $::env(COMPARE_BANK_LIB)] } {
  set_timing_derate -cell_delay -late 1.05 [get_lib_cells */tag_bank]
}

if { $::env(COMPARE_TOP_SPEF) != "" } {
  read_spef [required_file $::env(COMPARE_TOP_SPEF)]
}
if { $kind == "flat" } {
  foreach bank $banks {
    read_spef -path [get_full_name $bank] [required_file $::env(COMPARE_BANK_SPEF)]
  }
}

# FIGURES
# Setup at the slow corner, hold at the fast one. Each path group's worst
# slack is taken over the endpoints outside the banks. Each bank pin's
# figure is the worst slack through it: in the abstract session the pin's
# own, in the flat session that of the pins on the far side of it, inside
# the bank for an input and outside for an output.
set check [dict get {slow max fast min} $corner]
set figures [open $::env(COMPARE_FIGURES) w]

proc inside { name } {
  return [regexp {^u_bank[0-9]+/} $name]
}

sta::worst_slack_cmd $check
set group_names [sta::path_group_names]
set groups [dict create]
set endpoints 0
foreach endpoint [sta::endpoints] {
  set name [get_full_name $endpoint]
  if { [inside $name] } {
    continue
  }
  incr endpoints
  foreach group $group_names {
    set slack [sta::endpoint_slack $endpoint $group $check]
    if { abs($slack) > 1e20 } {
      continue
    }
    if { ![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0] } {
      dict set groups $group [list $slack $name]
    }
  }
}
if { ![dict size $groups] } {
  fault "no constrained endpoint outside the banks among $endpoints"
}
dict for {group worst} $groups {
  lassign $worst slack endpoint
  puts $figures [list group $group $check $slack $endpoint]
  puts [format "%s: %s worst %s slack %.1f ps at %s" $label $group $check $slack $endpoint]
}

set property [expr {$check == "max" ? "slack_max" : "slack_min"}]

proc worst { slack value } {
  if { $value == "INF" || ($slack != "INF" && $slack <= $value) } {
    return $slack
  }
  return $value
}

# A bank pin is hierarchical in the flat session, where only its direction
# may be asked: the inner net of an input and the outer net of an output
# carry the leaf pins on its far side. A clock pin is known by a far pin on
# the clock network.
set pins 0
foreach bank $banks {
  set bank_name [get_full_name $bank]
  foreach pin [get_pins -quiet $bank_name/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if { $direction ni {input output} || [regexp {/(VDD|VSS)$} $name] } {
      continue
    }
    set slack INF
    set clock 0
    if { $kind == "abstract" } {
      set clock [get_property $pin is_clock]
      set slack [get_property $pin $property]
    } else {
      if { $direction == "input" } {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if { $net == "" } {
        fault "no net on the far side of $name"
        continue
      }
      foreach far [get_pins -quiet -of_objects $net] {
        if { [get_property $far is_hierarchical] || [get_property $far direction] != "input" } {
          continue
        }
        if { [llength [get_property $far clocks]] } {
          set clock 1
        }
        set slack [worst $slack [get_property $far $property]]
      }
      if { $direction == "output" } {
        foreach port [get_ports -quiet -of_objects $net] {
          if { [get_property $port direction] == "output" } {
            set slack [worst $slack [get_property $port $property]]
          }
        }
      }
    }
    if { $clock } {
      continue
    }
    puts $figures [list pin $name $check $slack]
    incr pins
  }
}
close $figures
puts "$label: [dict size $groups] path groups and $pins bank pins written to [file tail $::env(COMPARE_FIGURES)]"
finish
