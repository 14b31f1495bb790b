module dcal_ctrl (
  input  logic        clk,
  input  logic        rst_main_n,
  // registers
  input  logic        cfg_loaded,
  input  logic        cfg_run,
  input  logic        cfg_hold,
  input  logic [3:0]  cfg_delay,
  input  logic [4:0]  cfg_bin_shift,
  input  logic [7:0]  cfg_captures,
  input  logic [15:0] cfg_max_length,
  input  logic [15:0] cfg_rho_main,
  input  logic [15:0] cfg_rho_peak,
  input  logic        cfg_settings_write,
  // settings in force
  output logic [3:0]  delay,
  output logic [4:0]  bin_shift,
  output logic [15:0] rho_main,
  output logic [15:0] rho_peak,
  output logic        swept,
  // pairs
  input  logic        pair_valid,
  input  logic [1:0]  pair_chain,
  output logic        take,
  input  logic        cap_skip,
  // update engine
  output logic        upd_start,
  output logic [1:0]  upd_chain,
  input  logic        upd_done,
  input  logic        upd_sweep_busy,
  // lanes and hit memory
  output logic        aux_rd_lane_en,
  output logic [2:0]  aux_rd_lane,
  output logic        aux_rd_hits,
  output logic [7:0]  aux_rd_addr,
  output logic [5:0]  aux_wr_i,
  output logic [5:0]  aux_wr_q,
  output logic        aux_wr_hits,
  output logic [7:0]  aux_wr_addr,
  output logic [31:0] aux_wr_data,
  input  logic [63:0] lane_rd_data,
  input  logic [15:0] hit_rd_data,
  // estimate macros through the update engine
  output logic        fw_req,
  output logic        fw_write,
  output logic [1:0]  fw_macro,
  output logic [8:0]  fw_addr,
  output logic [63:0] fw_wdata,
  input  logic        fw_done,
  input  logic [63:0] fw_rdata,
  // memory requests from the ring
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [3:0]  mem_macro,
  input  logic [8:0]  mem_word,
  input  logic [63:0] mem_wdata,
  output logic        mem_done,
  output logic        mem_busy,
  output logic [63:0] mem_rdata,
  // status
  output logic [4:0]  main_status,
  output logic [31:0] stat_drops,
  output logic [31:0] stat_cap_skips,
  output logic [31:0] stat_updates,
  output logic [31:0] stat_capture_count
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    DRAIN,
    UPDATE,
    CLEAR
  } state_t;

  state_t      state;
  logic [7:0]  word;
  logic [4:0]  drain_count;
  logic        zeroing;
  logic        drain_end;
  logic        update_end;
  logic        update_start;
  logic        apply;

  logic        active;
  logic [1:0]  cap_chain;
  logic [15:0] length;
  logic [7:0]  count [4];
  logic [3:0]  reach;
  logic        update_due;
  logic        settings_pending;

  logic        run_ok;
  logic        quiet;
  logic        work;
  logic        drained;
  logic        extend;
  logic        last_extend;
  logic        open_new;
  logic        last_open;
  logic        end_current;
  logic        end_opened;
  logic        due_current;
  logic        due_opened;
  logic        drop;

  logic        serve;
  logic        lane_access;
  logic        hits_access;
  logic        est_access;
  logic        reading;
  logic        read_hits;
  logic        read_q;
  logic [2:0]  read_wait;
  logic        est_wait;
  logic        mem_active;
  logic [5:0]  write_i;
  logic [5:0]  write_q;
  logic        write_hits;
  logic [7:0]  access_addr;

  // capture decision
  assign run_ok = cfg_run & ~cfg_hold & cfg_loaded;
  assign quiet  = swept & (state == IDLE) & ~settings_pending & ~update_due & ~mem_active;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      reach[c] = (cfg_captures != 8'd0) & ({1'b0, count[c]} + 9'd1 >= {1'b0, cfg_captures});
    end
  end

  assign extend      = active & pair_valid & run_ok & (pair_chain == cap_chain);
  assign last_extend = {1'b0, length} + 17'd1 >= {cfg_max_length == 16'd0, cfg_max_length};
  assign end_current = active & (~extend | last_extend);
  assign due_current = end_current & reach[cap_chain];
  assign open_new    = pair_valid & ~extend & run_ok & quiet & ~due_current;
  assign last_open   = cfg_max_length == 16'd1;
  assign end_opened  = open_new & last_open;
  assign due_opened  = end_opened & reach[pair_chain];
  assign drop        = pair_valid & ~extend & ~open_new;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      take      <= 1'b0;
      active    <= 1'b0;
      cap_chain <= 2'd0;
      length    <= 16'd0;
    end else begin
      take   <= extend | open_new;
      active <= (extend & ~last_extend) | (open_new & ~last_open);
      if (open_new) begin
        cap_chain <= pair_chain;
        length    <= 16'd1;
      end else if (extend) begin
        length <= length + 16'd1;
      end
    end
  end

  // capture counts and the update that they make due
  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      for (int c = 0; c < 4; c++) begin
        count[c] <= 8'd0;
      end
      update_due <= 1'b0;
      upd_chain  <= 2'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (apply || (update_end && upd_chain == 2'(c))) begin
          count[c] <= 8'd0;
        end else if ((end_current && cap_chain == 2'(c)) || (end_opened && pair_chain == 2'(c))) begin
          count[c] <= count[c] + 8'd1;
        end
      end
      if (due_current) begin
        update_due <= 1'b1;
        upd_chain  <= cap_chain;
      end else if (due_opened) begin
        update_due <= 1'b1;
        upd_chain  <= pair_chain;
      end else if (update_end) begin
        update_due <= 1'b0;
      end
    end
  end

  // sweep, drain, update and clear
  assign work    = (update_due & ~cfg_hold) | (settings_pending & ~update_due);
  assign zeroing = (state == SWEEP) | (state == CLEAR);
  assign drain_end    = (state == DRAIN) & (drain_count == 5'd1);
  assign update_end   = (state == UPDATE) & upd_done;
  assign update_start = drain_end & update_due & ~cfg_hold;
  assign apply        = settings_pending & ((drain_end & ~update_due) | update_end);

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      state            <= SWEEP;
      word             <= 8'd0;
      drain_count      <= 5'd0;
      upd_start        <= 1'b0;
      settings_pending <= 1'b0;
    end else begin
      upd_start        <= 1'b0;
      settings_pending <= cfg_settings_write | (settings_pending & ~apply);
      if (extend | open_new) begin
        drain_count <= 5'd16;
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end
      word <= zeroing ? word + 8'd1 : 8'd0;
      case (state)
        SWEEP, CLEAR: begin
          if (word == 8'd255) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (work && !active && !mem_active) begin
            state       <= DRAIN;
            drain_count <= 5'd16;
          end
        end
        DRAIN: begin
          if (update_start) begin
            state     <= UPDATE;
            upd_start <= 1'b1;
          end else if (drain_end) begin
            state <= apply ? CLEAR : IDLE;
          end
        end
        UPDATE: begin
          if (update_end) begin
            state <= apply ? CLEAR : IDLE;
          end
        end
      endcase
    end
  end

  // settings in force, taken together with the clear
  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      delay     <= 4'd0;
      bin_shift <= 5'd0;
      rho_main  <= 16'h0200;
      rho_peak  <= 16'h0200;
      swept     <= 1'b0;
    end else begin
      if (apply) begin
        delay     <= cfg_delay;
        bin_shift <= cfg_bin_shift;
        rho_main  <= cfg_rho_main;
        rho_peak  <= cfg_rho_peak;
      end
      swept <= (state != SWEEP) & ~upd_sweep_busy;
    end
  end

  // status and counters
  assign drained = cfg_hold & ~active & (state == IDLE) & (drain_count == 5'd0) & swept & ~work;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      main_status    <= 5'd0;
      stat_drops     <= 32'd0;
      stat_cap_skips <= 32'd0;
      stat_updates   <= 32'd0;
    end else begin
      main_status[4] <= active;
      main_status[3] <= settings_pending | (state == CLEAR);
      main_status[2] <= (state == SWEEP) | upd_sweep_busy;
      main_status[1] <= (state == DRAIN && update_due) || state == UPDATE;
      main_status[0] <= drained;
      if (drop && stat_drops != 32'hffff_ffff) begin
        stat_drops <= stat_drops + 32'd1;
      end
      if (cap_skip && stat_cap_skips != 32'hffff_ffff) begin
        stat_cap_skips <= stat_cap_skips + 32'd1;
      end
      if (update_end) begin
        stat_updates <= stat_updates + 32'd1;
      end
    end
  end

  assign stat_capture_count = {count[3], count[2], count[1], count[0]};

  // memory requests, served only while drained
  assign serve       = mem_req & drained;
  assign lane_access = ~(mem_macro[3] & mem_macro[2]);
  assign hits_access = mem_macro == 4'd12;
  assign est_access  = mem_macro[3] & mem_macro[2] & (mem_macro[1] | mem_macro[0]);
  assign mem_active  = reading | est_wait;

  assign fw_req   = serve & est_access;
  assign fw_write = mem_write;
  assign fw_macro = mem_macro[1:0] - 2'd1;
  assign fw_addr  = mem_word;
  assign fw_wdata = mem_wdata;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      aux_rd_lane_en <= 1'b0;
      aux_rd_hits    <= 1'b0;
      write_i        <= 6'd0;
      write_q        <= 6'd0;
      write_hits     <= 1'b0;
      reading        <= 1'b0;
      read_wait      <= 3'd0;
      est_wait       <= 1'b0;
      mem_done       <= 1'b0;
      mem_busy       <= 1'b0;
    end else begin
      aux_rd_lane_en <= serve & lane_access & ~mem_write;
      aux_rd_hits    <= serve & hits_access & ~mem_write;
      for (int l = 0; l < 6; l++) begin
        write_i[l] <= serve & mem_write & lane_access & (mem_macro == 4'(2 * l));
        write_q[l] <= serve & mem_write & lane_access & (mem_macro == 4'(2 * l + 1));
      end
      write_hits <= serve & mem_write & hits_access;
      mem_busy   <= mem_req & ~drained;
      mem_done   <= (mem_req & ~drained) | (serve & mem_write & ~est_access) | (reading & read_wait == 3'd0) | (est_wait & fw_done);
      if (serve & ~mem_write & ~est_access) begin
        reading   <= 1'b1;
        read_wait <= 3'd4;
      end else if (read_wait != 3'd0) begin
        read_wait <= read_wait - 3'd1;
      end else begin
        reading <= 1'b0;
      end
      est_wait <= fw_req | (est_wait & ~fw_done);
    end
  end

  always_ff @(posedge clk) begin
    if (mem_req) begin
      aux_rd_lane <= mem_macro[3:1];
      access_addr <= mem_word[7:0];
      read_hits   <= hits_access;
      read_q      <= mem_macro[0];
    end
    aux_wr_data <= (serve & mem_write) ? mem_wdata[31:0] : 32'd0;
    if (reading && read_wait == 3'd0) begin
      mem_rdata <= read_hits ? {48'd0, hit_rd_data} : {32'd0, read_q ? lane_rd_data[63:32] : lane_rd_data[31:0]};
    end else if (est_wait && fw_done) begin
      mem_rdata <= fw_rdata;
    end
  end

  // lane and hit ports: the sweep and the clear write zero everywhere
  assign aux_rd_addr = access_addr;
  assign aux_wr_i    = {6{zeroing}} | write_i;
  assign aux_wr_q    = {6{zeroing}} | write_q;
  assign aux_wr_hits = zeroing | write_hits;
  assign aux_wr_addr = zeroing ? word : access_addr;

endmodule
