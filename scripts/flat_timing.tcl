set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) == 1}]
set root $::env(PROJECT_ROOT)
set insertion_limit 595.0
set skew_limit 100.0
set label [expr {$estimate ? "ESTIMATE $mode $corner" : "$mode $corner"}]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set verdict_name flat_timing
source [file join [file dirname [info script]] verdict.tcl]

proc capture { args } {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if { $status } {
    error $message
  }
  return $text
}

# Loads on the net of a driver pin or input port, none when it has no net.
proc loads_of { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] } {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if { ![llength $net] || [catch {get_full_name $net}] } {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + \
    [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
}

proc ps { seconds } {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# LIBRARIES
# The long-life copies of the kit's views, and the macros' views of the same
# corner. The SRAMs have a typical view only.
set kit_corner [dict get {slow SS fast FF} $corner]
set libraries [lsort [glob -nocomplain $::env(FLAT_LIB_DIR)/asap7sc7p5t_*_${kit_corner}_*.lib]]
if { [llength $libraries] != 15 } {
  fault "[llength $libraries] long-life $kit_corner views in $::env(FLAT_LIB_DIR), not 15"
  finish
}
lappend libraries $::env(FLAT_LIB_DIR)/fakeram_256x128.lib $::env(FLAT_LIB_DIR)/fakeram7_64x256.lib \
  $root/views/bond_box_$corner.lib
foreach library $libraries {
  read_liberty [required_file $library]
}

# NETLISTS
# The bank's netlist defines the module tag_bank, so the top links it as
# logic and not as the bank's timing view.
read_verilog [required_file $::env(FLAT_BANK_NETLIST)]
read_verilog [required_file $::env(FLAT_TOP_NETLIST)]
link_design llc_stack_slice

set physical_only {^(TAPCELL|FILLER|DECAP)}
set unknown 0
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set cell [get_property $inst ref_name]
  if { [get_property $inst liberty_cell] == "" && ![regexp $physical_only $cell] } {
    if { $unknown < 10 } {
      fault "[get_full_name $inst] is a $cell without a timing view"
    }
    incr unknown
  }
}
foreach bank $banks {
  if { [get_cells -quiet $bank] == "" || ![get_property [get_cells $bank] is_hierarchical] } {
    fault "$bank is not linked as the bank's netlist"
  }
}
if { $unknown } {
  fault "$unknown cells have no timing view"
  finish
}

# PARASITICS AND CONSTRAINTS
# The parasitics are read before the constraints, whose port delays count
# from the mean clock arrival, and read again after them, because a load set
# after the parasitics is timed wrongly until they are read once more.
# Clocks are propagated. The top's constraints name only the top's
# typical-only SRAM, so the bank's SRAMs get the same long-life derate here
# as in the bank's own constraints.
proc read_parasitics {} {
  global banks
  read_spef [required_file $::env(FLAT_TOP_SPEF)]
  foreach bank $banks {
    read_spef -path $bank [required_file $::env(FLAT_BANK_SPEF)]
  }
}

if { !$estimate } {
  read_parasitics
}
set ::clock_tree_built 1
read_sdc [required_file $root/constraints/llc_stack_slice/$mode.sdc]
set aged [string match *_aged $mode]
set typical_only {fakeram_256x128}
source $root/constraints/longlife.sdc

if { $estimate } {
  puts "$label: no parasitics read, pin loads only"
} else {
  read_parasitics
  set unannotated 0
  set partial 0
  set section ""
  foreach line [split [capture report_parasitic_annotation -report_unannotated] "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers} $line] } {
      set section whole
    } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
      set section partial
    } elseif { $section == "whole" && [regexp {^ (\S+)$} $line -> driver] } {
      if { [loads_of $driver] } {
        if { $unannotated < 10 } {
          fault "driver $driver has loads and no parasitics"
        }
        incr unannotated
      }
    } elseif { $section == "partial" && [regexp {^  ?\S+$} $line] } {
      continue
    } elseif { [string trim $line] != "" } {
      fault "unread line of the parasitic annotation report: $line"
    }
  }
  if { $section != "partial" } {
    fault "no parasitic annotation report"
    finish
  }
  puts "$label: parasitics of [file tail $::env(FLAT_TOP_SPEF)] and 4 x [file tail $::env(FLAT_BANK_SPEF)],\
    $unannotated loaded drivers without parasitics, $partial partly annotated"
  if { $unannotated } {
    fault "$unannotated drivers with loads have no parasitics"
  }
  if { $partial } {
    fault "$partial drivers have parasitics that miss some of their loads"
  }
}

