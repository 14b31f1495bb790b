module dcal_cancel (
  input  logic        clk,
  input  logic        rst_main_n,
  input  logic        scan_en,
  // accepted pair, in the cycle its estimate read is issued
  input  logic        pair_valid,
  input  logic [7:0]  pair_addr,
  input  logic [63:0] pair_drive,
  input  logic [27:0] pair_obs,
  input  logic [11:0] pair_chips,
  // estimate words two cycles later, {G_Q[23:8], G_I[23:8]} straight from the macros
  input  logic [31:0] est_main,
  input  logic [31:0] est_peak,
  // hit counter, lanes
  output logic        hit_valid,
  output logic [7:0]  hit_addr,
  output logic        lane_valid,
  output logic [7:0]  lane_addr,
  output logic [31:0] residual,
  output logic [11:0] chips
);

  logic               cancel_clk;
  logic               active;

  logic [4:0]         valid;
  logic [7:0]         addr5;
  logic [7:0]         addr6;
  logic [7:0]         addr7;
  logic [11:0]        chips5;
  logic [11:0]        chips6;
  logic [11:0]        chips7;
  logic [11:0]        chips8;
  logic [11:0]        chips9;
  logic [27:0]        obs5;
  logic [27:0]        obs6;
  logic [27:0]        obs7;
  logic [27:0]        obs8;
  logic [27:0]        obs9;
  logic [63:0]        drive5;
  logic [63:0]        drive6;

  // drive operands: x = xI + j xQ, sums xI + xQ and xQ - xI
  logic signed [15:0] main_i;
  logic signed [16:0] main_sum;
  logic signed [16:0] main_dif;
  logic signed [15:0] peak_i;
  logic signed [16:0] peak_sum;
  logic signed [16:0] peak_dif;

  // estimates g = gI + j gQ
  logic signed [15:0] gm_i;
  logic signed [15:0] gm_q;
  logic signed [15:0] gp_i;
  logic signed [15:0] gp_q;
  logic signed [16:0] gm_sum;
  logic signed [16:0] gp_sum;

  // partial products, high and low byte of the split operand
  logic signed [24:0] m1_hi;
  logic signed [24:0] m1_lo;
  logic signed [24:0] m2_hi;
  logic signed [24:0] m2_lo;
  logic signed [24:0] m3_hi;
  logic signed [24:0] m3_lo;
  logic signed [24:0] p1_hi;
  logic signed [24:0] p1_lo;
  logic signed [24:0] p2_hi;
  logic signed [24:0] p2_lo;
  logic signed [24:0] p3_hi;
  logic signed [24:0] p3_lo;

  logic signed [33:0] full_i;
  logic signed [33:0] full_q;
  logic signed [21:0] pred_i;
  logic signed [21:0] pred_q;

  logic signed [22:0] diff_i;
  logic signed [22:0] diff_q;
  logic               over_i;
  logic               under_i;
  logic               over_q;
  logic               under_q;

  assign active = pair_valid | (|valid[4:0]);

  dcal_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (cancel_clk)
  );

  always_ff @(posedge cancel_clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], pair_valid};
    end
  end

  // pair delay while the estimates are read
  always_ff @(posedge cancel_clk) begin
    addr5  <= pair_addr;
    addr6  <= addr5;
    addr7  <= addr6;
    chips5 <= pair_chips;
    chips6 <= chips5;
    chips7 <= chips6;
    chips8 <= chips7;
    chips9 <= chips8;
    obs5   <= pair_obs;
    obs6   <= obs5;
    obs7   <= obs6;
    obs8   <= obs7;
    obs9   <= obs8;
    drive5 <= pair_drive;
    drive6 <= drive5;
  end

  // drive pre-adds
  always_ff @(posedge cancel_clk) begin
    main_i   <= drive6[15:0];
    main_sum <= $signed(drive6[15:0]) + $signed(drive6[31:16]);
    main_dif <= $signed(drive6[31:16]) - $signed(drive6[15:0]);
    peak_i   <= drive6[47:32];
    peak_sum <= $signed(drive6[47:32]) + $signed(drive6[63:48]);
    peak_dif <= $signed(drive6[63:48]) - $signed(drive6[47:32]);
  end

  // estimate capture next to the macro pins
  always_ff @(posedge cancel_clk) begin
    gm_i <= est_main[15:0];
    gm_q <= est_main[31:16];
    gp_i <= est_peak[15:0];
    gp_q <= est_peak[31:16];
  end

  assign gm_sum = gm_i + gm_q;
  assign gp_sum = gp_i + gp_q;

  // multiply, first stage: x*g with xI*(gI+gQ), gQ*(xI+xQ) and gI*(xQ-xI)
  always_ff @(posedge cancel_clk) begin
    m1_hi <= $signed(main_i[15:8]) * gm_sum;
    m1_lo <= $signed({1'b0, main_i[7:0]}) * gm_sum;
    m2_hi <= $signed(gm_q[15:8]) * main_sum;
    m2_lo <= $signed({1'b0, gm_q[7:0]}) * main_sum;
    m3_hi <= $signed(gm_i[15:8]) * main_dif;
    m3_lo <= $signed({1'b0, gm_i[7:0]}) * main_dif;
    p1_hi <= $signed(peak_i[15:8]) * gp_sum;
    p1_lo <= $signed({1'b0, peak_i[7:0]}) * gp_sum;
    p2_hi <= $signed(gp_q[15:8]) * peak_sum;
    p2_lo <= $signed({1'b0, gp_q[7:0]}) * peak_sum;
    p3_hi <= $signed(gp_i[15:8]) * peak_dif;
    p3_lo <= $signed({1'b0, gp_i[7:0]}) * peak_dif;
  end

  // multiply, second stage: real part k1 - k2, imaginary part k1 + k3, main plus peaking
  assign full_i = 34'($signed({m1_hi, 8'd0})) + 34'(m1_lo) - 34'($signed({m2_hi, 8'd0})) - 34'(m2_lo)
                + 34'($signed({p1_hi, 8'd0})) + 34'(p1_lo) - 34'($signed({p2_hi, 8'd0})) - 34'(p2_lo);
  assign full_q = 34'($signed({m1_hi, 8'd0})) + 34'(m1_lo) + 34'($signed({m3_hi, 8'd0})) + 34'(m3_lo)
                + 34'($signed({p1_hi, 8'd0})) + 34'(p1_lo) + 34'($signed({p3_hi, 8'd0})) + 34'(p3_lo);

  always_ff @(posedge cancel_clk) begin
    pred_i <= full_i[33:12];
    pred_q <= full_q[33:12];
  end

  // residual, saturated to +-32,767
  assign diff_i  = 23'($signed(obs9[13:0])) - 23'(pred_i);
  assign diff_q  = 23'($signed(obs9[27:14])) - 23'(pred_q);
  assign over_i  = ~diff_i[22] & (|diff_i[21:15]);
  assign under_i = diff_i[22] & ~((&diff_i[21:15]) & (|diff_i[14:0]));
  assign over_q  = ~diff_q[22] & (|diff_q[21:15]);
  assign under_q = diff_q[22] & ~((&diff_q[21:15]) & (|diff_q[14:0]));

  always_ff @(posedge cancel_clk) begin
    residual[15:0]  <= ({16{over_i}} & 16'h7fff) | ({16{under_i}} & 16'h8001) | ({16{~over_i & ~under_i}} & diff_i[15:0]);
    residual[31:16] <= ({16{over_q}} & 16'h7fff) | ({16{under_q}} & 16'h8001) | ({16{~over_q & ~under_q}} & diff_q[15:0]);
    chips           <= chips9;
  end

  // outputs toward the hit counter and the lanes
  always_ff @(posedge cancel_clk) begin
    hit_addr  <= addr7;
    lane_addr <= hit_addr;
  end

  assign hit_valid  = valid[3];
  assign lane_valid = valid[4];

endmodule
