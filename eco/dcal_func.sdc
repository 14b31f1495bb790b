source [file join [file dirname [info script]] .. constraints dcal_func.sdc]

# drive and probe interface
# these replace the 3.5 ns maximum delays read above, and the minimum delays of 0 ns stand
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.35 [get_ports {drv_valid drv_chain[*] drv_data[*]}]
set_output_delay {*}$outside -max 4.35 [get_ports {prb_en prb_data[*]}]
