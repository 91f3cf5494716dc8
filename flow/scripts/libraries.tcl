# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# TIMING CORNERS
# The kit's FF and SS views of some RVT cells differ in their timing groups.
# STA keeps the first corner's arcs, so the warnings are silenced.
suppress_message STA 1111
set corners $::env(CORNERS)
if { [info exists ::env(VIEW_CORNER)] } {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
  }
}
