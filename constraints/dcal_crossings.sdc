# shared by both modes: every crossing between clk and ring_clk keeps a bound of one clk period

# ring_clk to clk
set ring_to_core [get_cells {u_ring.u_rx_sync.stage[0]*}]
set ring_to_core_held [get_cells {u_ring.rx_data[*]*}]
# first stage of the receive toggle synchronizer samples ring_clk data at any time
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
# the receive word is held in the ring domain and captured only after the toggle has passed the synchronizer
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_held
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_held

# clk to ring_clk
set core_to_ring [get_cells {u_ring.u_tx_sync.stage[0]*}]
set core_to_ring_held [get_cells {u_ring.ring_out_data[*]*}]
# first stage of the transmit toggle synchronizer samples clk data at any time
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
# the transmit word is held in the core domain and captured only after the toggle has passed the synchronizer
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_held
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_held
