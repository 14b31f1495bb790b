module dcal_align (
  input  logic        clk,
  input  logic        rst_main_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic [3:0]  delay,
  input  logic [4:0]  bin_shift,
  // drive and observation pins
  input  logic        drv_valid,
  input  logic [1:0]  drv_chain,
  input  logic [63:0] drv_data,
  input  logic        obs_valid,
  input  logic [27:0] obs_data,
  // chips on the probe pins this cycle
  input  logic [15:0] probe_chips,
  // pair, for the capture decision
  output logic        pair_valid,
  output logic [1:0]  pair_chain,
  // pair one cycle later, with its address
  output logic [7:0]  pair_addr,
  output logic [63:0] pair_drive,
  output logic [27:0] pair_obs,
  output logic [11:0] pair_chips
);

  logic        line_clk;
  logic        line_active;
  logic        drive_clk;
  logic        obs_clk;
  logic        obs_delay_clk;
  logic        square_clk;
  logic        pair_clk;
  logic        next_pair;
  logic [15:0] entry_clk;
  logic [15:0] entry_write;
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;

  logic        drv_valid_r;
  logic [1:0]  drv_chain_r;
  logic [63:0] drv_data_r;
  logic        obs_valid_r;
  logic [27:0] obs_data_r;
  logic        obs_valid_d;
  logic [27:0] obs_data_d;

  logic [15:0] chips_d1;
  logic [15:0] chips_d2;
  logic [3:0]  early;
  logic [3:0]  ontime;
  logic [3:0]  late;

  logic [15:0] line_valid;
  logic [77:0] entry [16];
  logic [77:0] sample;
  logic [77:0] tap;
  logic        tap_valid;

  logic [63:0] drive3;
  logic [27:0] obs3;
  logic [11:0] chips3;

  logic signed [7:0]  main_i_hi;
  logic [7:0]         main_i_lo;
  logic signed [7:0]  main_q_hi;
  logic [7:0]         main_q_lo;
  logic [14:0]        i_hh;
  logic signed [16:0] i_hl;
  logic [15:0]        i_ll;
  logic [14:0]        q_hh;
  logic signed [16:0] q_hl;
  logic [15:0]        q_ll;
  logic [32:0]        sum;
  logic [31:0]        envelope;
  logic [31:0]        shifted;

  // drive and observation port registers
  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      drv_valid_r <= 1'b0;
      obs_valid_r <= 1'b0;
      obs_valid_d <= 1'b0;
    end else begin
      drv_valid_r <= drv_valid & open;
      obs_valid_r <= obs_valid & open;
      obs_valid_d <= obs_valid_r;
    end
  end

  // data registers load only with a valid sample and hold otherwise
  dcal_clock_gate u_drive_gate (
    .clk         (clk),
    .enable      (drv_valid & open),
    .test_enable (scan_en),
    .gated_clk   (drive_clk)
  );

  dcal_clock_gate u_obs_gate (
    .clk         (clk),
    .enable      (obs_valid & open),
    .test_enable (scan_en),
    .gated_clk   (obs_clk)
  );

  dcal_clock_gate u_obs_delay_gate (
    .clk         (clk),
    .enable      (obs_valid_r),
    .test_enable (scan_en),
    .gated_clk   (obs_delay_clk)
  );

  always_ff @(posedge drive_clk) begin
    drv_chain_r <= drv_chain;
    drv_data_r  <= drv_data;
  end

  always_ff @(posedge obs_clk) begin
    obs_data_r <= obs_data;
  end

  always_ff @(posedge obs_delay_clk) begin
    obs_data_d <= obs_data_r;
  end

  // chips of the sample's own cycle, the one after and the one before, for the sample's chain
  always_ff @(posedge clk) begin
    chips_d1 <= probe_chips;
    chips_d2 <= chips_d1;
  end

  assign early  = probe_chips[{drv_chain_r, 2'b00} +: 4];
  assign ontime = chips_d1[{drv_chain_r, 2'b00} +: 4];
  assign late   = chips_d2[{drv_chain_r, 2'b00} +: 4];

  // delay line: a circular buffer of 16 entries whose write pointer moves in every cycle in which a shift
  // register would shift, so that entry write_ptr - 1 - k holds the sample of k such cycles ago; only valid
  // samples are written, since the valid bits alone say which entries count
  assign line_active = drv_valid_r | (|line_valid);

  dcal_clock_gate u_gate (
    .clk         (clk),
    .enable      (line_active),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      line_valid <= '0;
      write_ptr  <= 4'd0;
    end else begin
      line_valid <= {line_valid[14:0], drv_valid_r};
      write_ptr  <= write_ptr + 4'd1;
    end
  end

  assign sample = {late[3:2], ontime[3:2], early[3:2], late[1:0], ontime[1:0], early[1:0], drv_chain_r, drv_data_r};

  for (genvar k = 0; k < 16; k++) begin : g_entry
    assign entry_write[k] = drv_valid_r & (write_ptr == 4'(k));

    dcal_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [77:0] word;

    always_ff @(posedge entry_clk[k]) begin
      word <= sample;
    end

    assign entry[k] = word;
  end

  assign read_ptr  = write_ptr - 4'd1 - delay;
  assign tap       = entry[read_ptr];
  assign tap_valid = line_valid[delay];

  // the squares and the pair registers load only for a pair, whose data alone is read downstream
  assign next_pair = tap_valid & obs_valid_d;

  dcal_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (next_pair),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  dcal_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // envelope squares, first stage: bytes of the main drive
  assign main_i_hi = tap[15:8];
  assign main_i_lo = tap[7:0];
  assign main_q_hi = tap[31:24];
  assign main_q_lo = tap[23:16];

  always_ff @(posedge square_clk) begin
    i_hh <= 15'(main_i_hi * main_i_hi);
    i_hl <= main_i_hi * $signed({1'b0, main_i_lo});
    i_ll <= main_i_lo * main_i_lo;
    q_hh <= 15'(main_q_hi * main_q_hi);
    q_hl <= main_q_hi * $signed({1'b0, main_q_lo});
    q_ll <= main_q_lo * main_q_lo;
  end

  // pair
  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= tap_valid & obs_valid_d;
    end
  end

  always_ff @(posedge square_clk) begin
    pair_chain <= tap[65:64];
    drive3     <= tap[63:0];
    chips3     <= tap[77:66];
    obs3       <= obs_data_d;
  end

  // envelope squares, second stage, and the bin
  assign sum      = 33'({i_hh, 16'd0}) + 33'($signed({i_hl, 9'd0})) + 33'(i_ll)
                  + 33'({q_hh, 16'd0}) + 33'($signed({q_hl, 9'd0})) + 33'(q_ll);
  assign envelope = sum[31:0];
  assign shifted  = envelope >> bin_shift;

  always_ff @(posedge pair_clk) begin
    pair_addr  <= {pair_chain, shifted[5:0] | {6{|shifted[31:6]}}};
    pair_drive <= drive3;
    pair_obs   <= obs3;
    pair_chips <= chips3;
  end

endmodule
