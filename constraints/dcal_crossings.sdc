# shared by both modes: every crossing between clk and ring_clk lies in u_regs and keeps a bound of one clk period
set crossing_bound [get_property [get_clocks clk] period]

# ring_clk to clk
set ring_to_core_first [get_cells {
  u_regs.u_ring_reset_sync.stage[0]* u_regs.u_cfg_req_sync.stage[0]*
  u_regs.u_acc_req_sync.stage[0]* u_regs.u_stat_ack_sync.stage[0]*
}]
set ring_to_core_held [get_cells {
  u_regs.cfg_settings_write* u_regs.cfg_loaded* u_regs.cfg_run* u_regs.cfg_hold* u_regs.cfg_probe_en*
  u_regs.cfg_delay[*]* u_regs.cfg_bin_shift[*]* u_regs.cfg_captures[*]* u_regs.cfg_max_length[*]*
  u_regs.cfg_lambda[*]* u_regs.cfg_rho_main[*]* u_regs.cfg_rho_peak[*]* u_regs.cfg_seed[*]*
  u_regs.mem_write* u_regs.mem_macro[*]* u_regs.mem_word[*]* u_regs.mem_wdata[*]*
}]
# first stages of the ring reset copy and of the request and acknowledge toggle synchronizers sample at any time
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_first
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_first
# configuration and memory requests are held in the ring domain and taken only after their toggle has passed the synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_held
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_held

# clk to ring_clk
set core_to_ring_first [get_cells {
  u_regs.u_main_reset_sync.stage[0]* u_regs.u_cfg_ack_sync.stage[0]*
  u_regs.u_acc_ack_sync.stage[0]* u_regs.u_stat_req_sync.stage[0]*
}]
set core_to_ring_held [get_cells {
  u_regs.acc_rdata[*]* u_regs.acc_status[*]* u_regs.st_bits[*]* u_regs.st_drops[*]*
  u_regs.st_cap_skips[*]* u_regs.st_updates[*]* u_regs.st_update_cycles[*]* u_regs.st_capture_count[*]*
}]
# first stages of the main reset copy and of the request and acknowledge toggle synchronizers sample at any time
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_first
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_first
# memory answers and status snapshots are held in the main domain and taken only after their toggle has passed the synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_held
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_held

# reset copies
set ring_reset_copy [get_cells {u_regs.u_ring_reset_sync.stage[0]*}]
# ring_rst_n also reaches the main domain's copy of the ring reset at once, through the clear of its own synchronizer
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_copy
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_copy
