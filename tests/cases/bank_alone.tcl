#!/usr/bin/env tclsh

if {$argc != 2} {
    puts stderr "usage: tclsh tests/cases/bank_alone.tcl BANK_NETLIST OUT"
    exit 2
}
lassign $argv netlist out

set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+tag_bank\s*\(} $text found]} {
    error "$netlist has no module tag_bank"
}
set start [lindex $found 0]
set header_end [string first ");" $text $start]
set ports [string range $text [string first "(" $text $start]+1 $header_end-1]
set body [string range $text $header_end [string first "endmodule" $text $header_end]]
set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $ports]
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $body] {
    dict set declarations $name "$direction $range"
}
foreach name $names {
    if {![dict exists $declarations $name]} {
        error "$netlist declares no direction for port $name"
    }
}

# WRAPPER
# One bank, u_bank0, with every pin on a port of the same name.
set channel [open $out w]
puts $channel "module bank_alone ([join $names {, }]);"
foreach name $names {
    puts $channel "  [string trim [dict get $declarations $name]] $name;"
}
puts $channel "  tag_bank u_bank0 ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $channel "endmodule"
close $channel
puts "bank_alone: [llength $names] ports"
