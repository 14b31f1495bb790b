`timescale 1ns/1ps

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

  localparam int STOP_AFTER = 20;

  logic        ref_prb_en;
  logic [15:0] ref_prb_data;
  logic        ref_ring_out_valid;
  logic [63:0] ref_ring_out_data;
  logic [7:0]  ref_scan_out;

  // metal revision 1
  ref_dcal u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .drv_valid      (drv_valid),
    .drv_chain      (drv_chain),
    .drv_data       (drv_data),
    .prb_en         (ref_prb_en),
    .prb_data       (ref_prb_data),
    .obs_valid      (obs_valid),
    .obs_data       (obs_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ref_ring_out_valid),
    .ring_out_data  (ref_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (ref_scan_out)
  );

  // the revision under test, which drives the ports
  lp_dcal u_lp (
    .clk            (clk),
    .rst_n          (rst_n),
    .drv_valid      (drv_valid),
    .drv_chain      (drv_chain),
    .drv_data       (drv_data),
    .prb_en         (prb_en),
    .prb_data       (prb_data),
    .obs_valid      (obs_valid),
    .obs_data       (obs_data),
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

  // reset history at the clock edges
  longint clk_cycle = 0;
  longint ring_cycle = 0;
  bit     main_reset_seen = 1'b0;
  bit     ring_reset_seen = 1'b0;
  bit     main_released = 1'b0;
  bit     ring_released = 1'b0;
  bit     main_armed = 1'b0;
  bit     ring_armed = 1'b0;
  longint clk_compared = 0;
  longint ring_compared = 0;
  int     differences = 0;
  bit     summarized = 1'b0;

  // after $fatal no final block runs in Verilator, so the summary is also written before it
  function automatic void summary();
    if (summarized) return;
    summarized = 1'b1;
    $display("lockstep: %0d clk and %0d ring_clk edges compared after both resets, %0d differences",
             clk_compared, ring_compared, differences);
    if (differences != 0) $error("lockstep: FAIL");
    else if (clk_compared == 0 || ring_compared == 0) $error("lockstep: FAIL, nothing compared after both resets");
    else $display("lockstep: pass");
  endfunction

  // a random two-state start (Verilator) gives each copy register values of its own until its reset arrives, so
  // before both resets have been released once a domain is compared only from the edge after one with its reset low
  function automatic bit due(bit armed, logic [63:0] ref_value, logic [63:0] lp_value);
    if (main_released && ring_released) return 1'b1;
    return armed && !$isunknown(ref_value) && !$isunknown(lp_value);
  endfunction

  function automatic void compare(string port, logic [63:0] ref_value, logic [63:0] lp_value, bit armed,
                                  string clock, longint cycle);
    if (!due(armed, ref_value, lp_value)) return;
    if (ref_value === lp_value) return;
    differences++;
    $display("LOCKSTEP %s differs at %0.3f ns, %s cycle %0d: metal revision 1 0x%0h, low-power revision 0x%0h",
             port, $realtime, clock, cycle, ref_value, lp_value);
    if (differences >= STOP_AFTER) begin
      summary();
      $fatal(1, "lockstep: stopped after %0d differences", differences);
    end
  endfunction

  always @(posedge clk) begin
    clk_cycle++;
    main_armed = main_armed | main_reset_seen;
    compare("prb_en", 64'(ref_prb_en), 64'(prb_en), main_armed, "clk", clk_cycle);
    compare("prb_data", 64'(ref_prb_data), 64'(prb_data), main_armed, "clk", clk_cycle);
    compare("scan_out", 64'(ref_scan_out), 64'(scan_out), main_armed, "clk", clk_cycle);
    if (main_released && ring_released) clk_compared++;
    if (rst_n === 1'b0) main_reset_seen = 1'b1;
    if (rst_n === 1'b1 && main_reset_seen) main_released = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_armed = ring_armed | ring_reset_seen;
    compare("ring_out_valid", 64'(ref_ring_out_valid), 64'(ring_out_valid), ring_armed, "ring_clk", ring_cycle);
    compare("ring_out_data", ref_ring_out_data, ring_out_data, ring_armed, "ring_clk", ring_cycle);
    compare("scan_out", 64'(ref_scan_out), 64'(scan_out), ring_armed, "ring_clk", ring_cycle);
    if (main_released && ring_released) ring_compared++;
    if (ring_rst_n === 1'b0) ring_reset_seen = 1'b1;
    if (ring_rst_n === 1'b1 && ring_reset_seen) ring_released = 1'b1;
  end

  final summary();

endmodule
