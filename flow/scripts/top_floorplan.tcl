source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]

# Lower-left corners go on a grid of the given pitch, offset by the given
# amount, rounded down.
proc on_grid { value pitch { offset 0.0 } } {
  return [expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}

proc size_of { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "no master $master_name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# OUTLINE
# Two rows of banks with three channels across the die: the south margin, the
# channel between the rows and the north margin, one for each mesh group. The
# M4 and M6 tracks repeat together every 0.192 um, so the channels and the
# bank rows are kept on that step and the bank pins stay on track. The
# margins set the die's height, and with it, at the fixed aspect ratio, the
# width of the centre column.
set track_step 0.192
lassign [size_of tag_bank] bank_width bank_height
set channel [on_grid $::env(CHANNEL_WIDTH) $track_step]
set edge_channel [on_grid $::env(EDGE_CHANNEL_WIDTH) $track_step]
set die_height [expr {2 * $bank_height + $channel + 2 * $edge_channel}]
set die_width [on_grid [expr {$::env(ASPECT_RATIO) * $die_height}] $track_step]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)
puts [format "die %.3f x %.3f um, channel %.3f um, margins %.3f um" $die_width $die_height $channel $edge_channel]

set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# TAG BANKS
# Bank k sits west when bit 0 of k is clear and north when bit 1 is set. West
# banks stand as hardened and east banks are mirrored, so that every bank's
# pin edge faces the centre column.
set banks [instances_of tag_bank]
if { [llength $banks] != 4 } {
  error "expected four tag_bank instances, found [llength $banks]"
}
set west_x $margin
# The core's east edge lies on the site grid, a little inside the margin.
set east_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMax]] - $bank_width}]
set south_y $edge_channel
set north_y [expr {$edge_channel + $bank_height + $channel}]
foreach name $banks {
  set index [regsub {.*?(\d+)$} $name {\1}]
  set x [expr {$index & 1 ? $east_x : $west_x}]
  set y [expr {$index & 2 ? $north_y : $south_y}]
  set orientation [expr {$index & 1 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set column_centre [expr {$die_width / 2.0}]
set channel_bottom [expr {$south_y + $bank_height}]
set channel_top [expr {$north_y}]

# BOND BOXES
# A 2 x 2 cluster centred on the channel between the bank rows, each box
# turned so that its pin edges face out. Box pins are on track only with the lower-left
# corner 0.044 um above a multiple of 0.096 um. The box is not a whole number
# of those steps wide, so the gap is the largest one within BOX_GAP that keeps
# both boxes of a row or column on the grid.
set box_pitch 0.096
set box_offset 0.044
lassign [size_of bond_box] box_width box_height
set gap [expr {floor(($::env(BOX_GAP) + $box_width) / $box_pitch + 1e-6) * $box_pitch - $box_width}]
puts [format "box gap %.3f um" $gap]
set boxes [instances_of bond_box]
if { [llength $boxes] != 4 } {
  error "expected four bond_box instances, found [llength $boxes]"
}
set box_west [on_grid [expr {$column_centre - $gap / 2.0 - $box_width}] $box_pitch $box_offset]
set channel_centre [expr {($channel_bottom + $channel_top) / 2.0}]
set box_south [on_grid [expr {$channel_centre - $gap / 2.0 - $box_height}] $box_pitch $box_offset]

# The boxes obstruct M1 to M3 over their whole outline. A top M2 track that
# lies 27 to 32 nm outside a box row's edge takes a wire but no via, because
# the via's M3 pad then stands closer than the M3 spacing to the box. Run 13
# left its one router marker on such a track, 29 nm below u_box0. An M3 track
# beside a box column has the same band with the via's M2 pad. The cluster is
# therefore stepped south, and west, on its grid until no track lies in a band.
proc via_band { track_layer pad_layer pad_reach } {
  set tech [ord::get_db_tech]
  set track_layer [$tech findLayer $track_layer]
  set pad_layer [$tech findLayer $pad_layer]
  set wire [expr {[$track_layer getWidth] / 2 + [$track_layer getSpacing]}]
  return [list $wire [expr {$pad_reach + [$pad_layer getSpacing]}]]
}

proc clear_of_tracks { spans tracks band } {
  lassign $band wire via
  foreach span $spans {
    lassign [lmap edge $span {ord::microns_to_dbu $edge}] low high
    set below [lindex $tracks [lsearch -sorted -integer -bisect $tracks $low]]
    set above [lindex $tracks [expr {[lsearch -sorted -integer -bisect $tracks [expr {$high - 1}]] + 1}]]
    foreach distance [list [expr {$low - $below}] [expr {$above - $high}]] {
      if { $distance >= $wire && $distance < $via } {
        return 0
      }
    }
  }
  return 1
}

set tech [ord::get_db_tech]
foreach shape [[$tech findVia VIA23] getBoxes] {
  set via_pad([[$shape getTechLayer] getName]) $shape
}
set row_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M2]] getGridY]]
set row_band [via_band M2 M3 [$via_pad(M3) yMax]]
set column_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M3]] getGridX]]
set column_band [via_band M3 M2 [$via_pad(M2) xMax]]
set steps 0
while { ![clear_of_tracks [list [list $box_south [expr {$box_south + $box_height}]] \
           [list [expr {$box_south + $box_height + $gap}] [expr {$box_south + 2 * $box_height + $gap}]]] \
           $row_tracks $row_band] } {
  set box_south [expr {$box_south - $box_pitch}]
  if { [incr steps] > 45 } {                 ;# 45 steps of 96 nm span the 270 nm M2 pattern
    error "no box row position clear of the M2 via band"
  }
}
set steps 0
while { ![clear_of_tracks [list [list $box_west [expr {$box_west + $box_width}]] \
           [list [expr {$box_west + $box_width + $gap}] [expr {$box_west + 2 * $box_width + $gap}]]] \
           $column_tracks $column_band] } {
  set box_west [expr {$box_west - $box_pitch}]
  if { [incr steps] > 45 } {
    error "no box column position clear of the M3 via band"
  }
}
puts [format "box cluster at (%.3f, %.3f) um" $box_west $box_south]

