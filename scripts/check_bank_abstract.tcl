#!/usr/bin/env tclsh

if {$argc != 4} {
    puts stderr "usage: tclsh scripts/check_bank_abstract.tcl LABEL LIMIT_PS FLAT_FIGURES ABSTRACT_FIGURES"
    exit 2
}
lassign $argv label limit flat_path abstract_path
set faults 0

proc fault {message} {
    global faults label
    puts "FAIL $label: $message"
    incr faults
}

proc figures {path} {
    global label
    if {![file readable $path]} {
        puts "FAIL $label: missing file $path"
        exit 1
    }
    set channel [open $path]
    set found [dict create]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[catch {llength $line}] || [lindex $line 0] ni {group pin}} {
            puts "FAIL $label: unread line in $path: $line"
            exit 1
        }
        dict set found [lrange $line 0 1] [lindex $line 3]
    }
    close $channel
    return $found
}

set flat [figures $flat_path]
set abstract [figures $abstract_path]

# Every group and pin must be in both files, constrained in both or in
# neither, and within the limit where constrained.
set compared 0
set unconstrained 0
set worst 0.0
set worst_key ""
set widest {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $abstract]]] {
    if {![dict exists $flat $key] || ![dict exists $abstract $key]} {
        fault "[join $key] is in the [expr {[dict exists $flat $key] ? "flat" : "abstract"}] figures only"
        continue
    }
    set flat_slack [dict get $flat $key]
    set abstract_slack [dict get $abstract $key]
    if {$flat_slack eq "INF" && $abstract_slack eq "INF"} {
        incr unconstrained
        continue
    }
    if {$flat_slack eq "INF" || $abstract_slack eq "INF"} {
        fault "[join $key] is constrained in one session only (flat $flat_slack, abstract $abstract_slack)"
        continue
    }
    incr compared
    set difference [expr {$abstract_slack - $flat_slack}]
    lappend widest [list $difference $key $flat_slack $abstract_slack]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key $key
    }
    if {abs($difference) > $limit} {
        fault [format "%s: abstract slack %.1f ps, flat %.1f ps, %+.1f ps off, limit %.1f ps" \
            [join $key] $abstract_slack $flat_slack $difference $limit]
    }
}

foreach group [lsort [lmap key [dict keys $flat] {expr {[lindex $key 0] eq "group" ? [lindex $key 1] : [continue]}}]] {
    if {[dict exists $abstract [list group $group]]} {
        puts [format "%s: %s worst slack flat %.1f ps, abstract %.1f ps" $label $group \
            [dict get $flat [list group $group]] [dict get $abstract [list group $group]]]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap item $widest {lset item 0 [expr {abs([lindex $item 0])}]}]] 0 4] {
    lassign $entry size key flat_slack abstract_slack
    puts [format "%s: %s flat %.1f ps, abstract %.1f ps" $label [join $key] $flat_slack $abstract_slack]
}
if {!$compared} {
    fault "no constrained figure to compare"
}
puts [format "%s: %d figures compared, %d unconstrained in both, widest %+.1f ps (%s), limit %.1f ps" \
    $label $compared $unconstrained $worst [join $worst_key] $limit]
if {$faults} {
    puts "check_bank_abstract: $faults faults in $label"
    exit 1
}
puts "check_bank_abstract: $label passes"
