# CLOCKS
set core_period [expr {$shift ? 10000 : 1000}]
set fabric_period [expr {$shift ? 10000 : 1250}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# scan_en selects the scan input of every flop and opens every clock gate. It
# is a mode pin, so each mode times it at its one value.
set_case_analysis $shift [get_ports scan_en]

# LONG-LIFE LIMITS
set typical_only {fakeram7_64x256}
source [file join [file dirname [info script]] .. longlife.sdc]

# BOUNDARY
set driven [all_inputs]
if {[info exists ::writing_timing_model] && $::writing_timing_model} {
    set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 26} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set fabric_scan_in {scan_in[26] scan_in[27]}
set fabric_scan_out {scan_out[26] scan_out[27]}

# CORE_CLK: REQUEST PORT
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
set_input_delay {*}$core -max [expr {$shift ? 4000 : 400}] [get_ports {req_valid req_data*}]
set_output_delay {*}$core -min 0 [get_ports req_ready]
set_output_delay {*}$core -max [expr {$shift ? 4000 : 400}] [get_ports req_ready]

# CORE_CLK: RESPONSE AND HIT-DATA PORTS
set_output_delay {*}$core -min 0 [get_ports {rsp_* hit_*}]
set_output_delay {*}$core -max [expr {$shift ? 4000 : 400}] [get_ports {rsp_* hit_*}]

# CORE_CLK: FILL PORT
set fill_inputs [get_ports {fill_valid fill_entry* fill_state* fill_last fill_data*}]
set_input_delay {*}$core -min 0 $fill_inputs
set_input_delay {*}$core -max [expr {$shift ? 4000 : 400}] $fill_inputs
set_output_delay {*}$core -min 0 [get_ports fill_ready]
set_output_delay {*}$core -max [expr {$shift ? 4000 : 400}] [get_ports fill_ready]

# CORE_CLK: VICTIM PORT
set_input_delay {*}$core -min 0 [get_ports victim_ready]
set_input_delay {*}$core -max [expr {$shift ? 4000 : 500}] [get_ports victim_ready]
set victim_outputs [get_ports {victim_valid victim_address* victim_last victim_data*}]
set_output_delay {*}$core -min 0 $victim_outputs
set_output_delay {*}$core -max [expr {$shift ? 4000 : 500}] $victim_outputs

# CORE_CLK: SCAN CHAINS
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core -max [expr {$shift ? 4000 : 400}] [get_ports $core_scan_in]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core -max [expr {$shift ? 4000 : 400}] [get_ports $core_scan_out]

# FABRIC_CLK: MESH PASS-THROUGH
set_input_delay {*}$fabric -min 0 [get_ports mesh_in*]
set_input_delay {*}$fabric -max [expr {$shift ? 4000 : 650}] [get_ports mesh_in*]
set_output_delay {*}$fabric -min 0 [get_ports mesh_out*]
set_output_delay {*}$fabric -max [expr {$shift ? 4000 : 650}] [get_ports mesh_out*]

# FABRIC_CLK: SCAN CHAINS
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -max [expr {$shift ? 4000 : 400}] [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -max [expr {$shift ? 4000 : 400}] [get_ports $fabric_scan_out]

# RESETS
# core_rst_n and fabric_rst_n are asynchronous and land only on the first
# stage of their two-flop synchronisers. Each gets a bound of 1.0 ns from the
# pin, and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
