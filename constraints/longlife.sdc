# SETTINGS
# The mode files set both before sourcing this part. Read on its own, it
# gives the aged derates and names no typical-only master.
if {![info exists aged]} {
    set aged 1
}
if {![info exists typical_only]} {
    set typical_only {}
}

# TRANSITION LIMITS
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# ON-CHIP VARIATION
# The aged modes put the end-of-life factor of 1.06 on late cell delays only.
# In a hold check the late side is the capture clock, so the aged hold modes
# see it there and nowhere else.
set cell_late [expr {$aged ? 1.05 * 1.06 : 1.05}]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late $cell_late
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# TYPICAL-ONLY MACROS
# These masters ship one timing view, which every corner reuses, so they carry
# 10% each way in place of 5%.
set macro_late [expr {$aged ? 1.10 * 1.06 : 1.10}]
foreach master $typical_only {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late $macro_late [get_lib_cells */$master]
}