# SETUP AT THE SLOW CORNER, HOLD AT THE FAST ONE
set report $::env(FLAT_REPORT)
set check [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $check]
set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
set failing [sta::endpoint_violation_count $check]
if { abs($worst) > 1e-3 } {
  fault "no constrained $kind path"
} else {
  puts "$label: $kind WNS [ps $worst] ps, TNS [ps $total] ps, $failing failing endpoints"
  if { $worst < 0 } {
    fault "$kind WNS [ps $worst] ps, TNS [ps $total] ps over $failing endpoints"
  }
}
report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $report

# SLEW AND CAPACITANCE
# The limits are the long-life ones: 100 ps on data and 60 ps on clock nets.
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts "$label: $slews max slew and $capacitances max capacitance violations"
if { $slews } {
  fault "$slews pins over their slew limit"
}
if { $capacitances } {
  fault "$capacitances pins over their capacitance limit"
}
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report

# CLOCK NET SLEW
# The timer's count above leaves out pins inside the clock trees. Every
# input pin that a clock reaches as a clock, in buffers, inverters, clock
# gates, registers and macros, is held to the 60 ps clock limit here.
set clock_slew_limit 60.0
set clock_pins {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if { ![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]] } {
    lappend clock_pins $pin
  }
}
set over {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if { $slew > $clock_slew_limit } {
    lappend over [list $slew [get_full_name $pin]]
  }
}
set over [lsort -real -decreasing -index 0 $over]
puts "$label: [llength $over] of [llength $clock_pins] clock network pins over $clock_slew_limit ps"
if { ![llength $clock_pins] } {
  fault "no clock network pin found"
}
foreach entry [lrange $over 0 9] {
  lassign $entry slew name
  fault [format "clock slew %.1f ps at %s is above %.1f ps" $slew $name $clock_slew_limit]
}
if { [llength $over] > 10 } {
  fault "[llength $over] clock network pins over $clock_slew_limit ps"
}

# CLOCK INSERTION AND SKEW
# Each flop's clock pin is taken at the latest arrival of its rising edge,
# with this mode's derates, from the clock port through the top's tree and
# the bank trees. Skew is the spread of those arrivals across both levels.
# In shift the clock gates' test enable is held at 1, and OpenSTA then passes
# no rising edge through them, so latency is judged in the functional modes.
if { [string match shift_* $mode] } {
  puts "$label: clock insertion and skew are judged in the functional modes"
  finish
}
set arrivals [dict create]
set missing 0
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if { [llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    if { $missing < 10 } {
      fault "[get_full_name $pin] has no single clock arrival"
    }
    incr missing
    continue
  }
  set group [expr {[string match *_ASAP7_75t_* $cell] ? "flops" : "macros"}]
  dict lappend arrivals "[get_name $clocks] $group" [list $arrival [get_full_name $pin]]
}
if { $missing } {
  fault "$missing register clock pins have no single clock arrival"
}
foreach clock {core_clk fabric_clk} {
  if { ![dict exists $arrivals "$clock flops"] } {
    fault "no flop on $clock has a clock arrival"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals "$clock flops"]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %s insertion %.1f ps at %s" $label $clock $latest $latest_pin]
  puts [format "%s: %s skew %.1f ps over %d flops, earliest %.1f ps at %s" $label $clock $skew [llength $sorted] \
    $earliest $earliest_pin]
  if { $latest > $insertion_limit } {
    fault [format "%s insertion %.1f ps at %s is above %.1f ps" $clock $latest $latest_pin $insertion_limit]
  }
  if { $skew > $skew_limit } {
    fault [format "%s skew %.1f ps from %s to %s is above %.1f ps" $clock $skew $earliest_pin $latest_pin $skew_limit]
  }
  if { [dict exists $arrivals "$clock macros"] } {
    set sorted [lsort -real -index 0 [dict get $arrivals "$clock macros"]]
    puts [format "%s: %s macro clock pins from %.1f to %.1f ps (%d pins, not judged)" $label $clock \
      [lindex $sorted 0 0] [lindex $sorted end 0] [llength $sorted]]
  }
}
finish
