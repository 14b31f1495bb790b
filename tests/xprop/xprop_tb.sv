`timescale 1ns/1ps

module xprop_tb;
  localparam realtime CLK_HALF = 4.35ns;
  localparam realtime RING_HALF = 20ns;
  localparam int RESET_RING_PERIODS = 8;
  localparam int SETTLE_PERIODS = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 2000;
  localparam int SHOWN_UNKNOWNS = 8;
  localparam logic [3:0] NODE = 4'd3;
  localparam logic [7:0] PASSING_TAG = 8'h06;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        drv_valid = 1'b0;
  logic [1:0]  drv_chain;
  logic [63:0] drv_data;
  logic        obs_valid = 1'b0;
  logic [27:0] obs_data;
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data;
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

  // asynchronous clocks
  initial forever #CLK_HALF clk = ~clk;
  initial begin
    #3ns;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // data pins are left unknown while their valid is low, unless +known_idle is given
  bit idle_unknown;
  bit traffic;
  initial idle_unknown = !$test$plusargs("known_idle");

  // drive and observation samples
  always @(negedge clk) begin
    drv_valid <= traffic && $urandom_range(0, 1) != 0;
    drv_chain <= 2'($urandom);
    drv_data <= {$urandom, $urandom};
    obs_valid <= traffic && $urandom_range(0, 2) != 0;
    obs_data <= 28'($urandom);
  end

  always @(negedge clk) begin
    #1ns;
    if (idle_unknown && !drv_valid) begin
      drv_chain <= 'x;
      drv_data <= 'x;
    end
    if (idle_unknown && !obs_valid) obs_data <= 'x;
  end

  // ring flits: requests to this node, flits for other nodes, and responses passing round
  function automatic logic [63:0] flit(logic [3:0] node, logic resp, logic [2:0] op, logic [7:0] tag,
                                       logic [15:0] address, logic [31:0] data);
    return {node, resp, op, tag, address, data};
  endfunction

  logic [63:0] requests [$];
  int          ring_period;

  initial begin
    requests = '{
      flit(NODE, 0, 0, 8'h01, 16'h0000, 0),
      flit(NODE, 0, 1, 8'h02, 16'h0001, 32'h5),
      flit(4'd5, 0, 1, 8'h03, 16'h0001, 32'h1),
      flit(NODE, 0, 0, 8'h04, 16'h0002, 0),
      flit(NODE, 0, 1, 8'h05, 16'h000B, 32'hA5A5_0F0F),
      flit(NODE, 1, 0, PASSING_TAG, 16'h0000, 32'h1234_5678),
      flit(NODE, 0, 4, 8'h07, 16'h0000, 0),
      flit(NODE, 0, 2, 8'h08, 16'h0000, 0),
      flit(NODE, 0, 0, 8'h09, 16'h0015, 0),
      flit(NODE, 0, 1, 8'h0A, 16'h0001, 32'h5),
      flit(NODE, 0, 0, 8'h0B, 16'h00FF, 0),
      flit(NODE, 0, 3, 8'h0C, 16'hD001, 32'h1),
      flit(NODE, 0, 0, 8'h0D, 16'h0002, 0)
    };
  end

  always @(negedge ring_clk) begin
    ring_period <= ring_period + 1;
    if (traffic && ring_period % 3 == 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= requests[(ring_period / 3) % requests.size()];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= idle_unknown ? 'x : '0;
    end
  end

  // output checks
  bit checking;
  int unknowns;
  int clk_checked;
  int ring_checked;
  int probe_cycles;
  int responses;

  task automatic unknown(string what, logic [63:0] value);
    unknowns++;
    if (unknowns <= SHOWN_UNKNOWNS) $display("%t: %s is %h", $realtime, what, value);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_checked++;
      if ($isunknown(prb_en)) unknown("prb_en", 64'(prb_en));
      if ($isunknown(prb_data)) unknown("prb_data", 64'(prb_data));
      if (prb_en === 1'b1) probe_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 64'(ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", ring_out_data);
      if (ring_out_valid === 1'b1 && ring_out_data[63:59] == {NODE, 1'b1} && ring_out_data[55:48] != PASSING_TAG)
        responses++;
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 12);
    ring_period = 0;
    drv_chain = 'x;
    drv_data = 'x;
    obs_data = 'x;
    ring_in_data = 'x;

    // both resets for their shortest time, released apart on their own clocks
    repeat (RESET_RING_PERIODS) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (SETTLE_PERIODS) @(posedge ring_clk);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    traffic = 1'b0;
    repeat (SETTLE_PERIODS) @(posedge ring_clk);
    checking = 1'b0;

    $display("checked %0d clk and %0d ring_clk cycles, prb_en high in %0d, %0d responses of node %0d",
             clk_checked, ring_checked, probe_cycles, responses, NODE);
    if (unknowns != 0) begin
      $display("FAIL %0d unknown output samples", unknowns);
      $fatal(1);
    end
    if (responses == 0 || probe_cycles == 0) begin
      $display("FAIL the node answered no request or the probe never started, so the run says little");
      $fatal(1);
    end
    $display("outputs known: pass");
    $finish;
  end

endmodule
