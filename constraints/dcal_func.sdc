# the flow sets dcal_scan_free to keep scan_en and test_mode live, so that shift paths get hold repair
if {![info exists ::dcal_scan_free]} { set ::dcal_scan_free 0 }

# clk
# the 130 MHz grade sets DCAL_CLK_PERIOD to 7.69; every other build runs at 115 MHz
set clk_period 8.70
if {[info exists ::env(DCAL_CLK_PERIOD)]} { set clk_period $::env(DCAL_CLK_PERIOD) }
create_clock -name clk -period $clk_period [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test control
if {!$::dcal_scan_free} {
  # functional mode holds the scan enable low, so the scan data inputs of the flops are dead
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds test_mode low, so the reset synchronizers are not bypassed
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_en and test_mode change only between tests, so in the flow the shift period alone bounds them
  set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
  # past their synchronizers the resets reach the flops only through the test_mode bypass, which shifts at 40 ns
  set_max_delay 40.0 -from [get_ports {rst_n ring_rst_n}]
}

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# drive and probe interface
set outside [at_mean_arrival clk]
set drive [get_ports {drv_valid drv_chain[*] drv_data[*]}]
set probe [get_ports {prb_en prb_data[*]}]
set_input_delay {*}$outside -max 3.5 $drive
set_input_delay {*}$outside -min 0.0 $drive
set_output_delay {*}$outside -max 3.5 $probe
set_output_delay {*}$outside -min 0.0 $probe

# observation interface
set observation [get_ports {obs_valid obs_data[*]}]
set_input_delay {*}$outside -max 4.35 $observation
set_input_delay {*}$outside -min 0.0 $observation

# core reset and test interface
set core_test_in [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 3.5 $core_test_in
set_input_delay {*}$outside -min 0.0 $core_test_in
set_output_delay {*}$outside -max 3.5 $core_test_out
set_output_delay {*}$outside -min 0.0 $core_test_out

# ring interface
set outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 16.0 $ring_in
set_input_delay {*}$outside -min 0.0 $ring_in
set_output_delay {*}$outside -max 16.0 $ring_out
set_output_delay {*}$outside -min 0.0 $ring_out

# ring test interface
set_input_delay {*}$outside -max 3.5 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 3.5 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# reset synchronizers
set core_reset_sync [get_cells {u_rst_core.stage[*]*}]
set ring_reset_sync [get_cells {u_rst_ring.stage[*]*}]
# rst_n asserts asynchronously and is released through the core reset synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
# ring_rst_n asserts asynchronously and is released through the ring reset synchronizer
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

source [file join [file dirname [info script]] dcal_crossings.sdc]
