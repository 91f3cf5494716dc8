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
# M1 rails with M2 over them, M5 straps upright over the SRAMs and M6 straps
# across the whole bank. The M6 straps are the bank's supply pins, which the
# top reaches from above.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset keeps every strap clear of the ends of the SRAMs' supply bars,
# where a strap that overlaps a bar by a few tens of nm gets no via (PDN-0110).
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.6
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro, met by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
# The grid itself is checked once the cells are placed.
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

write_db $::env(RESULTS_DIR)/2_pdn.odb
