#!/usr/bin/env tclsh

if {$argc != 2} {
    puts stderr "usage: tclsh tests/cases/bank_view_faults.tcl BANK_LIB OUT"
    exit 2
}
lassign $argv source out
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# DAMAGE
# 100 ps more on the setup arc of op_valid, and on the clock-to-output arc
# of res_valid.
set changes {op_valid setup_rising res_valid rising_edge}
set pin ""
set arc ""
set table ""
set changed {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set arc ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> arc]} {
    } elseif {[regexp {^\s*([a-z_]+)\([^)]*\)\s*\{} $line -> table]} {
    } elseif {[dict exists $changes $pin] && [dict get $changes $pin] eq $arc
              && $table in {cell_rise cell_fall rise_constraint fall_constraint} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + 100.0}]}] ,]
        lset lines $i "$head$numbers$tail"
        dict set changed $pin 1
    }
}
if {[dict size $changed] != [dict size $changes]} {
    error "$source: changed only [dict keys $changed] of [dict keys $changes]"
}

set channel [open $out w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "bank_view_faults: $out written"
