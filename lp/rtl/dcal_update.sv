module dcal_update (
  input  logic         clk,
  input  logic         rst_main_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   chain,
  input  logic [15:0]  lambda,
  input  logic [15:0]  rho_main,
  input  logic [15:0]  rho_peak,
  output logic         busy,
  output logic         done,
  output logic [15:0]  last_cycles,
  output logic         sweep_busy,
  output logic         lane_rd_en,
  output logic [2:0]   lane_rd_sel,
  output logic [7:0]   lane_rd_addr,
  input  logic [63:0]  lane_rd_data,
  output logic         hit_rd_en,
  output logic [7:0]   hit_rd_addr,
  input  logic [15:0]  hit_rd_data,
  output logic         clr_en,
  output logic [7:0]   clr_addr,
  input  logic         cancel_rd_en,
  input  logic [7:0]   cancel_rd_addr,
  input  logic         fw_req,
  input  logic         fw_write,
  input  logic [1:0]   fw_macro,
  input  logic [8:0]   fw_addr,
  input  logic [63:0]  fw_wdata,
  output logic         fw_done,
  output logic [63:0]  fw_rdata,
  output logic [2:0]   est_en,
  output logic [2:0]   est_we,
  output logic [26:0]  est_addr,
  output logic [191:0] est_wdata,
  input  logic [191:0] est_rdata
);

  // one bin enters every 16 cycles, the last write of bin 63 is in cycle 1047
  localparam logic [10:0] LastCycle = 11'd1047;

  function automatic logic [5:0] bit_length(input logic [47:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  logic        engine_clk;
  logic        start_clk;
  logic        count_clk;
  logic        main_clk;
  logic        peak_clk;
  logic        weight_clk;
  logic        hold_clk;
  logic        divider_clk;
  logic [2:0]  capture_clk;
  logic        divider_run;
  logic [63:0] write_data [3];

  logic [10:0] cycle;
  logic [3:0]  phase;
  logic [6:0]  period;
  logic [2:0]  stage_valid;
  logic [5:0]  stage_bin [3];

  logic [1:0]  chain_q;
  logic [15:0] lambda_q;
  logic [15:0] rho_main_q;
  logic [15:0] rho_peak_q;

  logic [9:0]  sweep_count;
  logic        sweep_load;

  logic [1:0]  fw_stage;
  logic [1:0]  fw_macro_q;

  logic [2:0]  engine_en;
  logic [2:0]  engine_we;
  logic [2:0]  engine_high;
  logic [1:0]  engine_stage [3];
  logic [2:0]  read_issue;
  logic [2:0]  read_visible;
  logic [2:0]  read_return;
  logic [15:0] weight_field [3];

  logic [63:0] capture [3];
  logic [47:0] hold_main;
  logic [47:0] hold_peak;

  logic [15:0] count_q;
  logic [7:0]  exponent_q;
  logic        zero_old_q;

  logic [31:0] mul0_a;
  logic [15:0] mul0_b;
  logic [47:0] mul0_product;
  logic [23:0] mul1_a;
  logic [24:0] mul1_product;
  logic [31:0] lane_q_hold;
  logic [23:0] estimate_q_hold;
  logic [47:0] estimate_source;

  logic        no_weight;
  logic        shift_product;
  logic [7:0]  align_shift;
  logic [40:0] align_operand;
  logic [40:0] align_other;
  logic [40:0] sum_q;
  logic        sum_scaled_q;

  logic [5:0]  sum_length;
  logic [9:0]  new_exponent;
  logic [22:0] sum_normalized;
  logic [30:0] weight_q;
  logic        keep_q;
  logic        zero_weight_q;

  logic [23:0] divider_rem;
  logic [17:0] divider_quotient;
  logic [23:0] divider_start;
  logic [24:0] divider_try1;
  logic [23:0] divider_rem1;
  logic [24:0] divider_try2;
  logic [23:0] divider_rem2;
  logic        divider_bit1;
  logic        divider_bit2;

  logic [40:0] norm_input;
  logic [5:0]  norm_length;
  logic [5:0]  norm_shift;
  logic [15:0] norm_mantissa;
  logic [9:0]  norm_amount_full;
  logic [5:0]  norm_amount;
  logic [15:0] weight_coef;
  logic [5:0]  weight_amount;
  logic [15:0] main_coef;
  logic [5:0]  main_amount;
  logic [15:0] peak_coef;
  logic [5:0]  peak_amount;

  logic [30:0] weight_out;
  logic        keep_out;
  logic        zero_out;

  logic [5:0]  gain_amount;
  logic [26:0] gain_shifted;
  logic [5:0]  gain_length;
  logic [26:0] gain_term;
  logic [24:0] decay_term;
  logic [26:0] gain_term_q;
  logic [24:0] decay_term_q;
  logic [23:0] old_pipe1;
  logic [23:0] old_pipe2;
  logic [27:0] sum_new;
  logic [23:0] result;
  logic [23:0] result_q;
  logic [23:0] result_prev;
  logic [2:0]  en_next;
  logic [2:0]  we_next;
  logic [8:0]  addr_next [3];

  // clock gates
  dcal_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // register groups loaded once a bin, in one phase each
  dcal_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  dcal_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (busy && (phase == 4'd5)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  dcal_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (busy && (phase == 4'd6)),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dcal_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (busy && (phase == 4'd7)),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  dcal_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (busy && (phase == 4'd9)),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  dcal_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (busy && (phase == 4'd13)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  dcal_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_run),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  for (genvar m = 0; m < 3; m++) begin : g_capture
    dcal_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_return[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[m])
    );

    logic [63:0] word;

    // read data goes straight into this register
    always_ff @(posedge capture_clk[m]) begin
      word <= est_rdata[64*m +: 64];
    end

    assign capture[m] = word;
  end

  // schedule
  assign phase = cycle[3:0];
  assign period = cycle[10:4];
  assign done = busy && (cycle == LastCycle);

  assign stage_valid[0] = busy && (period <= 7'd63);
  assign stage_valid[1] = busy && (period >= 7'd1) && (period <= 7'd64);
  assign stage_valid[2] = busy && (period >= 7'd2) && (period <= 7'd65);
  assign stage_bin[0] = period[5:0];
  assign stage_bin[1] = period[5:0] - 6'd1;
  assign stage_bin[2] = period[5:0] - 6'd2;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      busy <= 1'b0;
      cycle <= '0;
      last_cycles <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        cycle <= '0;
      end else if (done) begin
        busy <= 1'b0;
        last_cycles <= 16'(cycle) + 16'd1;
      end else if (busy) begin
        cycle <= cycle + 11'd1;
      end
    end
  end

  always_ff @(posedge start_clk) begin
    chain_q <= chain;
    lambda_q <= lambda;
    rho_main_q <= rho_main;
    rho_peak_q <= rho_peak;
  end

  // initial sweep
  assign sweep_load = sweep_busy && !sweep_count[9];

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      sweep_count <= '0;
      sweep_busy <= 1'b1;
    end else begin
      if (sweep_load) begin
        sweep_count <= sweep_count + 10'd1;
      end
      if (sweep_count[9]) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // lane, hit and clear requests
  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      lane_rd_en <= 1'b0;
      hit_rd_en <= 1'b0;
      clr_en <= 1'b0;
    end else begin
      lane_rd_en <= stage_valid[1] && !phase[0] && (phase >= 4'd2) && (phase <= 4'd12);
      hit_rd_en <= stage_valid[0] && (phase == 4'd0);
      clr_en <= stage_valid[2] && (phase == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    lane_rd_addr <= {chain_q, stage_bin[1]};
    hit_rd_addr <= {chain_q, stage_bin[0]};
    clr_addr <= {chain_q, stage_bin[2]};
    case (phase)
      4'd2: lane_rd_sel <= 3'd1;
      4'd4: lane_rd_sel <= 3'd0;
      4'd6: lane_rd_sel <= 3'd2;
      4'd8: lane_rd_sel <= 3'd4;
      4'd10: lane_rd_sel <= 3'd3;
      default: lane_rd_sel <= 3'd5;
    endcase
  end

  // estimate accesses of the engine: est0 and est1 on-time reads first, then
  // each lane's early or late word is read just before its multiplies
  always_comb begin
    engine_en = '0;
    engine_we = '0;
    engine_high = '0;
    engine_stage[0] = 2'd1;
    engine_stage[1] = 2'd1;
    engine_stage[2] = 2'd2;
    case (phase)
      4'd0: begin
        engine_en[2] = 1'b1;
        engine_we[2] = 1'b1;
      end
      4'd2: begin
        engine_en[1] = 1'b1;
        engine_we[1] = 1'b1;
        engine_stage[1] = 2'd2;
      end
      4'd3: begin
        engine_en[0] = 1'b1;
        engine_en[1] = 1'b1;
        engine_stage[0] = 2'd0;
        engine_stage[1] = 2'd0;
      end
      4'd4: begin
        engine_en[1] = 1'b1;
        engine_we[1] = 1'b1;
        engine_high[1] = 1'b1;
        engine_stage[1] = 2'd2;
      end
      4'd6: begin
        engine_en[0] = 1'b1;
        engine_high[0] = 1'b1;
        engine_en[2] = 1'b1;
        engine_we[2] = 1'b1;
        engine_high[2] = 1'b1;
      end
      4'd8: begin
        engine_en[2] = 1'b1;
        engine_stage[2] = 2'd1;
      end
      4'd12: begin
        engine_en[0] = 1'b1;
        engine_we[0] = 1'b1;
        engine_en[1] = 1'b1;
        engine_high[1] = 1'b1;
      end
      4'd14: begin
        engine_en[0] = 1'b1;
        engine_we[0] = 1'b1;
        engine_high[0] = 1'b1;
        engine_en[2] = 1'b1;
        engine_high[2] = 1'b1;
        engine_stage[2] = 2'd1;
      end
      default: begin
      end
    endcase
  end

  assign weight_field[0] = {1'b0, weight_out[30:16]};
  assign weight_field[1] = weight_out[15:0];
  assign weight_field[2] = 16'd0;

  // the users never overlap, so the three macros share one write word
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      if (sweep_busy) begin
        write_data[m] = '0;
      end else if (busy) begin
        write_data[m] = {weight_field[m], result_q, result_prev};
      end else begin
        write_data[m] = fw_wdata;
      end
    end
  end

  // macro pins, in the order sweep, engine, firmware, canceller
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      if (sweep_load) begin
        en_next[m] = 1'b1;
        we_next[m] = 1'b1;
        addr_next[m] = sweep_count[8:0];
      end else if (engine_en[m] && stage_valid[engine_stage[m]]) begin
        en_next[m] = 1'b1;
        we_next[m] = engine_we[m];
        addr_next[m] = {engine_high[m], chain_q, stage_bin[engine_stage[m]]};
      end else if (fw_req && (fw_macro == 2'(m))) begin
        en_next[m] = 1'b1;
        we_next[m] = fw_write;
        addr_next[m] = fw_addr;
      end else begin
        en_next[m] = cancel_rd_en && (m < 2);
        we_next[m] = 1'b0;
        addr_next[m] = {1'b0, cancel_rd_addr};
      end
    end
  end

  always_ff @(posedge clk) begin
    est_en <= en_next;
    est_we <= we_next;
  end

  // a macro reads its address only while enabled and its data only while writing, so both hold otherwise
  for (genvar m = 0; m < 3; m++) begin : g_pins
    logic        address_clk;
    logic        data_clk;
    logic [8:0]  address;
    logic [63:0] data;

    dcal_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (en_next[m]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    dcal_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (we_next[m]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= addr_next[m];
    end

    always_ff @(posedge data_clk) begin
      data <= write_data[m];
    end

    assign est_addr[9*m +: 9]    = address;
    assign est_wdata[64*m +: 64] = data;
  end

  // capture clocks run only for engine and firmware reads
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      read_issue[m] = !sweep_load
                      && ((engine_en[m] && !engine_we[m] && stage_valid[engine_stage[m]])
                          || (fw_req && !fw_write && (fw_macro == 2'(m))));
    end
  end

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      read_visible <= '0;
      read_return <= '0;
      fw_stage <= '0;
      fw_done <= 1'b0;
    end else begin
      read_visible <= read_issue;
      read_return <= read_visible;
      fw_stage <= {fw_stage[0], fw_req};
      fw_done <= fw_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fw_req) begin
      fw_macro_q <= fw_macro;
    end
  end

  always_comb begin
    if (fw_macro_q == 2'd0) begin
      fw_rdata = capture[0];
    end else if (fw_macro_q == 2'd1) begin
      fw_rdata = capture[1];
    end else begin
      fw_rdata = capture[2];
    end
  end

  // old weight, hit count and on-time estimates
  always_ff @(posedge count_clk) begin
    count_q <= hit_rd_data;
  end

  always_ff @(posedge main_clk) begin
    exponent_q <= capture[0][62:55];
    zero_old_q <= (capture[0][62:55] == 8'd0);
  end

  always_ff @(posedge peak_clk) begin
    hold_main <= capture[0][47:0];
  end

  always_ff @(posedge hold_clk) begin
    hold_peak <= capture[1][47:0];
  end

  // multiplier operands: weight scaling, the three coefficients, then two
  // cycles per lane (I on odd phases, Q on even)
  always_comb begin
    case (phase)
      4'd7: estimate_source = hold_main;
      4'd9: estimate_source = capture[0][47:0];
      4'd11: estimate_source = capture[2][47:0];
      4'd13: estimate_source = hold_peak;
      4'd15: estimate_source = capture[1][47:0];
      default: estimate_source = capture[2][47:0];
    endcase
  end

  always_ff @(posedge engine_clk) begin
    lane_q_hold <= lane_rd_data[63:32];
    estimate_q_hold <= estimate_source[47:24];
    mul1_a <= phase[0] ? estimate_source[23:0] : estimate_q_hold;

    case (phase)
      4'd3, 4'd4, 4'd5: mul0_a <= 32'(divider_quotient);
      4'd6: mul0_a <= (capture[0][62:55] == 8'd0) ? 32'd0 : {8'd0, 1'b1, capture[0][54:48], capture[1][63:48]};
      default: mul0_a <= phase[0] ? lane_rd_data[31:0] : lane_q_hold;
    endcase

    case (phase)
      4'd3: mul0_b <= count_q;
      4'd4: mul0_b <= rho_main_q;
      4'd5: mul0_b <= rho_peak_q;
      4'd6: mul0_b <= lambda_q;
      4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12: mul0_b <= main_coef;
      default: mul0_b <= peak_coef;
    endcase

    mul0_product <= 48'($signed(mul0_a) * $signed({1'b0, mul0_b}));
    mul1_product <= 25'(40'($signed(mul1_a) * $signed({1'b0, weight_coef})) >>> 15);
  end

  // new weight: lambda * W_old / 2^16 + n, both aligned to one grid, then
  // truncated to binary32; below 2^-23 only the product has bits, and a
  // carry from there cannot reach the kept bits because n is an integer
  assign no_weight = zero_old_q || (lambda_q == 16'd0);
  assign shift_product = no_weight || ((exponent_q < 8'd143) && (count_q != 16'd0));

  always_comb begin
    if (shift_product) begin
      align_operand = {1'b0, mul0_product[39:0]};
      align_other = {2'b0, count_q, 23'd0};
      align_shift = 8'd143 - exponent_q;
    end else begin
      align_operand = {2'b0, count_q, 23'd0};
      align_other = {1'b0, mul0_product[39:0]};
      align_shift = exponent_q - 8'd143;
    end
  end

  always_ff @(posedge engine_clk) begin
    sum_q <= (align_operand >> align_shift) + align_other;
    sum_scaled_q <= !shift_product;
  end

  assign sum_length = bit_length(48'(sum_q));
  assign sum_normalized = 23'(sum_q >> (sum_length - 6'd24));
  assign new_exponent = sum_scaled_q ? (10'(sum_length) + 10'(exponent_q) - 10'd40) : (10'(sum_length) + 10'd103);

  always_ff @(posedge weight_clk) begin
    if ((sum_length == 6'd0) || $signed(new_exponent) <= 0) begin
      weight_q <= '0;
    end else begin
      weight_q <= {new_exponent[7:0], sum_normalized};
    end
    keep_q <= (count_q == 16'd0);
    zero_weight_q <= zero_old_q;
  end

  // reciprocal 2^40 / m, two quotient bits a cycle over phases 10 to 2
  assign divider_start = (phase == 4'd10) ? 24'h400000 : divider_rem;
  assign divider_try1 = {divider_start, 1'b0} - {1'b0, 1'b1, weight_q[22:0]};
  assign divider_bit1 = !divider_try1[24];
  assign divider_rem1 = divider_bit1 ? divider_try1[23:0] : {divider_start[22:0], 1'b0};
  assign divider_try2 = {divider_rem1, 1'b0} - {1'b0, 1'b1, weight_q[22:0]};
  assign divider_bit2 = !divider_try2[24];
  assign divider_rem2 = divider_bit2 ? divider_try2[23:0] : {divider_rem1[22:0], 1'b0};

  assign divider_run = busy && ((phase >= 4'd10) || (phase <= 4'd2));

  always_ff @(posedge divider_clk) begin
    divider_rem <= divider_rem2;
    divider_quotient <= {divider_quotient[15:0], divider_bit1, divider_bit2};
  end

  // coefficients: norm(2 n R) in phase 5 with its shift k - s - 15, and
  // norm(16 P R) in phases 6 and 7 with k - s + 3; n <= W_new bounds the
  // first shift to 15 or more, so the low 15 product bits never reach the
  // decay term
  assign norm_input = (phase == 4'd5) ? {6'd0, mul0_product[33:0], 1'b0} : {3'd0, mul0_product[33:0], 4'd0};
  assign norm_length = bit_length(48'(norm_input));
  assign norm_shift = (norm_length > 6'd16) ? (norm_length - 6'd16) : 6'd0;
  assign norm_mantissa = 16'(norm_input >> norm_shift);
  assign norm_amount_full = 10'(weight_q[30:23]) - ((phase == 4'd5) ? 10'd124 : 10'd106) - 10'(norm_shift);
  assign norm_amount = (norm_amount_full > 10'd63) ? 6'd63 : norm_amount_full[5:0];

  always_ff @(posedge count_clk) begin
    weight_coef <= norm_mantissa;
    weight_amount <= norm_amount;
  end

  always_ff @(posedge main_clk) begin
    main_coef <= norm_mantissa;
    main_amount <= norm_amount;
    weight_out <= weight_q;
    keep_out <= keep_q;
    zero_out <= zero_weight_q;
  end

  always_ff @(posedge peak_clk) begin
    peak_coef <= norm_mantissa;
    peak_amount <= norm_amount;
  end

  // terms of the estimate update
  assign gain_amount = ((phase >= 4'd9) && (phase <= 4'd14)) ? main_amount : peak_amount;
  assign gain_shifted = 27'($signed({mul0_product, 3'd0}) >>> gain_amount);
  assign gain_length = bit_length(mul0_product ^ {48{mul0_product[47]}});

  // the shifted product fits 27 bits unless it needs more than 23 + amount
  always_comb begin
    if (7'(gain_length) > 7'(gain_amount) + 7'd23) begin
      gain_term = {mul0_product[47], {26{!mul0_product[47]}}};
    end else begin
      gain_term = gain_shifted;
    end
  end

  assign decay_term = $signed(mul1_product) >>> weight_amount;

  always_ff @(posedge engine_clk) begin
    gain_term_q <= gain_term;
    decay_term_q <= decay_term;
    old_pipe1 <= mul1_a;
    old_pipe2 <= old_pipe1;
  end

  always_comb begin
    if (zero_out) begin
      sum_new = 28'($signed(gain_term_q));
    end else begin
      sum_new = 28'($signed(old_pipe2)) + 28'($signed(gain_term_q)) - 28'($signed(decay_term_q));
    end
    if (keep_out) begin
      result = old_pipe2;
    end else if (sum_new[27:23] == {5{sum_new[27]}}) begin
      result = sum_new[23:0];
    end else begin
      result = {sum_new[27], {23{!sum_new[27]}}};
    end
  end

  always_ff @(posedge engine_clk) begin
    result_q <= result;
    result_prev <= result_q;
  end

endmodule
