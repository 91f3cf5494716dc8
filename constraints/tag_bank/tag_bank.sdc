# CLOCK
set core_period [expr {$shift ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# scan_en selects the scan input of every flop and opens every clock gate. It
# is a mode pin, so each mode times it at its one value.
set_case_analysis $shift [get_ports scan_en]

# LONG-LIFE LIMITS
set typical_only {fakeram_256x128}
source [file join [file dirname [info script]] .. longlife.sdc]

# BOUNDARY
# The clock port goes without a driving cell while the timing views are
# written, because write_timing_model would add that cell to every arc.
set driven [all_inputs]
if {[info exists ::writing_timing_model] && $::writing_timing_model} {
    set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ROUTER TO BANK
set from_router [get_ports {op_valid op_kind* op_id* op_entry* op_tag* op_set* op_sector* op_state* op_way* op_pass core_reset}]
set_input_delay {*}$core -min 0 $from_router
set_input_delay {*}$core -max [expr {$shift ? 4000 : 400}] $from_router

set_output_delay {*}$core -min 0 [get_ports op_ready]
set_output_delay {*}$core -max [expr {$shift ? 4000 : 650}] [get_ports op_ready]

# CONFIGURATION
set configuration [get_ports {way_disable* inject_valid inject_sram* inject_bits*}]
set_input_delay {*}$core -min 0 $configuration
set_input_delay {*}$core -max [expr {$shift ? 4000 : 400}] $configuration

# RESULTS TO THE TOP
set results [get_ports {res_* clear_done corrected_count* uncorrectable_count*}]
set_output_delay {*}$core -min 0 $results
set_output_delay {*}$core -max [expr {$shift ? 4000 : 500}] $results

# SCAN
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max [expr {$shift ? 4000 : 400}] [get_ports scan_in*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max [expr {$shift ? 4000 : 400}] [get_ports scan_out*]
