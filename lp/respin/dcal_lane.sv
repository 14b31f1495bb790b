module dcal_lane (
  input  logic        clk,
  input  logic        rst_main_n,
  input  logic        scan_en,
  // pair stream: address first, residual and chip one cycle later, accept two cycles after that
  input  logic        pair_valid,
  input  logic [7:0]  pair_addr,
  input  logic [31:0] residual,
  input  logic [1:0]  chip,
  input  logic        accept,
  // reads for the update engine and firmware, clears, sweep and firmware writes
  input  logic        aux_rd_en,
  input  logic [7:0]  aux_rd_addr,
  input  logic        aux_wr_i,
  input  logic        aux_wr_q,
  input  logic [7:0]  aux_wr_addr,
  input  logic [31:0] aux_wr_data,
  output logic [63:0] aux_rd_data
);

  logic        lane_clk;
  logic        active;

  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        replaced;
  logic        fetch;
  logic [31:0] mem_rd_i;
  logic [31:0] mem_rd_q;
  logic [31:0] read_i;
  logic [31:0] read_q;

  logic [4:0]  valid;
  logic [7:0]  addr1;
  logic [7:0]  addr2;
  logic [7:0]  addr4;

  logic [31:0] res;
  logic [1:0]  chip_r;
  logic [16:0] ext_i;
  logic [16:0] ext_q;
  logic        keep_i;
  logic [16:0] prod_i;
  logic [16:0] prod_q;

  logic        match1;
  logic        match2;
  logic        match3;
  logic        take_sum;
  logic        take_fwd;
  logic [31:0] fwd_i;
  logic [31:0] fwd_q;
  logic [31:0] operand_i;
  logic [31:0] operand_q;
  logic [16:0] gain_i;
  logic [16:0] gain_q;
  logic        aux_write;

  logic        wr_en_i;
  logic        wr_en_q;
  logic [7:0]  wr_addr;
  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic [31:0] sum_i_d;
  logic [31:0] sum_q_d;
  logic        forward_clk;
  logic        delayed_clk;
  logic        delayed_needed;

  // clock runs while a pair, a read or a write is in flight
  assign active = pair_valid | aux_rd_en | aux_wr_i | aux_wr_q | rd_en | fetch | (|valid) | wr_en_i | wr_en_q;

  dcal_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // reads that forwarding will replace
  assign replaced = ~aux_rd_en & ((valid[0] & (pair_addr == rd_addr)) | (valid[2] & ~aux_write & (pair_addr == addr2)));

  // read port
  always_ff @(posedge lane_clk) begin
    rd_en   <= aux_rd_en | (pair_valid & ~replaced);
    rd_addr <= aux_rd_en ? aux_rd_addr : pair_addr;
    read_i  <= mem_rd_i;
    read_q  <= mem_rd_q;
  end

  always_ff @(posedge lane_clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      fetch <= 1'b0;
      valid <= '0;
    end else begin
      fetch <= rd_en;
      valid <= {valid[3:0], pair_valid};
    end
  end

  assign aux_rd_data = {read_q, read_i};

  // address pipeline
  always_ff @(posedge lane_clk) begin
    addr1 <= rd_addr;
    addr2 <= addr1;
    addr4 <= wr_addr;
  end

  // residual times conjugate chip, a sign bit of 1 negates
  always_ff @(posedge lane_clk) begin
    res    <= residual;
    chip_r <= chip;
  end

  assign ext_i = {res[15], res[15:0]};
  assign ext_q = {res[31], res[31:16]};
  assign keep_i = ~chip_r[1];

  always_ff @(posedge lane_clk) begin
    prod_i <= (ext_i ^ {17{chip_r[0]}}) + (ext_q ^ {17{chip_r[1]}}) + {16'd0, chip_r[0]} + {16'd0, chip_r[1]};
    prod_q <= (ext_q ^ {17{chip_r[0]}}) + (ext_i ^ {17{keep_i}}) + {16'd0, chip_r[0]} + {16'd0, keep_i};
  end

  // forwarding of the three previous pairs, selected one cycle ahead
  assign match1 = valid[2] & (addr1 == addr2);
  assign match2 = valid[3] & (addr1 == wr_addr);
  assign match3 = valid[4] & (addr1 == addr4);

  always_ff @(posedge lane_clk) begin
    take_sum <= match1;
    take_fwd <= match2 | match3;
  end

  // the forwarded sum loads only for a match, and the delayed sum only where the next cycle's match three takes it;
  // the pair that reads them then is the one the match found, so their other values are never used
  dcal_clock_gate u_forward_gate (
    .clk         (lane_clk),
    .enable      (match2 | match3),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    fwd_i <= match2 ? sum_i : sum_i_d;
    fwd_q <= match2 ? sum_q : sum_q_d;
  end

  // accumulate loop
  assign operand_i = take_sum ? sum_i : (take_fwd ? fwd_i : read_i);
  assign operand_q = take_sum ? sum_q : (take_fwd ? fwd_q : read_q);
  assign gain_i    = prod_i & {17{accept}};
  assign gain_q    = prod_q & {17{accept}};
  assign aux_write = aux_wr_i | aux_wr_q;

  always_ff @(posedge lane_clk) begin
    sum_i   <= aux_write ? aux_wr_data : operand_i + {{15{gain_i[16]}}, gain_i};
    sum_q   <= aux_write ? aux_wr_data : operand_q + {{15{gain_q[16]}}, gain_q};
  end

  // match three of the next cycle compares the read address with this cycle's write address
  assign delayed_needed = valid[3] & (rd_addr == wr_addr);

  dcal_clock_gate u_delayed_gate (
    .clk         (lane_clk),
    .enable      (delayed_needed),
    .test_enable (scan_en),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    sum_i_d <= sum_i;
    sum_q_d <= sum_q;
  end

  // write port, from the sum registers
  always_ff @(posedge lane_clk) begin
    wr_en_i <= aux_wr_i | (valid[2] & accept);
    wr_en_q <= aux_wr_q | (valid[2] & accept);
    wr_addr <= aux_write ? aux_wr_addr : addr2;
  end

  dcal_sram_2p_256x32 u_acc_i (
    .clk        (lane_clk),
    .read_en    (rd_en),
    .read_addr  (rd_addr),
    .read_data  (mem_rd_i),
    .write_en   (wr_en_i),
    .write_addr (wr_addr),
    .write_data (sum_i)
  );

  dcal_sram_2p_256x32 u_acc_q (
    .clk        (lane_clk),
    .read_en    (rd_en),
    .read_addr  (rd_addr),
    .read_data  (mem_rd_q),
    .write_en   (wr_en_q),
    .write_addr (wr_addr),
    .write_data (sum_q)
  );

  // the macro model hides a read and a write of one word in one cycle, so such a read must never be used
  assert property (@(posedge clk) disable iff (!rst_main_n)
    $past(valid[0] && (wr_en_i || wr_en_q) && rd_addr == wr_addr, 2) |-> (take_sum || take_fwd));

  // a forwarded sum from match three must come from the cycle before
  assert property (@(posedge lane_clk) disable iff (!rst_main_n)
    (match3 & ~match2) |-> (sum_i_d == $past(sum_i)) && (sum_q_d == $past(sum_q)));

  // a pair whose read was held off must take the forwarded sum
  assert property (@(posedge clk) disable iff (!rst_main_n)
    $past(pair_valid && replaced, 3) |-> (take_sum || take_fwd));

endmodule
