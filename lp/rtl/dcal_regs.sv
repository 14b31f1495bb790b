module dcal_regs (
  input  logic        clk,
  input  logic        rst_main_n,
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_illegal,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [3:0]  acc_macro,
  input  logic [8:0]  acc_word,
  input  logic [63:0] acc_wdata,
  output logic        acc_done,
  output logic [1:0]  acc_status,
  output logic [63:0] acc_rdata,
  output logic        drained,
  input  logic        req_lost,
  input  logic        error_sent,
  output logic        cfg_loaded,
  output logic        cfg_run,
  output logic        cfg_hold,
  output logic        cfg_probe_en,
  output logic [3:0]  cfg_delay,
  output logic [4:0]  cfg_bin_shift,
  output logic [7:0]  cfg_captures,
  output logic [15:0] cfg_max_length,
  output logic [15:0] cfg_lambda,
  output logic [15:0] cfg_rho_main,
  output logic [15:0] cfg_rho_peak,
  output logic [22:0] cfg_seed,
  output logic        cfg_settings_write,
  input  logic [4:0]  main_status,
  input  logic [31:0] stat_drops,
  input  logic [31:0] stat_cap_skips,
  input  logic [31:0] stat_updates,
  input  logic [15:0] stat_update_cycles,
  input  logic [31:0] stat_capture_count,
  output logic        mem_req,
  output logic        mem_write,
  output logic [3:0]  mem_macro,
  output logic [8:0]  mem_word,
  output logic [63:0] mem_wdata,
  input  logic        mem_done,
  input  logic        mem_busy,
  input  logic [63:0] mem_rdata
);

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] RETRY = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  // register numbers carried by the configuration crossing
  localparam logic [3:0] MARKER = 4'd0;
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] DELAY = 4'd3;
  localparam logic [3:0] BIN_SHIFT = 4'd4;
  localparam logic [3:0] CAPTURES = 4'd5;
  localparam logic [3:0] MAX_LENGTH = 4'd6;
  localparam logic [3:0] LAMBDA = 4'd7;
  localparam logic [3:0] RHO_MAIN = 4'd8;
  localparam logic [3:0] RHO_PEAK = 4'd9;
  localparam logic [3:0] SEED = 4'd10;

  localparam logic [2:0] CTRL_RESET = 3'd0;
  localparam logic [3:0] DELAY_RESET = 4'd0;
  localparam logic [4:0] BIN_SHIFT_RESET = 5'd0;
  localparam logic [7:0] CAPTURES_RESET = 8'd1;
  localparam logic [15:0] MAX_LENGTH_RESET = 16'h0000;
  localparam logic [15:0] LAMBDA_RESET = 16'hF000;
  localparam logic [15:0] RHO_RESET = 16'h0200;
  localparam logic [22:0] SEED_RESET = 23'd1;

  // copies of the other domain's reset
  logic main_ready;
  logic main_in_reset;
  logic ring_ready;

  dcal_sync #(.STAGES(2)) u_main_reset_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (rst_main_n),
    .q     (main_ready)
  );

  dcal_sync #(.STAGES(2)) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_main_n),
    .d     (rst_ring_n),
    .q     (ring_ready)
  );

  assign main_in_reset = !main_ready;

  // toggle synchronizers
  // four stages against the two of the reset copies, so the clear from a reset
  // always arrives before a toggle that the reset has changed
  logic cfg_req;
  logic cfg_req_seen;
  logic cfg_ack;
  logic cfg_ack_seen;
  logic acc_toggle;
  logic acc_toggle_seen;
  logic acc_ack;
  logic acc_ack_seen;
  logic stat_req;
  logic stat_req_seen;
  logic stat_ack;
  logic stat_ack_seen;

  dcal_sync #(.STAGES(4)) u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_main_n),
    .d     (cfg_req),
    .q     (cfg_req_seen)
  );

  dcal_sync #(.STAGES(4)) u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  dcal_sync #(.STAGES(4)) u_acc_req_sync (
    .clk   (clk),
    .rst_n (rst_main_n),
    .d     (acc_toggle),
    .q     (acc_toggle_seen)
  );

  dcal_sync #(.STAGES(4)) u_acc_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (acc_ack),
    .q     (acc_ack_seen)
  );

  dcal_sync #(.STAGES(4)) u_stat_req_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (stat_req),
    .q     (stat_req_seen)
  );

  dcal_sync #(.STAGES(4)) u_stat_ack_sync (
    .clk   (clk),
    .rst_n (rst_main_n),
    .d     (stat_ack),
    .q     (stat_ack_seen)
  );

  // ring copies of the registers
  logic [2:0]  copy_ctrl;
  logic [3:0]  copy_delay;
  logic [4:0]  copy_bin_shift;
  logic [7:0]  copy_captures;
  logic [15:0] copy_max_length;
  logic [15:0] copy_lambda;
  logic [15:0] copy_rho_main;
  logic [15:0] copy_rho_peak;
  logic [22:0] copy_seed;
  logic [31:0] copy_scratch;
  logic [15:0] ring_lost;
  logic        error_seen;
  logic        loaded;

  // ring copies of the status
  logic [4:0]  st_bits;
  logic [31:0] st_drops;
  logic [31:0] st_cap_skips;
  logic [31:0] st_updates;
  logic [15:0] st_update_cycles;
  logic [31:0] st_capture_count;
  logic [6:0]  status_bits;

  // masked at once, as the copies are cleared a cycle after the main reset is seen
  assign status_bits = {main_ready, st_bits, loaded} & {7{main_ready}};
  assign drained = status_bits[1];

  // register decode, shared by requests and the resend
  logic        resend;
  logic [3:0]  resend_index;
  logic [4:0]  index;
  logic        known;
  logic        main_reg;
  logic        scratch_reg;
  logic [31:0] width_mask;
  logic [31:0] value;

  assign index = reg_req ? reg_addr[4:0] : {1'b0, resend_index};

  always_comb begin
    known = 1'b1;
    main_reg = 1'b0;
    scratch_reg = 1'b0;
    width_mask = 32'd0;
    value = 32'd0;
    case (index)
      5'h00: value = 32'hDCA10101;
      5'h01: begin
        main_reg = 1'b1;
        width_mask = 32'h0000_0007;
        value = {29'd0, copy_ctrl};
      end
      5'h02: value = {25'd0, status_bits};
      5'h03: begin
        main_reg = 1'b1;
        width_mask = 32'h0000_000F;
        value = {28'd0, copy_delay};
      end
      5'h04: begin
        main_reg = 1'b1;
        width_mask = 32'h0000_001F;
        value = {27'd0, copy_bin_shift};
      end
      5'h05: begin
        main_reg = 1'b1;
        width_mask = 32'h0000_00FF;
        value = {24'd0, copy_captures};
      end
      5'h06: begin
        main_reg = 1'b1;
        width_mask = 32'h0000_FFFF;
        value = {16'd0, copy_max_length};
      end
      5'h07: begin
        main_reg = 1'b1;
        width_mask = 32'h0000_FFFF;
        value = {16'd0, copy_lambda};
      end
      5'h08: begin
        main_reg = 1'b1;
        width_mask = 32'h0000_FFFF;
        value = {16'd0, copy_rho_main};
      end
      5'h09: begin
        main_reg = 1'b1;
        width_mask = 32'h0000_FFFF;
        value = {16'd0, copy_rho_peak};
      end
      5'h0A: begin
        main_reg = 1'b1;
        width_mask = 32'h007F_FFFF;
        value = {9'd0, copy_seed};
      end
      5'h0B: begin
        scratch_reg = 1'b1;
        width_mask = 32'hFFFF_FFFF;
        value = copy_scratch;
      end
      5'h10: value = st_drops;
      5'h11: value = st_cap_skips;
      5'h12: value = st_updates;
      5'h13: value = {16'd0, st_update_cycles};
      5'h14: value = {15'd0, error_seen, ring_lost};
      5'h15: value = st_capture_count;
      default: known = 1'b0;
    endcase
  end

  logic refused;
  logic write_main;
  logic blocked;
  logic fw_start;
  logic resend_start;
  logic cfg_start;
  logic cfg_wait;
  logic cfg_acked;
  logic cfg_finished;
  logic fw_over;
  logic [3:0] next_index;

  assign refused = reg_illegal
                 | (reg_addr[15:5] != 11'd0)
                 | !known
                 | (reg_write & !(main_reg | scratch_reg))
                 | (reg_write & ((reg_wdata & ~width_mask) != 32'd0));
  assign write_main = reg_write & main_reg & !refused;
  assign blocked = main_in_reset | resend;
  assign fw_start = reg_req & write_main & !blocked;
  assign resend_start = !reg_req & resend & !cfg_wait & !main_in_reset;
  assign cfg_start = fw_start | resend_start;
  assign cfg_acked = cfg_ack_seen == cfg_req;
  assign cfg_finished = cfg_wait & cfg_acked & main_ready;
  assign fw_over = cfg_wait & !resend & (main_in_reset | cfg_acked);
  assign next_index = (resend_index == CTRL) ? DELAY : ((resend_index == SEED) ? MARKER : resend_index + 4'd1);

  // configuration transfer and resend
  logic [3:0]  cfg_index_held;
  logic [22:0] cfg_value_held;

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      cfg_req <= 1'b0;
      cfg_wait <= 1'b0;
      resend <= 1'b1;
      resend_index <= CTRL;
      loaded <= 1'b0;
    end else if (main_in_reset) begin
      cfg_req <= 1'b0;
      cfg_wait <= 1'b0;
      resend <= 1'b1;
      resend_index <= CTRL;
      loaded <= 1'b0;
    end else if (cfg_start) begin
      cfg_req <= !cfg_req;
      cfg_wait <= 1'b1;
    end else if (cfg_finished & resend) begin
      cfg_wait <= 1'b0;
      resend_index <= next_index;
      resend <= resend_index != MARKER;
      loaded <= resend_index == MARKER;
    end else if (cfg_finished) begin
      cfg_wait <= 1'b0;
    end
  end

  logic cfg_clk;

  dcal_clock_gate u_cfg_gate (
    .clk         (ring_clk),
    .enable      (cfg_start),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // held data take no reset, and a reset of this side holds main_ready low and so their gate shut, which keeps
  // them stable for a write that the main side may still take
  always_ff @(posedge cfg_clk) begin
    cfg_index_held <= reg_req ? reg_addr[3:0] : resend_index;
    cfg_value_held <= reg_req ? reg_wdata[22:0] : value[22:0];
  end

  // answers to register requests
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      reg_done <= 1'b0;
      reg_status <= OK;
    end else begin
      reg_done <= (reg_req & !fw_start) | fw_over;
      if (reg_req) begin
        reg_status <= refused ? ERROR : ((write_main & blocked) ? RETRY : OK);
      end else if (fw_over) begin
        reg_status <= main_in_reset ? RETRY : OK;
      end
    end
  end

  logic read_clk;

  dcal_clock_gate u_read_gate (
    .clk         (ring_clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= (reg_write | refused) ? 32'd0 : value;
  end

  // ring copies change when the main domain has taken the value
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      copy_ctrl <= CTRL_RESET;
      copy_delay <= DELAY_RESET;
      copy_bin_shift <= BIN_SHIFT_RESET;
      copy_captures <= CAPTURES_RESET;
      copy_max_length <= MAX_LENGTH_RESET;
      copy_lambda <= LAMBDA_RESET;
      copy_rho_main <= RHO_RESET;
      copy_rho_peak <= RHO_RESET;
      copy_seed <= SEED_RESET;
    end else if (cfg_finished) begin
      case (cfg_index_held)
        CTRL: copy_ctrl <= cfg_value_held[2:0];
        DELAY: copy_delay <= cfg_value_held[3:0];
        BIN_SHIFT: copy_bin_shift <= cfg_value_held[4:0];
        CAPTURES: copy_captures <= cfg_value_held[7:0];
        MAX_LENGTH: copy_max_length <= cfg_value_held[15:0];
        LAMBDA: copy_lambda <= cfg_value_held[15:0];
        RHO_MAIN: copy_rho_main <= cfg_value_held[15:0];
        RHO_PEAK: copy_rho_peak <= cfg_value_held[15:0];
        SEED: copy_seed <= cfg_value_held;
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      copy_scratch <= 32'd0;
      ring_lost <= 16'd0;
    end else begin
      if (reg_req & reg_write & scratch_reg & !refused) begin
        copy_scratch <= reg_wdata;
      end
      if (req_lost & (ring_lost != 16'hFFFF)) begin
        ring_lost <= ring_lost + 16'd1;
      end
    end
  end

  // an error placed in the cycle of the clearing read sets the bit again
  logic lost_read;

  assign lost_read = reg_req & !reg_write & !refused & (index == 5'h14);

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      error_seen <= 1'b0;
    end else if (error_sent) begin
      error_seen <= 1'b1;
    end else if (lost_read) begin
      error_seen <= 1'b0;
    end
  end

  // status from the main domain
  logic stat_new;
  logic status_clk;

  assign stat_new = stat_req_seen != stat_ack;

  dcal_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (stat_new | main_in_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req_seen & main_ready;
    end
  end

  logic [4:0]  snap_bits;
  logic [31:0] snap_drops;
  logic [31:0] snap_cap_skips;
  logic [31:0] snap_updates;
  logic [15:0] snap_update_cycles;
  logic [31:0] snap_capture_count;

  always_ff @(posedge status_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      st_bits <= 5'd0;
      st_drops <= 32'd0;
      st_cap_skips <= 32'd0;
      st_updates <= 32'd0;
      st_update_cycles <= 16'd0;
      st_capture_count <= 32'd0;
    end else if (main_in_reset) begin
      st_bits <= 5'd0;
      st_drops <= 32'd0;
      st_cap_skips <= 32'd0;
      st_updates <= 32'd0;
      st_update_cycles <= 16'd0;
      st_capture_count <= 32'd0;
    end else begin
      st_bits <= snap_bits;
      st_drops <= snap_drops;
      st_cap_skips <= snap_cap_skips;
      st_updates <= snap_updates;
      st_update_cycles <= snap_update_cycles;
      st_capture_count <= snap_capture_count;
    end
  end

  // memory requests, ring side
  logic        acc_wait;
  logic        acc_acked;
  logic        send_clk;
  logic        return_clk;
  logic        acc_write_held;
  logic [3:0]  acc_macro_held;
  logic [8:0]  acc_word_held;
  logic [63:0] acc_wdata_held;
  logic        ret_busy;
  logic [63:0] ret_rdata;

  assign acc_acked = acc_ack_seen == acc_toggle;

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      acc_toggle <= 1'b0;
      acc_wait <= 1'b0;
      acc_done <= 1'b0;
      acc_status <= OK;
    end else begin
      acc_done <= acc_wait & (main_in_reset | acc_acked);
      if (main_in_reset) begin
        acc_toggle <= 1'b0;
        acc_wait <= 1'b0;
      end else if (acc_req) begin
        acc_toggle <= !acc_toggle;
        acc_wait <= 1'b1;
      end else if (acc_acked) begin
        acc_wait <= 1'b0;
      end
      if (acc_wait & main_in_reset) begin
        acc_status <= RETRY;
      end else if (acc_wait & acc_acked) begin
        acc_status <= ret_busy ? BUSY : OK;
      end
    end
  end

  dcal_clock_gate u_send_gate (
    .clk         (ring_clk),
    .enable      (acc_req),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    acc_write_held <= acc_write;
    acc_macro_held <= acc_macro;
    acc_word_held <= acc_word;
    acc_wdata_held <= acc_wdata;
  end

  dcal_clock_gate u_return_gate (
    .clk         (ring_clk),
    .enable      (acc_wait & acc_acked & main_ready),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    acc_rdata <= ret_rdata;
  end

  // main side configuration
  logic ring_in_reset;
  logic cfg_arrived;

  assign ring_in_reset = !ring_ready;
  assign cfg_arrived = (cfg_req_seen != cfg_ack) & ring_ready;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      cfg_ack <= 1'b0;
      cfg_settings_write <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_seen & ring_ready;
      cfg_settings_write <= cfg_arrived
                          & ((cfg_index_held == DELAY)
                           | (cfg_index_held == BIN_SHIFT)
                           | (cfg_index_held == RHO_MAIN)
                           | (cfg_index_held == RHO_PEAK));
    end
  end

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      cfg_loaded <= 1'b0;
    end else if (ring_in_reset) begin
      cfg_loaded <= 1'b0;
    end else if (cfg_arrived & (cfg_index_held == MARKER)) begin
      cfg_loaded <= 1'b1;
    end
  end

  // the settings change only when a write arrives, so gating keeps them exactly as they were
  logic settings_clk;

  dcal_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (cfg_arrived),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      {cfg_probe_en, cfg_hold, cfg_run} <= CTRL_RESET;
      cfg_delay <= DELAY_RESET;
      cfg_bin_shift <= BIN_SHIFT_RESET;
      cfg_captures <= CAPTURES_RESET;
      cfg_max_length <= MAX_LENGTH_RESET;
      cfg_lambda <= LAMBDA_RESET;
      cfg_rho_main <= RHO_RESET;
      cfg_rho_peak <= RHO_RESET;
      cfg_seed <= SEED_RESET;
    end else if (cfg_arrived) begin
      case (cfg_index_held)
        CTRL: {cfg_probe_en, cfg_hold, cfg_run} <= cfg_value_held[2:0];
        DELAY: cfg_delay <= cfg_value_held[3:0];
        BIN_SHIFT: cfg_bin_shift <= cfg_value_held[4:0];
        CAPTURES: cfg_captures <= cfg_value_held[7:0];
        MAX_LENGTH: cfg_max_length <= cfg_value_held[15:0];
        LAMBDA: cfg_lambda <= cfg_value_held[15:0];
        RHO_MAIN: cfg_rho_main <= cfg_value_held[15:0];
        RHO_PEAK: cfg_rho_peak <= cfg_value_held[15:0];
        SEED: cfg_seed <= cfg_value_held;
        default: ;
      endcase
    end
  end

  // main side memory requests
  logic acc_pending;
  logic acc_arrived;
  logic command_clk;
  logic answer_clk;

  assign acc_arrived = (acc_toggle_seen != acc_ack) & !acc_pending & ring_ready;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      acc_ack <= 1'b0;
      acc_pending <= 1'b0;
      mem_req <= 1'b0;
    end else begin
      mem_req <= acc_arrived;
      if (ring_in_reset) begin
        acc_ack <= 1'b0;
        acc_pending <= 1'b0;
      end else if (acc_arrived) begin
        acc_pending <= 1'b1;
      end else if (acc_pending & mem_done) begin
        acc_pending <= 1'b0;
        acc_ack <= !acc_ack;
      end
    end
  end

  dcal_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (acc_arrived),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    mem_write <= acc_write_held;
    mem_macro <= acc_macro_held;
    mem_word <= acc_word_held;
    mem_wdata <= acc_wdata_held;
  end

  dcal_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (acc_pending & mem_done & ring_ready),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ret_busy <= mem_busy;
    ret_rdata <= mem_rdata;
  end

  // main side status
  logic stat_idle;
  logic snap_clk;

  assign stat_idle = stat_ack_seen == stat_req;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      stat_req <= 1'b0;
    end else if (ring_in_reset) begin
      stat_req <= 1'b0;
    end else if (stat_idle) begin
      stat_req <= !stat_req;
    end
  end

  dcal_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (stat_idle & ring_ready),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_bits <= main_status;
    snap_drops <= stat_drops;
    snap_cap_skips <= stat_cap_skips;
    snap_updates <= stat_updates;
    snap_update_cycles <= stat_update_cycles;
    snap_capture_count <= stat_capture_count;
  end

endmodule
