#!/usr/bin/env tclsh

if {$argc < 3} {
    puts stderr "usage: tclsh scripts/aged_liberty.tcl FACTOR OUT_DIR LIBERTY..."
    exit 2
}
lassign $argv factor out_dir
if {![string is double -strict $factor] || $factor < 1.0} {
    puts stderr "aged_liberty: FACTOR must be a number of at least 1, not $factor"
    exit 2
}
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

proc scaled {text factor} {
    set result ""
    set start 0
    foreach range [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text] {
        lassign $range first last
        append result [string range $text $start [expr {$first - 1}]]
        append result [format %.6g [expr {[string range $text $first $last] * $factor}]]
        set start [expr {$last + 1}]
    }
    append result [string range $text $start end]
    return $result
}

# Only the values of cell_rise and cell_fall tables are scaled. Transitions,
# checks and the table indices keep the kit's figures, as the late cell
# derate of the constraints leaves them.
foreach path [lrange $argv 2 end] {
    set lines [split [read_text $path] \n]
    set depth 0
    set table_depth 0
    set in_values 0
    set tables 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        set code [regsub {/\*.*?\*/} $line {}]
        if {$table_depth && ($in_values || [regexp {^\s*values\s*\(} $code])} {
            set in_values 1
            set quoted {}
            set start 0
            foreach range [regexp -all -inline -indices {"[^"]*"} $line] {
                lassign $range first last
                append quoted [string range $line $start $first]
                append quoted [scaled [string range $line [expr {$first + 1}] [expr {$last - 1}]] $factor]
                append quoted "\""
                set start [expr {$last + 1}]
            }
            append quoted [string range $line $start end]
            lset lines $i $quoted
            if {[regexp {\)\s*;?\s*$} $code] && ![regexp {\\\s*$} $code]} { set in_values 0 }
        }
        if {!$table_depth && [regexp {^\s*cell_(rise|fall)\s*\(} $code]} {
            set table_depth [expr {$depth + 1}]
            incr tables
        }
        foreach brace [regexp -all -inline {[{}]} $code] {
            if {$brace eq "\{"} {
                incr depth
            } else {
                if {$depth == $table_depth} {
                    set table_depth 0
                    set in_values 0
                }
                incr depth -1
            }
        }
    }
    if {$depth != 0} { error "$path: unbalanced braces" }
    if {!$tables} { error "$path: no cell_rise or cell_fall table found" }

    set name [file tail [regsub {\.gz$} $path {}]]
    set channel [open [file join $out_dir $name] w]
    puts $channel "/* Aged copy of $path, written by scripts/aged_liberty.tcl: cell delays times $factor. */"
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "$name: $tables delay tables times $factor"
}
