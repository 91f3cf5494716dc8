#!/usr/bin/env tclsh

set views [expr {$argc > 0 ? [lindex $argv 0] : "views"}]
set stub [expr {$argc > 1 ? [lindex $argv 1] : "rtl/bond_box.sv"}]
set tracks_file $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set origin_nm 96044                      ;# placement grid of doc/constraints.rst
set failures {}

proc fail {text} { lappend ::failures $text }

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc nm {value} { expr {round($value * 1000)} }

# PORTS OF THE RTL STUB
set ports {}
foreach {- direction range name} [regexp -all -inline {(input|output)\s+logic\s*(\[\d+:0\])?\s*(\w+)} [read_file $stub]] {
    if {$range eq ""} {
        dict set ports $name $direction
    } else {
        regexp {\[(\d+):0\]} $range -> high
        for {set bit 0} {$bit <= $high} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
}
if {![dict size $ports]} { fail "$stub: no ports found" }

# LEF PINS
set size {}
set pins {}
set pin ""
foreach line [split [read_file [file join $views bond_box.lef]] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        set size [list [nm $width] [nm $height]]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set pins $pin {direction "" use "" layer "" rects {}}
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> value]} {
        dict set pins $pin direction [string tolower $value]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> value]} {
        dict set pins $pin use $value
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\w+)} $line -> value]} {
        dict set pins $pin layer $value
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        dict with pins $pin { lappend rects [list [nm $x1] [nm $y1] [nm $x2] [nm $y2]] }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
if {$size ne {32000 32000}} { fail "bond_box.lef: size $size nm, not 32 x 32 um" }
foreach supply {VDD VSS} {
    if {![dict exists $pins $supply] || [dict get $pins $supply layer] ne "M7"} { fail "bond_box.lef: $supply is not a pin on M7" }
}
set signals [dict filter $pins script {name pin} { expr {[dict get $pin use] ni {POWER GROUND}} }]
if {[lsort [dict keys $signals]] ne [lsort [dict keys $ports]]} {
    fail "bond_box.lef and $stub name different signal pins"
}
dict for {name pin} $signals {
    if {[dict exists $ports $name] && [dict get $ports $name] ne [dict get $pin direction]} {
        fail "bond_box.lef: $name is [dict get $pin direction], the stub has [dict get $ports $name]"
    }
}

# PLATFORM TRACKS
foreach line [split [read_file $tracks_file] \n] {
    if {[regexp {make_tracks\s+(M4|M5)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} $line -> layer xo xp yo yp]} {
        set track($layer) [list [nm $xo] [nm $xp] [nm $yo] [nm $yp]]
    }
}

# PINS ON TRACKS IN EVERY ORIENTATION
# M4 pins stand on the west edge and M5 pins on the south edge, and each
# centre must meet a track once the box is placed on the documented grid.
lassign $size width height
dict for {name pin} $signals {
    set layer [dict get $pin layer]
    lassign [lindex [dict get $pin rects] 0] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    if {$layer eq "M4" && $x1 != 0 || $layer eq "M5" && $y1 != 0 || $layer ni {M4 M5}} {
        fail "$name: $layer pin off its edge"
        continue
    }
    lassign $track($layer) xo xp yo yp
    foreach {orientation placed_x placed_y} [list R0 $x $y MY [expr {$width - $x}] $y MX $x [expr {$height - $y}] \
                                                R180 [expr {$width - $x}] [expr {$height - $y}]] {
        if {$layer eq "M4"} {
            set off [expr {fmod($origin_nm + $placed_y - $yo, $yp)}]
        } else {
            set off [expr {fmod($origin_nm + $placed_x - $xo, $xp)}]
        }
        if {$off != 0} {
            fail "$name: $layer centre [expr {$off}] nm off the track grid in $orientation"
            break
        }
    }
}

# LIBERTY
set speeds {}
foreach role {slow typical fast} {
    set path [file join $views bond_box_$role.lib]
    set text [read_file $path]
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $text]} {
        fail "$path: units are not ps and fF"
    }
    set found {}
    foreach {- kind name body} [regexp -all -inline {(pin|bus)\s*\((\w+)\)\s*\{\s*(?:bus_type\s*:\s*\w+;\s*)?direction\s*:\s*(\w+)} $text] {
        dict set found $name $body
    }
    foreach name [lsort -unique [lmap port [dict keys $ports] {regsub {\[\d+\]$} $port {}}]] {
        set wanted [dict get $ports [lindex [dict keys [dict filter $ports key "$name*"]] 0]]
        if {![dict exists $found $name] || [dict get $found $name] ne $wanted} { fail "$path: $name missing or not an $wanted" }
    }
    regexp {setup_rising;.*?values\s*\(\s*"([^,"]+),} $text -> setup
    regexp {rising_edge;.*?cell_rise.*?values\s*\(\s*"([^,"]+),} $text -> output
    dict set speeds $role [list $setup $output]
}
lassign [dict get $speeds slow] setup output
if {$setup != 400 || $output < 400} { fail "slow view: setup $setup ps and clock-to-output $output ps, the sheet gives 400" }
foreach {faster slower} {typical slow fast typical} {
    foreach index {0 1} what {setup clock-to-output} {
        if {[lindex [dict get $speeds $faster] $index] >= [lindex [dict get $speeds $slower] $index]} {
            fail "$faster view is not quicker than $slower in $what"
        }
    }
}

if {[llength $failures]} {
    foreach text $failures { puts "FAIL $text" }
    exit 1
}
puts "PASS bond_box views: [dict size $signals] signal pins on tracks in four orientations, three corners in order"
