# the logic of metal revision 1 on spare cells, as the difference of each changed register's next state
# against its old one; a reference is q:REGISTER (its value), nq:REGISTER (its complement), in:PORT (the port
# buffer's output), d:REGISTER (the register's old next state, the net on its D pin), tie (the group's own
# tie-low net) or the name of another gate here, whose output net is m1_NAME
# name             kind    inputs in the cell's pin order
set cones {
  seed_one         inv     {tie}

  addr_15_13       nor3    {q:u_ring.reg_addr[15] q:u_ring.reg_addr[14] q:u_ring.reg_addr[13]}
  addr_12_10       nor3    {q:u_ring.reg_addr[12] q:u_ring.reg_addr[11] q:u_ring.reg_addr[10]}
  addr_9_7         nor3    {q:u_ring.reg_addr[9] q:u_ring.reg_addr[8] q:u_ring.reg_addr[7]}
  addr_6_5_3       nor3    {q:u_ring.reg_addr[6] q:u_ring.reg_addr[5] q:u_ring.reg_addr[3]}
  addr_1_0         nor2    {q:u_ring.reg_addr[1] q:u_ring.reg_addr[0]}
  plain_read       nor2    {q:u_ring.reg_write q:u_ring.reg_illegal}
  upper_n          nand3   {addr_15_13 addr_12_10 addr_9_7}
  lower_n          nand3   {addr_6_5_3 addr_1_0 plain_read}
  read_ok          nor2    {upper_n lower_n}
  addr_4_2         and2    {q:u_ring.reg_addr[4] q:u_ring.reg_addr[2]}
  lost_read_n      nand3   {q:u_ring.reg_req read_ok addr_4_2}
  addr_4_2_zero    nor2    {q:u_ring.reg_addr[4] q:u_ring.reg_addr[2]}
  id_read_n        nand3   {q:u_ring.reg_req read_ok addr_4_2_zero}

  node_high        or2     {in:ring_in_data[63] in:ring_in_data[62]}
  node_request     nor2    {node_high in:ring_in_data[59]}
  taken_n          nand3   {node_request in:ring_in_data[61] in:ring_in_data[60]}
  slot_used        and2    {in:ring_in_valid taken_n}
  reg_answer       or2     {q:u_regs.reg_done q:u_ring.reg_held}
  reg_error_n      nand2   {q:u_regs.reg_status[1] q:u_regs.reg_status[0]}
  mem_error_n      nand3   {q:u_ring.mem_ready q:u_ring.mem_status[1] q:u_ring.mem_status[0]}
  error_n          mux2    {mem_error_n reg_error_n reg_answer}
  error_sent_n     or2     {error_n slot_used}

  seen_kept_n      nand2   {seen lost_read_n}
  seen_next        nand2   {error_sent_n seen_kept_n}
  seen             dfrbp   {seen_next}
  seen_read        nor2    {seen_n lost_read_n}
  rdata_16         or2     {d:u_regs.reg_rdata[16] seen_read}

  rdata_0_n        inv     {d:u_regs.reg_rdata[0]}
  rdata_0          nand2   {rdata_0_n id_read_n}

  resend_1_0       nor2    {q:u_regs.resend_index[1] q:u_regs.resend_index[0]}
  resend_3_2       nor2    {q:u_regs.resend_index[3] q:u_regs.resend_index[2]}
  marker_n         nand3   {resend_1_0 resend_3_2 nq:u_ring.reg_req}
  held_0_n         inv     {d:u_regs.cfg_value_held[0]}
  held_0           nand2   {held_0_n marker_n}
}

# the units whose registers change, whose spares are those within reach of their cells
set changed_units {u_ring u_regs u_probe}

# the new next states, each on the D pin of its register
set next_states {
  u_regs.reg_rdata[16]      rdata_16
  u_regs.reg_rdata[0]       rdata_0
  u_regs.cfg_value_held[0]  held_0
}

# the scrambler's bit-0 load: the input of the state's next-state cell that carries SEED[0] takes a constant 1
set forced {
  u_probe.state[0]  u_regs.cfg_seed[0]  seed_one
}

# what each gate serves, for the list of used spares
set serves {
  seed_ {scrambler seed bit 0}
  addr_ {register read decode}
  plain_ {register read decode}
  upper_ {register read decode}
  lower_ {register read decode}
  read_ {register read decode}
  lost_ {ERROR_SEEN clear}
  id_ {ID bit 0}
  node_ {ERROR_SEEN set}
  taken_ {ERROR_SEEN set}
  slot_ {ERROR_SEEN set}
  reg_ {ERROR_SEEN set}
  mem_ {ERROR_SEEN set}
  error_ {ERROR_SEEN set}
  seen {ERROR_SEEN}
  rdata_16 {ERROR_SEEN read}
  rdata_0 {ID bit 0}
  resend_ {ID bit 0 in the resend marker}
  marker_ {ID bit 0 in the resend marker}
  held_ {ID bit 0 in the resend marker}
}
