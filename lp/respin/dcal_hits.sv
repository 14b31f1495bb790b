module dcal_hits (
  input  logic        clk,
  input  logic        rst_main_n,
  input  logic        scan_en,
  // pair stream, one stage ahead of the lanes
  input  logic        pair_valid,
  input  logic [7:0]  pair_addr,
  output logic        accept,
  output logic        skip,
  // reads for the update engine and firmware, clears, sweep and firmware writes
  input  logic        aux_rd_en,
  input  logic [7:0]  aux_rd_addr,
  input  logic        aux_wr_en,
  input  logic [7:0]  aux_wr_addr,
  input  logic [15:0] aux_wr_data,
  output logic [15:0] aux_rd_data
);

  logic        hit_clk;
  logic        active;

  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        replaced;
  logic        fetch;
  logic [15:0] mem_rd;
  logic [15:0] count_rd;

  logic [4:0]  valid;
  logic [7:0]  addr1;
  logic [7:0]  addr2;
  logic [7:0]  addr4;

  logic        match1;
  logic        match2;
  logic        match3;
  logic        take_sum;
  logic        take_fwd;
  logic [15:0] fwd;
  logic [15:0] operand;
  logic        below_cap;

  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [15:0] sum;
  logic [15:0] sum_d;

  // clock runs while a pair, a read or a write is in flight
  assign active = pair_valid | aux_rd_en | aux_wr_en | rd_en | fetch | (|valid) | wr_en;

  dcal_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  // reads that forwarding will replace
  assign replaced = ~aux_rd_en & ((valid[0] & (pair_addr == rd_addr)) | (valid[2] & ~aux_wr_en & (pair_addr == addr2)));

  // read port
  always_ff @(posedge hit_clk) begin
    rd_en    <= aux_rd_en | (pair_valid & ~replaced);
    rd_addr  <= aux_rd_en ? aux_rd_addr : pair_addr;
    count_rd <= mem_rd;
  end

  assign aux_rd_data = count_rd;

  always_ff @(posedge hit_clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      fetch <= 1'b0;
      valid <= '0;
    end else begin
      fetch <= rd_en;
      valid <= {valid[3:0], pair_valid};
    end
  end

  // address pipeline
  always_ff @(posedge hit_clk) begin
    addr1 <= rd_addr;
    addr2 <= addr1;
    addr4 <= wr_addr;
  end

  // forwarding of the three previous pairs, selected one cycle ahead
  assign match1 = valid[2] & (addr1 == addr2);
  assign match2 = valid[3] & (addr1 == wr_addr);
  assign match3 = valid[4] & (addr1 == addr4);

  always_ff @(posedge hit_clk) begin
    take_sum <= match1;
    take_fwd <= match2 | match3;
    fwd      <= match2 ? sum : sum_d;
  end

  // count loop, capped at 32,767
  assign operand   = take_sum ? sum : (take_fwd ? fwd : count_rd);
  assign below_cap = operand < 16'd32767;

  always_ff @(posedge hit_clk) begin
    sum    <= aux_wr_en ? aux_wr_data : operand + {15'd0, below_cap};
    sum_d  <= sum;
    accept <= below_cap;
  end

  always_ff @(posedge hit_clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      skip <= 1'b0;
    end else begin
      skip <= valid[2] & ~below_cap;
    end
  end

  // write port, from the sum register
  always_ff @(posedge hit_clk) begin
    wr_en   <= aux_wr_en | (valid[2] & below_cap);
    wr_addr <= aux_wr_en ? aux_wr_addr : addr2;
  end

  dcal_sram_2p_256x16 u_mem (
    .clk        (hit_clk),
    .read_en    (rd_en),
    .read_addr  (rd_addr),
    .read_data  (mem_rd),
    .write_en   (wr_en),
    .write_addr (wr_addr),
    .write_data (sum)
  );

  // the macro model hides a read and a write of one word in one cycle, so such a read must never be used
  assert property (@(posedge clk) disable iff (!rst_main_n)
    $past(valid[0] && wr_en && rd_addr == wr_addr, 2) |-> (take_sum || take_fwd));

  // a pair whose read was held off must take the forwarded sum
  assert property (@(posedge clk) disable iff (!rst_main_n)
    $past(pair_valid && replaced, 3) |-> (take_sum || take_fwd));

endmodule
