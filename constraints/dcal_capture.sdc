# clk
create_clock -name clk -period 40.0 [get_ports clk]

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
# capture holds the scan enable low, so every flop loads its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# capture holds test_mode high, so the resets bypass their synchronizers and reach the flops from their pins
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports
# the tester moves rst_n on its clk edges like any other input, so recovery and removal are timed at the flops
set outside [at_mean_arrival clk]
set core_in [get_ports {rst_n drv_valid drv_chain[*] drv_data[*] obs_valid obs_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {prb_en prb_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 16.0 $core_in
set_input_delay {*}$outside -min 0.0 $core_in
set_output_delay {*}$outside -max 16.0 $core_out
set_output_delay {*}$outside -min 0.0 $core_out

# ring ports
# ring_rst_n likewise moves on the ring_clk edges
set outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$outside -max 16.0 $ring_in
set_input_delay {*}$outside -min 0.0 $ring_in
set_output_delay {*}$outside -max 16.0 $ring_out
set_output_delay {*}$outside -min 0.0 $ring_out

source [file join [file dirname [info script]] dcal_crossings.sdc]
