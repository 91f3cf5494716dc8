source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_scan.odb
read_sdc $::env(SDC_FILE)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the top's own cells, and pdngen drops them over
# the banks and boxes, which block those layers. M7 straps run over the whole
# die and reach down to the banks' M6 pins. The M8/M9 mesh carries the bumps'
# current and holds the grid's pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.6
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
# The kit holds M8 and M9 to 2 um wide, so the mesh gets its low resistance
# from a short pitch. At 20 um the banks' current dropped 2.7% from the bumps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the kit's cut spacing, so both get a
# wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The banks' supply pins are their M6 straps, met by the top's M7 straps.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells tag_bank -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# BOND BOX GRID
# Each box has M7 supply stripes, fed from the M8 straps above.
define_pdn_grid -name box -voltage_domains CORE -macro -cells bond_box -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid box -layers {M7 M8}

# SRAM GRID
# The sector SRAMs' supply pins are M4 bars, met by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

write_db $::env(RESULTS_DIR)/2_pdn.odb
