`timescale 1ns/1ps

module random_tb;
  localparam realtime CLK_PERIOD = 8.70ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime RING_START = 3.1ns;
  localparam realtime EDGE_MARGIN = 0.3ns;
  localparam int RESET_MIN_RING = 8;
  localparam int RESET_MAX_RING = 24;
  localparam logic [3:0] NODE = 4'd3;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        drv_valid = 1'b0;
  logic [1:0]  drv_chain = '0;
  logic [63:0] drv_data = '0;
  logic        obs_valid = 1'b0;
  logic [27:0] obs_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         prb_en;
  wire  [15:0] prb_data;
  wire         ring_out_valid;
  wire  [63:0] ring_out_data;
  wire  [7:0]  scan_out;

  dcal dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .drv_valid      (drv_valid),
    .drv_chain      (drv_chain),
    .drv_data       (drv_data),
    .obs_valid      (obs_valid),
    .obs_data       (obs_data),
    .prb_en         (prb_en),
    .prb_data       (prb_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #RING_START;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  int unsigned seed;
  int          cycles;
  bit          traffic = 1'b0;

  // every process draws from a generator of its own, so each one is seeded from +seed at its first step
  bit drive_seeded = 1'b0;
  bit ring_seeded = 1'b0;

  // drive and observation in bursts on one chain, so that captures last long enough to end in updates
  int          burst_left = 0;
  int          drive_pct = 0;
  bit [1:0]    chain = '0;
  logic [15:0] drive_scale = '0;

  function automatic logic [15:0] sample(logic [15:0] scale);
    return 16'($signed(16'($urandom)) >>> scale);
  endfunction

  always @(negedge clk) begin
    if (!drive_seeded) begin
      void'($urandom(seed + 1));
      drive_seeded = 1'b1;
    end
    if (burst_left == 0) begin
      burst_left = $urandom_range(400, 1);
      drive_pct = $urandom_range(1, 0) != 0 ? 100 : $urandom_range(99, 50);
      chain = 2'($urandom);
      drive_scale = 16'($urandom_range(8, 0));
    end
    burst_left--;
    drv_valid <= traffic && $urandom_range(99, 0) < drive_pct;
    drv_chain <= $urandom_range(99, 0) < 3 ? 2'($urandom) : chain;
    drv_data <= {sample(drive_scale), sample(drive_scale), sample(drive_scale), sample(drive_scale)};
    obs_valid <= traffic && $urandom_range(99, 0) < (drive_pct + 100) / 2;
    obs_data <= 28'($urandom);
    scan_in <= 8'($urandom);
  end

  // requests to this node over the listed registers and the memories, and foreign flits. The tag tells the
  // class of a request in its answer, and 0xFF marks a response passing round
  localparam logic [15:0] LISTED [18] = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006,
                                          16'h0007, 16'h0008, 16'h0009, 16'h000A, 16'h000B, 16'h0010, 16'h0011,
                                          16'h0012, 16'h0013, 16'h0014, 16'h0015};
  localparam logic [15:0] WRITABLE [11] = '{16'h0001, 16'h0001, 16'h0001, 16'h0001, 16'h0001, 16'h0005, 16'h0006,
                                            16'h0007, 16'h000A, 16'h000B, 16'h0003};
  localparam logic [15:0] SETTINGS [4] = '{16'h0003, 16'h0004, 16'h0008, 16'h0009};
  localparam logic [7:0] PASSING_TAG = 8'hFF;

  function automatic logic [63:0] flit(logic [3:0] node, logic resp, logic [2:0] op, logic [7:0] tag,
                                       logic [15:0] address, logic [31:0] data);
    return {node, resp, op, tag, address, data};
  endfunction

  // CTRL mostly follows a phase of capture or of hold, in which memory requests can be served
  bit hold_phase = 1'b0;

  function automatic logic [31:0] register_value(logic [15:0] address);
    int pick;
    pick = $urandom_range(99, 0);
    case (address)
      16'h0001: begin
        if (pick < 85) return hold_phase ? 32'h7 : 32'h5;
        if (pick < 90) return 32'h1;
        return 32'($urandom_range(7, 0));
      end
      16'h0003: return 32'($urandom_range(15, 0));
      16'h0004: return 32'($urandom_range(31, 16));
      16'h0005: return pick < 80 ? 32'($urandom_range(8, 1)) : 32'($urandom_range(255, 0));
      16'h0006: return pick < 80 ? 32'($urandom_range(300, 8)) : 32'($urandom_range(65535, 0));
      16'h0007: return pick < 50 ? 32'hF000 : 32'($urandom_range(65535, 0));
      16'h0008, 16'h0009: return 32'($urandom_range(1024, 64));
      16'h000A: return $urandom & 32'h007F_FFFF;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [63:0] ring_request();
    logic [15:0] address;
    logic [31:0] value;
    logic [7:0]  tag;
    int pick;
    pick = $urandom_range(99, 0);
    tag = {1'b0, 7'($urandom)};
    if (hold_phase) pick = pick < 40 ? pick + 70 : pick - 40;
    if (pick < 30) return flit(NODE, 0, 3'd0, tag, LISTED[$urandom_range(17, 0)], 32'd0);
    if (pick < 65) begin
      // settings writes start a drain and a clear, so they are kept rare
      address = $urandom_range(15, 0) == 0 ? SETTINGS[$urandom_range(3, 0)] : WRITABLE[$urandom_range(10, 0)];
      value = register_value(address);
      if ($urandom_range(49, 0) == 0) value = $urandom;
      return flit(NODE, 0, 3'd1, tag, address, value);
    end
    if (pick < 70) return flit(NODE, 0, 3'd0, tag, 16'($urandom_range(31, 0)), 32'd0);
    tag = {2'b10, 6'($urandom)};
    if (pick < 84) begin
      address = {4'($urandom_range(15, 0)), 2'd0, 10'($urandom)};
      if (address[15:12] < 4'd13) address[9:8] = 2'd0;
      if ($urandom_range(19, 0) == 0) address = 16'($urandom);
      return flit(NODE, 0, 3'($urandom_range(3, 2)), tag, address, $urandom);
    end
    tag = {2'b11, 5'($urandom), 1'b0};
    if (pick < 86) return flit(NODE, 0, 3'($urandom_range(7, 4)), tag, 16'($urandom), $urandom);
    if (pick < 93) return flit(4'($urandom_range(15, 4)), 1'($urandom), 3'($urandom), 8'($urandom), 16'($urandom), $urandom);
    return flit(NODE, 1, 3'($urandom), PASSING_TAG, 16'($urandom), $urandom);
  endfunction

  int ring_pct = 40;

  always @(negedge ring_clk) begin
    if (!ring_seeded) begin
      void'($urandom(seed + 2));
      ring_seeded = 1'b1;
    end
    if ($urandom_range(199, 0) == 0) ring_pct = $urandom_range(90, 5);
    if ($urandom_range(299, 0) == 0) hold_phase = !hold_phase;
    if (traffic && $urandom_range(99, 0) < ring_pct) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_request();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {$urandom, $urandom};
    end
  end

  // resets of each domain at random times, never at a clock edge, where the two copies could sample the pin
  // on different sides of its change
  function automatic realtime clear_of_edges(realtime wanted);
    realtime at;
    realtime phase;
    at = wanted;
    for (int tries = 0; tries < 8; tries++) begin
      phase = at - CLK_PERIOD / 2 * $floor(at / (CLK_PERIOD / 2));
      if (phase < EDGE_MARGIN || phase > CLK_PERIOD / 2 - EDGE_MARGIN) begin
        at += EDGE_MARGIN;
        continue;
      end
      phase = at - RING_START - RING_PERIOD / 2 * $floor((at - RING_START) / (RING_PERIOD / 2));
      if (phase < EDGE_MARGIN || phase > RING_PERIOD / 2 - EDGE_MARGIN) begin
        at += EDGE_MARGIN;
        continue;
      end
      break;
    end
    return at;
  endfunction

  task automatic wait_until(realtime at);
    if (at > $realtime) #(at - $realtime);
  endtask

  task automatic pulse(bit ring);
    realtime length;
    length = RING_PERIOD * $urandom_range(RESET_MAX_RING, RESET_MIN_RING) + 1.0ns * $urandom_range(39, 0);
    wait_until(clear_of_edges($realtime + 1.0ns * $urandom_range(40, 0)));
    if (ring) ring_rst_n = 1'b0;
    else rst_n = 1'b0;
    wait_until(clear_of_edges($realtime + length));
    if (ring) ring_rst_n = 1'b1;
    else rst_n = 1'b1;
  endtask

  int main_resets = 0;
  int ring_resets = 0;

  task automatic random_resets(int gap_cycles);
    int pick;
    forever begin
      #(CLK_PERIOD * $urandom_range(2 * gap_cycles, gap_cycles / 4));
      pick = $urandom_range(2, 0);
      if (pick == 0) begin
        main_resets++;
        pulse(1'b0);
      end else if (pick == 1) begin
        ring_resets++;
        pulse(1'b1);
      end else begin
        main_resets++;
        ring_resets++;
        fork
          pulse(1'b0);
          pulse(1'b1);
        join
      end
    end
  endtask

  // what the run reached, counted on metal revision 1's copy and at the ports
  int probe_cycles = 0;
  int pairs_taken = 0;
  int updates = 0;
  int register_answers [4] = '{default: 0};
  int memory_answers [4] = '{default: 0};

  always @(posedge clk) begin
    if (prb_en === 1'b1) probe_cycles++;
    if (dut.u_ref.take === 1'b1) pairs_taken++;
    if (dut.u_ref.upd_done === 1'b1) updates++;
  end

  // pair reads of metal revision 1's first lane by the nearest earlier pair in the same bin, one to four
  // reads back, and the lane accesses of the control while drained
  int         same_bin [5] = '{default: 0};
  bit         recent_valid [4] = '{default: 1'b0};
  logic [7:0] recent_addr [4];
  int         lane_reads = 0;
  int         lane_writes = 0;

  always @(posedge clk) begin
    bit found;
    found = 1'b0;
    if (dut.u_ref.u_lane0.valid[0] === 1'b1) begin
      for (int distance = 1; distance <= 4; distance++) begin
        if (!found && recent_valid[distance - 1] && recent_addr[distance - 1] === dut.u_ref.u_lane0.rd_addr) begin
          same_bin[distance]++;
          found = 1'b1;
        end
      end
    end
    for (int back = 3; back > 0; back--) begin
      recent_valid[back] = recent_valid[back - 1];
      recent_addr[back] = recent_addr[back - 1];
    end
    recent_valid[0] = dut.u_ref.u_lane0.valid[0] === 1'b1;
    recent_addr[0] = dut.u_ref.u_lane0.rd_addr;
    if (dut.u_ref.ctl_rd_lane_en === 1'b1) lane_reads++;
    if ((|dut.u_ref.ctl_wr_i) === 1'b1 || (|dut.u_ref.ctl_wr_q) === 1'b1) lane_writes++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[63:59] == {NODE, 1'b1} && ring_out_data[55:48] != PASSING_TAG) begin
      if (ring_out_data[55]) memory_answers[ring_out_data[57:56]]++;
      else register_answers[ring_out_data[57:56]]++;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    void'($urandom(seed));

    // both resets for their shortest time from the start, then traffic with random resets
    #(RING_PERIOD * RESET_MIN_RING);
    wait_until(clear_of_edges($realtime));
    ring_rst_n = 1'b1;
    wait_until(clear_of_edges($realtime + 1.0ns * $urandom_range(40, 1)));
    rst_n = 1'b1;
    traffic = 1'b1;
    fork
      random_resets(cycles / 10);
    join_none
    repeat (cycles) @(posedge clk);
    disable fork;
    traffic = 1'b0;
    wait_until(clear_of_edges($realtime));
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge ring_clk);

    $display("random traffic seed %0d: %0d clk cycles, %0d main and %0d ring resets, prb_en in %0d cycles",
             seed, cycles, main_resets, ring_resets, probe_cycles);
    $display("random traffic seed %0d: %0d pairs taken, %0d updates", seed, pairs_taken, updates);
    $display("random traffic seed %0d: register answers ok %0d, retry %0d, busy %0d, error %0d", seed,
             register_answers[0], register_answers[1], register_answers[2], register_answers[3]);
    $display("random traffic seed %0d: memory answers ok %0d, retry %0d, busy %0d, error %0d", seed,
             memory_answers[0], memory_answers[1], memory_answers[2], memory_answers[3]);
    $display("random traffic seed %0d: pairs in the bin of a pair 1, 2, 3 and 4 reads back %0d, %0d, %0d and %0d", seed,
             same_bin[1], same_bin[2], same_bin[3], same_bin[4]);
    $display("random traffic seed %0d: lane reads by firmware %0d, lane writes of the control (firmware, sweep, clears) %0d",
             seed, lane_reads, lane_writes);
    if (same_bin[1] == 0 || same_bin[2] == 0 || same_bin[3] == 0 || same_bin[4] == 0 || lane_reads == 0)
      $fatal(1, "random traffic seed %0d: no pair in a bin of one of the four before it, or no lane read by firmware", seed);
    if (probe_cycles == 0 || pairs_taken == 0 || updates == 0 || register_answers[0] == 0 || memory_answers[0] == 0
        || main_resets == 0 || ring_resets == 0)
      $fatal(1, "random traffic seed %0d: probes, captures, updates, answers or resets never happened, so the run says little", seed);
    $display("random traffic seed %0d: probes, captures, updates, answers and resets seen", seed);
    $finish;
  end

endmodule
