#!/usr/bin/env tclsh

if {$argc < 2} {
    puts stderr "usage: tclsh scripts/longlife_liberty.tcl OUT_DIR LIBERTY..."
    exit 2
}
set out_dir [lindex $argv 0]
set limit_ps 100.0
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

proc limited {line limit} {
    if {![regexp {^(\s*\S*max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
        error "cannot read the limit in: $line"
    }
    if {$value <= $limit} { return $line }
    return "$head[format %g $limit]$tail"
}

foreach path [lrange $argv 1 end] {
    set lines [split [read_text $path] \n]

    # TIME UNIT
    set unit_ps {}
    foreach line $lines {
        if {[regexp {^\s*time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit]} {
            set unit_ps [expr {$unit eq "ns" ? 1000.0 : 1.0}]
            break
        }
    }
    if {$unit_ps eq ""} { error "$path: no time_unit of 1ps or 1ns" }
    set limit [expr {$limit_ps / $unit_ps}]

    # LIMITS
    # A pin group's limit is rewritten when the group closes, once it is known
    # whether the pin is a clock: clock pins keep the kit's value, because the
    # 60 ps clock-net limit comes from the SDC.
    set depth 0
    set groups {}
    set changed 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        set code [regsub {/\*.*?\*/} $line {}]
        if {[regexp {^\s*default_max_transition\s*:} $code] && $depth == 1} {
            lset lines $i [limited $line $limit]
            incr changed
        } elseif {[llength $groups] && $depth == [dict get [lindex $groups end] depth]} {
            if {[regexp {^\s*clock\s*:\s*true\s*;} $code]} {
                lset groups end [dict replace [lindex $groups end] clock 1]
            } elseif {[regexp {^\s*max_transition\s*:} $code]} {
                set group [lindex $groups end]
                dict lappend group lines $i
                lset groups end $group
            }
        }
        foreach brace [regexp -all -inline {[{}]} $code] {
            if {$brace eq "\{"} {
                incr depth
                if {[regexp {^\s*(pin|bus|bundle)\s*\(} $code]} {
                    lappend groups [dict create depth $depth clock 0 lines {}]
                }
                continue
            }
            if {[llength $groups] && [dict get [lindex $groups end] depth] == $depth} {
                set group [lindex $groups end]
                set groups [lrange $groups 0 end-1]
                if {![dict get $group clock]} {
                    foreach index [dict get $group lines] {
                        lset lines $index [limited [lindex $lines $index] $limit]
                        incr changed
                    }
                }
            }
            incr depth -1
        }
    }
    if {$depth != 0} { error "$path: unbalanced braces" }
    if {!$changed} { error "$path: no max_transition found to limit" }

    # OUTPUT
    set name [file tail [regsub {\.gz$} $path {}]]
    set channel [open [file join $out_dir $name] w]
    puts $channel "/* Long-life copy of $path, written by scripts/longlife_liberty.tcl: max_transition at most [format %g $limit_ps] ps on data pins. */"
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "$name: $changed limits at most [format %g $limit] [expr {$unit_ps == 1.0 ? "ps" : "ns"}]"
}
