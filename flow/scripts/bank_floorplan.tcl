source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# OUTLINE
set site_height 0.27
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height [expr {$::env(CORE_ROWS) * $site_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(MAKE_TRACKS)

set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# TAG SRAMS
# The four SRAMs stand in one row, full core height. Sorted by instance name,
# the first holds ways 0 to 2. S0 and S2 are mirrored so that every pin edge
# faces a compare region, and S1 and S2 stand back to back.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
# The SRAM pins are on the M4 tracks only when the lower edge is on a multiple
# of 0.048 um, so the row is raised from the core's edge to that grid.
set sram_bottom [expr {ceil([ord::dbu_to_microns [$core yMin]] / 0.048 - 1e-6) * 0.048}]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 4 } {
  error "expected four $::env(SRAM_MASTER) instances, found [llength $srams]"
}
set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getWidth]]
set compare $::env(COMPARE_WIDTH)
set columns [list \
  [list $core_left MY] \
  [list [expr {$core_left + $sram_width + $compare}] R0] \
  [list [expr {$core_left + 2 * $sram_width + $compare}] MY] \
  [list [expr {$core_left + 3 * $sram_width + 2 * $compare}] R0]]
foreach name $srams column $columns {
  lassign $column x orientation
  place_macro -macro_name $name -location [list $x $sram_bottom] -orientation $orientation
}

# ROWS AND TAPS
set halo $::env(MACRO_HALO)
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
source $::env(FLOW_SCRIPTS)/$::env(PIN_SCRIPT)

# CHECKS
source $::env(FLOW_SCRIPTS)/check_macros.tcl
source $::env(FLOW_SCRIPTS)/check_timing_setup.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
