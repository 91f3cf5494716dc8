# Draws a placed database (PICTURE_DB) as a small PNG (PICTURE_FILE) at
# PICTURE_SCALE um a pixel: macros by master, standard cells by the top-level
# instance that holds them, and the pins.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {[ord::microns_to_dbu $::env(PICTURE_SCALE)] * 1.0}]
set width [expr {int(ceil([$die dx] / $scale))}]
set height [expr {int(ceil([$die dy] / $scale))}]

# PALETTE
# White ground, black pins, one shade for each macro master, then one colour
# for each group of standard cells.
set palette {
  255 255 255   0 0 0   96 112 160   150 150 150   200 140 60
  80 160 80   220 90 90   90 140 220   230 190 50   150 90 190
  60 180 180   240 130 170   120 120 60   170 200 90   110 70 40
  40 100 100   250 170 110   130 170 240   190 60 120   200 200 200
}
set macro_colours {tag_bank 2 fakeram_256x128 3 fakeram7_64x256 3 bond_box 4}
set group_colours {}
set next_colour 5

set pixels [lrepeat [expr {$width * $height}] 0]

proc fill { box colour } {
  global pixels width height scale die
  set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) / $scale))}]
  set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin] - 1) / $scale))}]
  set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) / $scale))}]
  set y1 [expr {min($height - 1, int(([$die yMax] - [$box yMin] - 1) / $scale))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {$y * $width}]
    for {set x $x0} {$x <= $x1} {incr x} {
      lset pixels [expr {$row + $x}] $colour
    }
  }
}

# CELLS AND MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    fill [$inst getBBox] [dict get $macro_colours [$master getName]]
    continue
  }
  if { [$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set group [lindex [split [$inst getName] /] 0]
  if { [llength [split [$inst getName] /]] == 1 } {
    set group top
  }
  regsub {\d+$} $group {} group
  if { ![dict exists $group_colours $group] } {
    dict set group_colours $group [expr {min($next_colour, 19)}]
    incr next_colour
  }
  fill [$inst getBBox] [dict get $group_colours $group]
}

# PINS
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    fill [$pin getBBox] 1
  }
}

# PNG
proc chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
for {set y 0} {$y < $height} {incr y} {
  append raw [binary format c 0] [binary format c* [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]]]
}
set file [open $::env(PICTURE_FILE) wb]
puts -nonewline $file [binary format c* {137 80 78 71 13 10 26 10}]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [chunk PLTE [binary format c* $palette]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "picture $width x $height pixels, groups: [dict keys $group_colours]"
