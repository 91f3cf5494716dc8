#!/usr/bin/env tclsh

if {$argc != 2} {
    puts stderr "usage: tclsh tests/cases/handoff_sdc_faults.tcl SDC OUT"
    exit 2
}
lassign $argv source out
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# DAMAGE
# The first output delay loses its reference pin, the first input delay
# names a port that does not exist, and a call of the sign-off helper is
# appended at the end.
set dropped 0
set renamed 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {!$dropped && [regsub {^(set_output_delay .*) -reference_pin \[get_pins \{[^\}]*\}\]} $line {\1} line]} {
        set dropped 1
    } elseif {!$renamed && [regsub {^(set_input_delay .*\[get_ports \{)[^\}]*(\}\])} $line {\1no_such_port\2} line]} {
        set renamed 1
    }
    lset lines $i $line
}
if {!$dropped || !$renamed} {
    error "$source: no referenced output delay or no input delay to damage"
}
lappend lines "at_mean_arrival core_clk"

set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts "handoff_sdc_faults: $out written"
