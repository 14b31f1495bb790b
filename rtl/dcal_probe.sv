module dcal_probe (
  input  logic        clk,
  input  logic        rst_main_n,
  input  logic        enable,
  input  logic [22:0] seed,
  output logic        prb_en,
  output logic [15:0] prb_data
);

  logic [22:0] state;
  logic [2:0]  walsh;
  logic        bit0;
  logic        bit1;
  logic [7:0]  code;

  // PRBS-23 advanced two steps a cycle
  assign bit0 = state[22] ^ state[17];
  assign bit1 = state[21] ^ state[16];

  // Walsh code of each branch at this cycle's position
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      code[i] = ^(3'(i) & walsh);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      state <= {state[20:0], bit0, bit1};
      walsh <= walsh + 3'd1;
    end else begin
      state <= seed;
      walsh <= 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      prb_en   <= 1'b0;
      prb_data <= '0;
    end else begin
      prb_en <= enable;
      for (int i = 0; i < 8; i++) begin
        prb_data[2*i]   <= enable & (bit0 ^ code[i]);
        prb_data[2*i+1] <= enable & (bit1 ^ code[i]);
      end
    end
  end

endmodule
