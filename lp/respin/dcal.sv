module dcal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drv_valid,
  input  logic [1:0]  drv_chain,
  input  logic [63:0] drv_data,
  output logic        prb_en,
  output logic [15:0] prb_data,
  input  logic        obs_valid,
  input  logic [27:0] obs_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         rst_main_n;
  logic         rst_ring_n;

  // registers
  logic         cfg_loaded;
  logic         cfg_run;
  logic         cfg_hold;
  logic         cfg_probe_en;
  logic [3:0]   cfg_delay;
  logic [4:0]   cfg_bin_shift;
  logic [7:0]   cfg_captures;
  logic [15:0]  cfg_max_length;
  logic [15:0]  cfg_lambda;
  logic [15:0]  cfg_rho_main;
  logic [15:0]  cfg_rho_peak;
  logic [22:0]  cfg_seed;
  logic         cfg_settings_write;
  logic [4:0]   main_status;
  logic [31:0]  stat_drops;
  logic [31:0]  stat_cap_skips;
  logic [31:0]  stat_updates;
  logic [15:0]  stat_update_cycles;
  logic [31:0]  stat_capture_count;
  logic         mem_req;
  logic         mem_write;
  logic [3:0]   mem_macro;
  logic [8:0]   mem_word;
  logic [63:0]  mem_wdata;
  logic         mem_done;
  logic         mem_busy;
  logic [63:0]  mem_rdata;

  // ring node to register file
  logic         reg_req;
  logic         reg_illegal;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic [1:0]   reg_status;
  logic [31:0]  reg_rdata;
  logic         acc_req;
  logic         acc_write;
  logic [3:0]   acc_macro;
  logic [8:0]   acc_word;
  logic [63:0]  acc_wdata;
  logic         acc_done;
  logic [1:0]   acc_status;
  logic [63:0]  acc_rdata;
  logic         drained;
  logic         req_lost;
  logic         error_sent;

  // settings in force
  logic [3:0]   delay;
  logic [4:0]   bin_shift;
  logic [15:0]  rho_main;
  logic [15:0]  rho_peak;
  logic         swept;

  // pair stream
  logic         pair_valid;
  logic [1:0]   pair_chain;
  logic         take;
  logic [7:0]   pair_addr;
  logic [63:0]  pair_drive;
  logic [27:0]  pair_obs;
  logic [11:0]  pair_chips;
  logic         hit_valid;
  logic [7:0]   hit_addr;
  logic         lane_valid;
  logic [7:0]   lane_addr;
  logic [31:0]  residual;
  logic [11:0]  lane_chips;
  logic         accept;
  logic         cap_skip;

  // update engine
  logic         upd_start;
  logic [1:0]   upd_chain;
  logic         upd_done;
  logic         upd_sweep_busy;
  logic         upd_lane_rd_en;
  logic [2:0]   upd_lane_rd_sel;
  logic [7:0]   upd_lane_rd_addr;
  logic         upd_hit_rd_en;
  logic [7:0]   upd_hit_rd_addr;
  logic         upd_clr_en;
  logic [7:0]   upd_clr_addr;
  logic         fw_req;
  logic         fw_write;
  logic [1:0]   fw_macro;
  logic [8:0]   fw_addr;
  logic [63:0]  fw_wdata;
  logic         fw_done;
  logic [63:0]  fw_rdata;
  logic [2:0]   est_en;
  logic [2:0]   est_we;
  logic [26:0]  est_addr;
  logic [191:0] est_wdata;
  logic [191:0] est_rdata;

  // lane and hit ports
  logic         ctl_rd_lane_en;
  logic [2:0]   ctl_rd_lane;
  logic         ctl_rd_hits;
  logic [7:0]   ctl_rd_addr;
  logic [5:0]   ctl_wr_i;
  logic [5:0]   ctl_wr_q;
  logic         ctl_wr_hits;
  logic [7:0]   ctl_wr_addr;
  logic [31:0]  aux_wr_data;
  logic [2:0]   lane_rd_sel;
  logic [5:0]   lane_rd;
  logic [7:0]   lane_rd_addr;
  logic [5:0]   lane_wr_i;
  logic [5:0]   lane_wr_q;
  logic [7:0]   aux_wr_addr;
  logic         hit_rd;
  logic [7:0]   hit_rd_addr;
  logic         hit_wr;
  logic [63:0]  lane_data0;
  logic [63:0]  lane_data1;
  logic [63:0]  lane_data2;
  logic [63:0]  lane_data3;
  logic [63:0]  lane_data4;
  logic [63:0]  lane_data5;
  logic [15:0]  hit_data;
  logic [2:0]   sel_d1;
  logic [2:0]   sel_d2;
  logic [2:0]   sel_d3;
  logic [63:0]  lane_bus;
  logic [15:0]  hit_bus;
  logic         lane_read;
  logic [2:0]   lane_read_d;
  logic [2:0]   hit_read_d;
  logic         select_clk;
  logic         lane_bus_clk;
  logic         hit_bus_clk;

  assign scan_out = 8'd0;

  // resets
  dcal_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_main_n)
  );

  dcal_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  // ring node and registers
  dcal_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_illegal    (reg_illegal),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_macro      (acc_macro),
    .acc_word       (acc_word),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_status     (acc_status),
    .acc_rdata      (acc_rdata),
    .drained        (drained),
    .req_lost       (req_lost),
    .error_sent     (error_sent)
  );

  dcal_regs u_regs (
    .clk                (clk),
    .rst_main_n         (rst_main_n),
    .ring_clk           (ring_clk),
    .rst_ring_n         (rst_ring_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_illegal        (reg_illegal),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_status         (reg_status),
    .reg_rdata          (reg_rdata),
    .acc_req            (acc_req),
    .acc_write          (acc_write),
    .acc_macro          (acc_macro),
    .acc_word           (acc_word),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_status         (acc_status),
    .acc_rdata          (acc_rdata),
    .drained            (drained),
    .req_lost           (req_lost),
    .error_sent         (error_sent),
    .cfg_loaded         (cfg_loaded),
    .cfg_run            (cfg_run),
    .cfg_hold           (cfg_hold),
    .cfg_probe_en       (cfg_probe_en),
    .cfg_delay          (cfg_delay),
    .cfg_bin_shift      (cfg_bin_shift),
    .cfg_captures       (cfg_captures),
    .cfg_max_length     (cfg_max_length),
    .cfg_lambda         (cfg_lambda),
    .cfg_rho_main       (cfg_rho_main),
    .cfg_rho_peak       (cfg_rho_peak),
    .cfg_seed           (cfg_seed),
    .cfg_settings_write (cfg_settings_write),
    .main_status        (main_status),
    .stat_drops         (stat_drops),
    .stat_cap_skips     (stat_cap_skips),
    .stat_updates       (stat_updates),
    .stat_update_cycles (stat_update_cycles),
    .stat_capture_count (stat_capture_count),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_macro          (mem_macro),
    .mem_word           (mem_word),
    .mem_wdata          (mem_wdata),
    .mem_done           (mem_done),
    .mem_busy           (mem_busy),
    .mem_rdata          (mem_rdata)
  );

  // capture control, sweep, clear and memory access
  dcal_ctrl u_ctrl (
    .clk                (clk),
    .rst_main_n         (rst_main_n),
    .scan_en            (scan_en),
    .cfg_loaded         (cfg_loaded),
    .cfg_run            (cfg_run),
    .cfg_hold           (cfg_hold),
    .cfg_delay          (cfg_delay),
    .cfg_bin_shift      (cfg_bin_shift),
    .cfg_captures       (cfg_captures),
    .cfg_max_length     (cfg_max_length),
    .cfg_rho_main       (cfg_rho_main),
    .cfg_rho_peak       (cfg_rho_peak),
    .cfg_settings_write (cfg_settings_write),
    .delay              (delay),
    .bin_shift          (bin_shift),
    .rho_main           (rho_main),
    .rho_peak           (rho_peak),
    .swept              (swept),
    .pair_valid         (pair_valid),
    .pair_chain         (pair_chain),
    .take               (take),
    .cap_skip           (cap_skip),
    .upd_start          (upd_start),
    .upd_chain          (upd_chain),
    .upd_done           (upd_done),
    .upd_sweep_busy     (upd_sweep_busy),
    .aux_rd_lane_en     (ctl_rd_lane_en),
    .aux_rd_lane        (ctl_rd_lane),
    .aux_rd_hits        (ctl_rd_hits),
    .aux_rd_addr        (ctl_rd_addr),
    .aux_wr_i           (ctl_wr_i),
    .aux_wr_q           (ctl_wr_q),
    .aux_wr_hits        (ctl_wr_hits),
    .aux_wr_addr        (ctl_wr_addr),
    .aux_wr_data        (aux_wr_data),
    .lane_rd_data       (lane_bus),
    .hit_rd_data        (hit_bus),
    .fw_req             (fw_req),
    .fw_write           (fw_write),
    .fw_macro           (fw_macro),
    .fw_addr            (fw_addr),
    .fw_wdata           (fw_wdata),
    .fw_done            (fw_done),
    .fw_rdata           (fw_rdata),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_macro          (mem_macro),
    .mem_word           (mem_word),
    .mem_wdata          (mem_wdata),
    .mem_done           (mem_done),
    .mem_busy           (mem_busy),
    .mem_rdata          (mem_rdata),
    .main_status        (main_status),
    .stat_drops         (stat_drops),
    .stat_cap_skips     (stat_cap_skips),
    .stat_updates       (stat_updates),
    .stat_capture_count (stat_capture_count)
  );

  // probe, alignment and canceller
  dcal_probe u_probe (
    .clk        (clk),
    .rst_main_n (rst_main_n),
    .enable     (cfg_probe_en & swept),
    .seed       (cfg_seed),
    .prb_en     (prb_en),
    .prb_data   (prb_data)
  );

  dcal_align u_align (
    .clk         (clk),
    .rst_main_n  (rst_main_n),
    .scan_en     (scan_en),
    .open        (swept),
    .delay       (delay),
    .bin_shift   (bin_shift),
    .drv_valid   (drv_valid),
    .drv_chain   (drv_chain),
    .drv_data    (drv_data),
    .obs_valid   (obs_valid),
    .obs_data    (obs_data),
    .probe_chips (prb_data),
    .pair_valid  (pair_valid),
    .pair_chain  (pair_chain),
    .pair_addr   (pair_addr),
    .pair_drive  (pair_drive),
    .pair_obs    (pair_obs),
    .pair_chips  (pair_chips)
  );

  dcal_cancel u_cancel (
    .clk        (clk),
    .rst_main_n (rst_main_n),
    .scan_en    (scan_en),
    .pair_valid (take),
    .pair_addr  (pair_addr),
    .pair_drive (pair_drive),
    .pair_obs   (pair_obs),
    .pair_chips (pair_chips),
    .est_main   ({est_rdata[47:32], est_rdata[23:8]}),
    .est_peak   ({est_rdata[111:96], est_rdata[87:72]}),
    .hit_valid  (hit_valid),
    .hit_addr   (hit_addr),
    .lane_valid (lane_valid),
    .lane_addr  (lane_addr),
    .residual   (residual),
    .chips      (lane_chips)
  );

  // lane and hit ports: firmware, sweep and clear from the control, reads and clears from the engine
  assign lane_rd_sel  = ctl_rd_lane_en ? ctl_rd_lane : upd_lane_rd_sel;
  assign lane_rd_addr = ctl_rd_lane_en ? ctl_rd_addr : upd_lane_rd_addr;
  assign aux_wr_addr  = upd_clr_en ? upd_clr_addr : ctl_wr_addr;
  assign hit_rd       = ctl_rd_hits | upd_hit_rd_en;
  assign hit_rd_addr  = ctl_rd_hits ? ctl_rd_addr : upd_hit_rd_addr;
  assign hit_wr       = ctl_wr_hits | upd_clr_en;

  always_comb begin
    for (int l = 0; l < 6; l++) begin
      lane_rd[l]   = (ctl_rd_lane_en | upd_lane_rd_en) & (lane_rd_sel == 3'(l));
      lane_wr_i[l] = ctl_wr_i[l] | upd_clr_en;
      lane_wr_q[l] = ctl_wr_q[l] | upd_clr_en;
    end
  end

  // read data bus, four cycles after the read
  assign lane_read = ctl_rd_lane_en | upd_lane_rd_en;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      lane_read_d <= '0;
      hit_read_d  <= '0;
    end else begin
      lane_read_d <= {lane_read_d[1:0], lane_read};
      hit_read_d  <= {hit_read_d[1:0], hit_rd};
    end
  end

  // the bus registers load only for a read of their own, so between reads they keep the last read's value
  dcal_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (lane_read | lane_read_d[0] | lane_read_d[1]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  dcal_clock_gate u_lane_bus_gate (
    .clk         (clk),
    .enable      (lane_read_d[2]),
    .test_enable (scan_en),
    .gated_clk   (lane_bus_clk)
  );

  dcal_clock_gate u_hit_bus_gate (
    .clk         (clk),
    .enable      (hit_read_d[2]),
    .test_enable (scan_en),
    .gated_clk   (hit_bus_clk)
  );

  always_ff @(posedge select_clk) begin
    sel_d1 <= lane_rd_sel;
    sel_d2 <= sel_d1;
    sel_d3 <= sel_d2;
  end

  always_ff @(posedge hit_bus_clk) begin
    hit_bus <= hit_data;
  end

  always_ff @(posedge lane_bus_clk) begin
    if (sel_d3[2]) begin
      lane_bus <= sel_d3[0] ? lane_data5 : lane_data4;
    end else if (sel_d3[1]) begin
      lane_bus <= sel_d3[0] ? lane_data3 : lane_data2;
    end else begin
      lane_bus <= sel_d3[0] ? lane_data1 : lane_data0;
    end
  end

  // lanes and hit counter
  dcal_lane u_lane0 (
    .clk         (clk),
    .rst_main_n  (rst_main_n),
    .scan_en     (scan_en),
    .pair_valid  (lane_valid),
    .pair_addr   (lane_addr),
    .residual    (residual),
    .chip        (lane_chips[1:0]),
    .accept      (accept),
    .aux_rd_en   (lane_rd[0]),
    .aux_rd_addr (lane_rd_addr),
    .aux_wr_i    (lane_wr_i[0]),
    .aux_wr_q    (lane_wr_q[0]),
    .aux_wr_addr (aux_wr_addr),
    .aux_wr_data (aux_wr_data),
    .aux_rd_data (lane_data0)
  );

  dcal_lane u_lane1 (
    .clk         (clk),
    .rst_main_n  (rst_main_n),
    .scan_en     (scan_en),
    .pair_valid  (lane_valid),
    .pair_addr   (lane_addr),
    .residual    (residual),
    .chip        (lane_chips[3:2]),
    .accept      (accept),
    .aux_rd_en   (lane_rd[1]),
    .aux_rd_addr (lane_rd_addr),
    .aux_wr_i    (lane_wr_i[1]),
    .aux_wr_q    (lane_wr_q[1]),
    .aux_wr_addr (aux_wr_addr),
    .aux_wr_data (aux_wr_data),
    .aux_rd_data (lane_data1)
  );

  dcal_lane u_lane2 (
    .clk         (clk),
    .rst_main_n  (rst_main_n),
    .scan_en     (scan_en),
    .pair_valid  (lane_valid),
    .pair_addr   (lane_addr),
    .residual    (residual),
    .chip        (lane_chips[5:4]),
    .accept      (accept),
    .aux_rd_en   (lane_rd[2]),
    .aux_rd_addr (lane_rd_addr),
    .aux_wr_i    (lane_wr_i[2]),
    .aux_wr_q    (lane_wr_q[2]),
    .aux_wr_addr (aux_wr_addr),
    .aux_wr_data (aux_wr_data),
    .aux_rd_data (lane_data2)
  );

  dcal_lane u_lane3 (
    .clk         (clk),
    .rst_main_n  (rst_main_n),
    .scan_en     (scan_en),
    .pair_valid  (lane_valid),
    .pair_addr   (lane_addr),
    .residual    (residual),
    .chip        (lane_chips[7:6]),
    .accept      (accept),
    .aux_rd_en   (lane_rd[3]),
    .aux_rd_addr (lane_rd_addr),
    .aux_wr_i    (lane_wr_i[3]),
    .aux_wr_q    (lane_wr_q[3]),
    .aux_wr_addr (aux_wr_addr),
    .aux_wr_data (aux_wr_data),
    .aux_rd_data (lane_data3)
  );

  dcal_lane u_lane4 (
    .clk         (clk),
    .rst_main_n  (rst_main_n),
    .scan_en     (scan_en),
    .pair_valid  (lane_valid),
    .pair_addr   (lane_addr),
    .residual    (residual),
    .chip        (lane_chips[9:8]),
    .accept      (accept),
    .aux_rd_en   (lane_rd[4]),
    .aux_rd_addr (lane_rd_addr),
    .aux_wr_i    (lane_wr_i[4]),
    .aux_wr_q    (lane_wr_q[4]),
    .aux_wr_addr (aux_wr_addr),
    .aux_wr_data (aux_wr_data),
    .aux_rd_data (lane_data4)
  );

  dcal_lane u_lane5 (
    .clk         (clk),
    .rst_main_n  (rst_main_n),
    .scan_en     (scan_en),
    .pair_valid  (lane_valid),
    .pair_addr   (lane_addr),
    .residual    (residual),
    .chip        (lane_chips[11:10]),
    .accept      (accept),
    .aux_rd_en   (lane_rd[5]),
    .aux_rd_addr (lane_rd_addr),
    .aux_wr_i    (lane_wr_i[5]),
    .aux_wr_q    (lane_wr_q[5]),
    .aux_wr_addr (aux_wr_addr),
    .aux_wr_data (aux_wr_data),
    .aux_rd_data (lane_data5)
  );

  dcal_hits u_hits (
    .clk         (clk),
    .rst_main_n  (rst_main_n),
    .scan_en     (scan_en),
    .pair_valid  (hit_valid),
    .pair_addr   (hit_addr),
    .accept      (accept),
    .skip        (cap_skip),
    .aux_rd_en   (hit_rd),
    .aux_rd_addr (hit_rd_addr),
    .aux_wr_en   (hit_wr),
    .aux_wr_addr (aux_wr_addr),
    .aux_wr_data (aux_wr_data[15:0]),
    .aux_rd_data (hit_data)
  );

  // update engine and estimate macros
  dcal_update u_update (
    .clk            (clk),
    .rst_main_n     (rst_main_n),
    .scan_en        (scan_en),
    .start          (upd_start),
    .chain          (upd_chain),
    .lambda         (cfg_lambda),
    .rho_main       (rho_main),
    .rho_peak       (rho_peak),
    .busy           (),
    .done           (upd_done),
    .last_cycles    (stat_update_cycles),
    .sweep_busy     (upd_sweep_busy),
    .lane_rd_en     (upd_lane_rd_en),
    .lane_rd_sel    (upd_lane_rd_sel),
    .lane_rd_addr   (upd_lane_rd_addr),
    .lane_rd_data   (lane_bus),
    .hit_rd_en      (upd_hit_rd_en),
    .hit_rd_addr    (upd_hit_rd_addr),
    .hit_rd_data    (hit_bus),
    .clr_en         (upd_clr_en),
    .clr_addr       (upd_clr_addr),
    .cancel_rd_en   (take),
    .cancel_rd_addr (pair_addr),
    .fw_req         (fw_req),
    .fw_write       (fw_write),
    .fw_macro       (fw_macro),
    .fw_addr        (fw_addr),
    .fw_wdata       (fw_wdata),
    .fw_done        (fw_done),
    .fw_rdata       (fw_rdata),
    .est_en         (est_en),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_wdata      (est_wdata),
    .est_rdata      (est_rdata)
  );

  dcal_sram_1p_512x64 u_est0 (
    .clk        (clk),
    .enable     (est_en[0]),
    .write_en   (est_we[0]),
    .addr       (est_addr[8:0]),
    .write_data (est_wdata[63:0]),
    .read_data  (est_rdata[63:0])
  );

  dcal_sram_1p_512x64 u_est1 (
    .clk        (clk),
    .enable     (est_en[1]),
    .write_en   (est_we[1]),
    .addr       (est_addr[17:9]),
    .write_data (est_wdata[127:64]),
    .read_data  (est_rdata[127:64])
  );

  dcal_sram_1p_512x64 u_est2 (
    .clk        (clk),
    .enable     (est_en[2]),
    .write_en   (est_we[2]),
    .addr       (est_addr[26:18]),
    .write_data (est_wdata[191:128]),
    .read_data  (est_rdata[191:128])
  );

endmodule