if { $box_south + $box_height > $channel_bottom || $box_south + $box_height + $gap < $channel_top } {
  error "the gap between the box rows does not contain the channel between the bank rows"
}
foreach name $boxes {
  set index [regsub {.*?(\d+)$} $name {\1}]
  set x [expr {$index & 1 ? $box_west + $box_width + $gap : $box_west}]
  set y [expr {$index & 2 ? $box_south + $box_height + $gap : $box_south}]
  set orientation [lindex {R0 MY MX R180} $index]
  # place_macro moves mirrored boxes by 16 nm to its own track grid, off the
  # one above, so the boxes are placed in the database directly.
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set cluster_south $box_south
set cluster_north [expr {$box_south + 2 * $box_height + $gap}]

# SECTOR SRAMS
# The fill SRAM stands south of the box cluster and the victim SRAM north of
# it, both centred on the column. The victim SRAM has its pins to the west;
# the fill SRAM's side is FILL_SRAM_ORIENTATION (R0 west, MY east). Their
# pins are on the M4 tracks when the lower edge is on a multiple of 0.048 um.
lassign [size_of fakeram7_64x256] sram_width sram_height
set sram_x [on_grid [expr {$column_centre - $sram_width / 2.0}] 0.048]
set sram_gap $::env(BOX_SRAM_GAP)
foreach name [instances_of fakeram7_64x256] {
  set orientation R0
  if { [string match u_fill_buffer/* $name] } {
    set y [on_grid [expr {$cluster_south - $sram_gap - $sram_height}] 0.048]
    if { [info exists ::env(FILL_SRAM_ORIENTATION)] } {
      set orientation $::env(FILL_SRAM_ORIENTATION)
    }
  } elseif { [string match u_victim_buffer/* $name] } {
    set y [expr {ceil(($cluster_north + $sram_gap) / 0.048 - 1e-6) * 0.048}]
  } else {
    error "no place for SRAM $name"
  }
  place_macro -macro_name $name -location [list $sram_x $y] -orientation $orientation
}

# BOX KEEP-OUTS
# Routed run 16 left 152 of its 207 markers in two places: the strip between
# the south box row and the fill SRAM, where the boxes' down data leaves on
# M5, and the column between the box columns (x 180 to 200 um, y 60 to 80
# and 100 to 120 um; runs/top_16_routed). The placer filled both with cells
# at the full density. Soft blockages keep global placement out of a band of
# BOX_KEEPOUT along the row edges that face the SRAMs, and out of the column
# beside each box row; legalisation may still use them.
if { [info exists ::env(BOX_KEEPOUT)] && $::env(BOX_KEEPOUT) > 0 } {
  set keepout $::env(BOX_KEEPOUT)
  set box_east [expr {$box_west + 2 * $box_width + $gap}]
  set column_west [expr {$box_west + $box_width}]
  set areas [list \
    [list $box_west [expr {$cluster_south - $keepout}] $box_east $cluster_south] \
    [list $box_west $cluster_north $box_east [expr {$cluster_north + $keepout}]] \
    [list $column_west $cluster_south [expr {$column_west + $gap}] [expr {$cluster_south + $box_height}]] \
    [list $column_west [expr {$cluster_north - $box_height}] [expr {$column_west + $gap}] $cluster_north]]
  foreach area $areas {
    lassign [lmap edge $area {ord::microns_to_dbu $edge}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    puts [format "box keep-out (%.1f, %.1f) to (%.1f, %.1f) um" {*}$area]
  }
}

# ROWS AND TAPS
set halo $::env(MACRO_HALO)
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# CROSSING CORNER KEEP-OUTS
# Release run 25 left all of its 90 routing markers within 1.5 um of two
# box corners that face the crossing in the middle of the cluster (u_box0's
# north-east corner and u_box2's south-east corner): spacing between the
# boxes' obstructions and wires on M2 to M7, and end-of-line keep-outs
# between wires, where the routes between the cluster's halves turn round
# the corners among cells placed up to the halo. A hard placement blockage
# of BOX_CORNER_KEEPOUT square at each of the four corners of the crossing
# keeps cells and their pins out of those turns. The blockages are made
# after the taps: the rows in the gap between the box columns end in
# locked end caps at the halo, and a blockage over them failed the
# detailed placement's row check (DPL-0033 in run 27's first start), so
# each blockage begins past the end caps and taps beside it.
if { [info exists ::env(BOX_CORNER_KEEPOUT)] && $::env(BOX_CORNER_KEEPOUT) > 0 } {
  set corner $::env(BOX_CORNER_KEEPOUT)
  set crossing_west [expr {$box_west + $box_width}]
  set crossing_east [expr {$crossing_west + $gap}]
  set crossing_south [expr {$box_south + $box_height}]
  set crossing_north [expr {$crossing_south + $gap}]
  foreach side {west east} {
    foreach end {south north} {
      if { $side == "west" } {
        set x1 $crossing_west
        set x2 [expr {$crossing_west + $corner}]
      } else {
        set x1 [expr {$crossing_east - $corner}]
        set x2 $crossing_east
      }
      if { $end == "south" } {
        set y1 $crossing_south
        set y2 [expr {$crossing_south + $corner}]
      } else {
        set y1 [expr {$crossing_north - $corner}]
        set y2 $crossing_north
      }
      # Step the blockage's inner edge past every fixed cell in it.
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
          continue
        }
        set box [$inst getBBox]
        set cx1 [ord::dbu_to_microns [$box xMin]]
        set cx2 [ord::dbu_to_microns [$box xMax]]
        set cy1 [ord::dbu_to_microns [$box yMin]]
        set cy2 [ord::dbu_to_microns [$box yMax]]
        if { $cx2 <= $x1 || $cx1 >= $x2 || $cy2 <= $y1 || $cy1 >= $y2 } {
          continue
        }
        if { $side == "west" } {
          set x1 [expr {max($x1, $cx2)}]
          set x2 [expr {$x1 + $corner}]
        } else {
          set x2 [expr {min($x2, $cx1)}]
          set x1 [expr {$x2 - $corner}]
        }
      }
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
          continue
        }
        set box [$inst getBBox]
        if { [ord::dbu_to_microns [$box xMax]] > $x1 && [ord::dbu_to_microns [$box xMin]] < $x2 &&
             [ord::dbu_to_microns [$box yMax]] > $y1 && [ord::dbu_to_microns [$box yMin]] < $y2 } {
          error "crossing corner keep-out ($x1, $y1) to ($x2, $y2) um holds the fixed cell [$inst getName]"
        }
      }
      odb::dbBlockage_create $block {*}[lmap edge [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $edge}]
      puts [format "crossing corner keep-out (%.3f, %.3f) to (%.3f, %.3f) um" $x1 $y1 $x2 $y2]
    }
  }
}

# MESH GROUPS
# The pass-through flops are drawn to the vertical centre line after global
# placement (global_place.tcl). Regions for them diverged in global placement
# (GPL-0307), the middle one most, so the floorplan only checks that every
# group is there.
foreach group {u_mesh0 u_mesh1 u_mesh2} {
  set members 0
  foreach inst [$block getInsts] {
    if { [string match $group/* [$inst getName]] } {
      incr members
    }
  }
  if { !$members } {
    error "no cells in $group"
  }
  puts [format "%s: %d cells" $group $members]
}

# PINS
source $::env(FLOW_SCRIPTS)/$::env(PIN_SCRIPT)

# CHECKS
source $::env(FLOW_SCRIPTS)/check_macros.tcl
source $::env(FLOW_SCRIPTS)/check_timing_setup.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
