# MODE

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "cge_top.sdc has no constraints for mode $sdc_mode"
}
set shift [expr {$sdc_mode eq "shift"}]

# CORE_CLK

set core_period [expr {$shift ? 10000 : 888.8}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TOD_CLK

set tod_period [expr {$shift ? 10000 : 4000}]
create_clock -name tod_clk -period $tod_period [get_ports tod_clk]
set_clock_uncertainty -setup 25 [get_clocks tod_clk]
set_clock_uncertainty -hold 8 [get_clocks tod_clk]

# SCAN CONTROL

# Sign-off holds scan_en and scan_mode at SCAN_HOLD (0 in func, 1 in shift).
# The flow leaves both free, so that the shift paths get hold repair as well.
if {[info exists ::env(SCAN_HOLD)]} {
    set_case_analysis $::env(SCAN_HOLD) [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set fabric_outputs [get_ports {fab_stamp* fab_cout_*}]
set_load [expr {$shift ? 10 : 4}] $fabric_outputs

set queue_outputs [get_ports {qm_credit_ready qm_scale_*}]
set_load 10 $queue_outputs

set scan_outputs [get_ports scan_out*]
set_load 10 $scan_outputs

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# CORE_CLK INTERFACES

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# South, fabric
set fabric_budget [expr {$shift ? 3000 : 310}]
set fabric_inputs [get_ports {fab_hdr_* fab_cin_*}]
set_input_delay {*}$core_reference -max $fabric_budget $fabric_inputs
set_input_delay {*}$core_reference -min 0 $fabric_inputs
set_output_delay {*}$core_reference -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_reference -min 0 $fabric_outputs

# North, queue manager
set queue_budget [expr {$shift ? 3000 : 445}]
set queue_inputs [get_ports {qm_credit_valid qm_credit_data*}]
set_input_delay {*}$core_reference -max $queue_budget $queue_inputs
set_input_delay {*}$core_reference -min 0 $queue_inputs
set_output_delay {*}$core_reference -max $queue_budget $queue_outputs
set_output_delay {*}$core_reference -min 0 $queue_outputs

# Scan control and chains 0 to 3
set scan_budget [expr {$shift ? 3000 : 445}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_reference -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_reference -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# TOD_CLK INTERFACES

set tod_reference [at_mean_arrival tod_clk]

# West, time of day
set time_budget [expr {$shift ? 3000 : 2200}]
set_input_delay {*}$tod_reference -max $time_budget [get_ports tod_time*]
set_input_delay {*}$tod_reference -min 0 [get_ports tod_time*]

# Scan chain 4
set_input_delay {*}$tod_reference -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$tod_reference -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$tod_reference -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$tod_reference -min 0 [get_ports {scan_out[4]}]

# CLOCK DOMAIN CROSSINGS

# tod_clk and core_clk are asynchronous. The handshake's req and ack each pass
# a two-flop cge_sync, and the held sample is stable while req or ack is high,
# so every crossing is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tod_clk] $core_period
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]

# RESET INPUTS

# core_rst_n and tod_rst_n are asynchronous and reach only cge_reset_sync, so
# they are bounded by one core period with no hold check, like the crossings.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n tod_rst_n}] $core_period
set_false_path -hold -from [get_ports {core_rst_n tod_rst_n}]
