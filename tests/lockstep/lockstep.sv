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
    held_summary();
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

  // macro pins of both copies, sampled at clk and counted only where the macro's own clock rose, because the
  // revision gates macro clocks that metal revision 1 leaves running
  localparam int MACROS = 16;
  localparam int UNITS = 7;
  localparam string MACRO_NAMES [MACROS] = '{"u_lane0.u_acc_i", "u_lane0.u_acc_q", "u_lane1.u_acc_i",
    "u_lane1.u_acc_q", "u_lane2.u_acc_i", "u_lane2.u_acc_q", "u_lane3.u_acc_i", "u_lane3.u_acc_q",
    "u_lane4.u_acc_i", "u_lane4.u_acc_q", "u_lane5.u_acc_i", "u_lane5.u_acc_q", "u_hits.u_mem", "u_est0",
    "u_est1", "u_est2"};
  localparam string UNIT_NAMES [UNITS] = '{"u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_lane4", "u_lane5",
                                           "u_hits"};

  typedef struct {
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
    logic        dly;
    logic        bist_clk;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;
  } port_pins;

  port_pins pins [2][MACROS][2];
  bit       ticked [2][MACROS][2];

`define LOCKSTEP_PORT(side, s, m, p, path, P) \
  always @(posedge side.path.u_macro.P``_CLK) ticked[s][m][p] = 1'b1; \
  always @(posedge clk) begin \
    pins[s][m][p].men       = side.path.u_macro.P``_MEN; \
    pins[s][m][p].wen       = side.path.u_macro.P``_WEN; \
    pins[s][m][p].ren       = side.path.u_macro.P``_REN; \
    pins[s][m][p].addr      = 9'(side.path.u_macro.P``_ADDR); \
    pins[s][m][p].din       = 64'(side.path.u_macro.P``_DIN); \
    pins[s][m][p].bm        = 64'(side.path.u_macro.P``_BM); \
    pins[s][m][p].dly       = side.path.u_macro.P``_DLY; \
    pins[s][m][p].bist_clk  = side.path.u_macro.P``_BIST_CLK; \
    pins[s][m][p].bist_en   = side.path.u_macro.P``_BIST_EN; \
    pins[s][m][p].bist_men  = side.path.u_macro.P``_BIST_MEN; \
    pins[s][m][p].bist_wen  = side.path.u_macro.P``_BIST_WEN; \
    pins[s][m][p].bist_ren  = side.path.u_macro.P``_BIST_REN; \
    pins[s][m][p].bist_addr = 9'(side.path.u_macro.P``_BIST_ADDR); \
    pins[s][m][p].bist_din  = 64'(side.path.u_macro.P``_BIST_DIN); \
    pins[s][m][p].bist_bm   = 64'(side.path.u_macro.P``_BIST_BM); \
  end

`define LOCKSTEP_ONE_PORT(m, path) \
  `LOCKSTEP_PORT(u_ref, 0, m, 0, path, A) \
  `LOCKSTEP_PORT(u_lp, 1, m, 0, path, A)

`define LOCKSTEP_TWO_PORT(m, path) \
  `LOCKSTEP_ONE_PORT(m, path) \
  `LOCKSTEP_PORT(u_ref, 0, m, 1, path, B) \
  `LOCKSTEP_PORT(u_lp, 1, m, 1, path, B)

  `LOCKSTEP_TWO_PORT(0, u_lane0.u_acc_i)
  `LOCKSTEP_TWO_PORT(1, u_lane0.u_acc_q)
  `LOCKSTEP_TWO_PORT(2, u_lane1.u_acc_i)
  `LOCKSTEP_TWO_PORT(3, u_lane1.u_acc_q)
  `LOCKSTEP_TWO_PORT(4, u_lane2.u_acc_i)
  `LOCKSTEP_TWO_PORT(5, u_lane2.u_acc_q)
  `LOCKSTEP_TWO_PORT(6, u_lane3.u_acc_i)
  `LOCKSTEP_TWO_PORT(7, u_lane3.u_acc_q)
  `LOCKSTEP_TWO_PORT(8, u_lane4.u_acc_i)
  `LOCKSTEP_TWO_PORT(9, u_lane4.u_acc_q)
  `LOCKSTEP_TWO_PORT(10, u_lane5.u_acc_i)
  `LOCKSTEP_TWO_PORT(11, u_lane5.u_acc_q)
  `LOCKSTEP_TWO_PORT(12, u_hits.u_mem)
  `LOCKSTEP_ONE_PORT(13, u_est0)
  `LOCKSTEP_ONE_PORT(14, u_est1)
  `LOCKSTEP_ONE_PORT(15, u_est2)

  // metal revision 1's read pipeline of each unit: a pair read, and two cycles later whether forwarding took it
  logic unit_pair_read [UNITS];
  logic unit_aux_read [UNITS];
  logic unit_forwarded [UNITS];
  // the read that the revision must hold off: a pair whose bin the pair one or three before it has, with no
  // firmware read of the unit in that cycle and, at distance three, no firmware write in between (the re-spin's
  // measure, worked out on metal revision 1's pipeline one cycle before the read reaches the macro pins)
  logic unit_must_hold [UNITS];
  logic unit_must_next [UNITS];

`define LOCKSTEP_UNIT(u, path, aux_write) \
  always @(posedge clk) begin \
    unit_pair_read[u] = u_ref.path.valid[0] & ~unit_aux_read[u]; \
    unit_aux_read[u]  = u_ref.path.aux_rd_en; \
    unit_forwarded[u] = u_ref.path.valid[2] & (u_ref.path.take_sum | u_ref.path.take_fwd); \
    unit_must_hold[u] = unit_must_next[u]; \
    unit_must_next[u] = u_ref.path.pair_valid & ~u_ref.path.aux_rd_en \
      & ((u_ref.path.valid[0] & (u_ref.path.pair_addr == u_ref.path.rd_addr)) \
         | (u_ref.path.valid[2] & ~(aux_write) & (u_ref.path.pair_addr == u_ref.path.addr2))); \
  end

  `LOCKSTEP_UNIT(0, u_lane0, u_ref.u_lane0.aux_wr_i | u_ref.u_lane0.aux_wr_q)
  `LOCKSTEP_UNIT(1, u_lane1, u_ref.u_lane1.aux_wr_i | u_ref.u_lane1.aux_wr_q)
  `LOCKSTEP_UNIT(2, u_lane2, u_ref.u_lane2.aux_wr_i | u_ref.u_lane2.aux_wr_q)
  `LOCKSTEP_UNIT(3, u_lane3, u_ref.u_lane3.aux_wr_i | u_ref.u_lane3.aux_wr_q)
  `LOCKSTEP_UNIT(4, u_lane4, u_ref.u_lane4.aux_wr_i | u_ref.u_lane4.aux_wr_q)
  `LOCKSTEP_UNIT(5, u_lane5, u_ref.u_lane5.aux_wr_i | u_ref.u_lane5.aux_wr_q)
  `LOCKSTEP_UNIT(6, u_hits, u_ref.u_hits.aux_wr_en)

`ifdef LOCKSTEP_GATED_SUMS
  // the re-spin's lanes load their forwarded sums only in a cycle where metal revision 1's lane finds a match two
  // or three, and their delayed sums only in a cycle before one where it finds a match three, judged where the pair
  // slot that the match serves (valid[1]) holds a pair; a load beyond these changes no port or macro pin, only the
  // power. A load for an empty slot compares stale addresses and is counted apart. Defined for the revision's
  // copies only, since the fixture's lanes have no such gates
  bit     delayed_loaded [6];
  longint forward_loads [6] = '{default: 0};
  longint delayed_loads [6] = '{default: 0};
  longint empty_loads [6] = '{default: 0};

  function automatic void clock_difference(string name, string what);
    differences++;
    $display("LOCKSTEP %s %s at %0.3f ns, clk cycle %0d", name, what, $realtime, clk_cycle);
    if (differences >= STOP_AFTER) begin
      summary();
      $fatal(1, "lockstep: stopped after %0d differences", differences);
    end
  endfunction

  function automatic void gate_difference(int u, string what);
    clock_difference(UNIT_NAMES[u], what);
  endfunction

`define LOCKSTEP_LOADS(u, path) \
  always @(posedge clk) begin \
    if (main_released && u_ref.rst_main_n === 1'b1 && scan_en === 1'b0) begin \
      if (u_lp.path.u_forward_gate.enable === 1'b1 && u_ref.path.valid[1] !== 1'b1) empty_loads[u]++; \
      else if (u_lp.path.u_forward_gate.enable === 1'b1) begin \
        forward_loads[u]++; \
        if ((u_ref.path.match2 | u_ref.path.match3) !== 1'b1) \
          gate_difference(u, $sformatf("forwarded sum loaded with no match (metal revision 1's match two %b, three %b)", \
                                       u_ref.path.match2, u_ref.path.match3)); \
      end \
      if (delayed_loaded[u] && u_ref.path.valid[1] !== 1'b1) empty_loads[u]++; \
      else if (delayed_loaded[u]) begin \
        delayed_loads[u]++; \
        if (u_ref.path.match3 !== 1'b1) \
          gate_difference(u, $sformatf("delayed sum loaded with no match three after it (metal revision 1's %b)", \
                                       u_ref.path.match3)); \
      end \
    end \
    delayed_loaded[u] = u_lp.path.u_delayed_gate.enable === 1'b1; \
  end

  `LOCKSTEP_LOADS(0, u_lane0)
  `LOCKSTEP_LOADS(1, u_lane1)
  `LOCKSTEP_LOADS(2, u_lane2)
  `LOCKSTEP_LOADS(3, u_lane3)
  `LOCKSTEP_LOADS(4, u_lane4)
  `LOCKSTEP_LOADS(5, u_lane5)

  // the re-spin's lane clocks run only where metal revision 1's lane clocks run, and its hit counter's clock only
  // while metal revision 1's hit counter has a pair, a request, a read or its data, or a write in flight; the read
  // bus registers load only three cycles after a read of their own, and the select pipeline in the three cycles
  // from a lane read. A clock beyond these changes no port or macro pin, only the power
  localparam string BUS_NAMES [3] = '{"u_select_gate", "u_lane_bus_gate", "u_hit_bus_gate"};
  longint unit_clocked [UNITS] = '{default: 0};
  longint bus_clocked [3] = '{default: 0};
  bit     lane_reads [4];
  bit     hit_reads [4];
  bit     hit_fetch;
  logic   unit_clock [UNITS];
  logic   unit_work [UNITS];
  logic   bus_clock [3];
  logic   bus_work [3];

  always @(posedge clk) begin
    lane_reads[0] = (u_ref.ctl_rd_lane_en | u_ref.upd_lane_rd_en) === 1'b1;
    hit_reads[0]  = u_ref.hit_rd === 1'b1;
    unit_clock = '{u_lp.u_lane0.u_gate.enable, u_lp.u_lane1.u_gate.enable, u_lp.u_lane2.u_gate.enable,
                   u_lp.u_lane3.u_gate.enable, u_lp.u_lane4.u_gate.enable, u_lp.u_lane5.u_gate.enable,
                   u_lp.u_hits.u_gate.enable};
    unit_work = '{u_ref.u_lane0.u_gate.enable, u_ref.u_lane1.u_gate.enable, u_ref.u_lane2.u_gate.enable,
                  u_ref.u_lane3.u_gate.enable, u_ref.u_lane4.u_gate.enable, u_ref.u_lane5.u_gate.enable,
                  u_ref.u_hits.pair_valid | u_ref.u_hits.aux_rd_en | u_ref.u_hits.aux_wr_en | u_ref.u_hits.rd_en
                  | hit_fetch | (|u_ref.u_hits.valid) | u_ref.u_hits.wr_en};
    bus_clock = '{u_lp.u_select_gate.enable, u_lp.u_lane_bus_gate.enable, u_lp.u_hit_bus_gate.enable};
    bus_work = '{lane_reads[0] | lane_reads[1] | lane_reads[2], lane_reads[3], hit_reads[3]};
    if (main_released && u_ref.rst_main_n === 1'b1 && scan_en === 1'b0) begin
      for (int u = 0; u < UNITS; u++) begin
        if (unit_clock[u] === 1'b1) begin
          unit_clocked[u]++;
          if (unit_work[u] !== 1'b1) gate_difference(u, "clock ran with nothing in flight in metal revision 1's unit");
        end
      end
      for (int b = 0; b < 3; b++) begin
        if (bus_clock[b] === 1'b1) begin
          bus_clocked[b]++;
          if (bus_work[b] !== 1'b1) clock_difference(BUS_NAMES[b], "opened with no read in flight");
        end
      end
    end
    hit_fetch = u_ref.u_hits.rd_en === 1'b1;
    for (int d = 3; d > 0; d--) begin
      lane_reads[d] = lane_reads[d - 1];
      hit_reads[d]  = hit_reads[d - 1];
    end
  end

  function automatic void loads_summary();
    for (int u = 0; u < 6; u++)
      $display("lockstep: %s loaded its forwarded sums in %0d cycles and its delayed sums in %0d for a pair, and %0d times for an empty slot",
               UNIT_NAMES[u], forward_loads[u], delayed_loads[u], empty_loads[u]);
    for (int u = 0; u < UNITS; u++)
      $display("lockstep: %s clock ran in %0d cycles", UNIT_NAMES[u], unit_clocked[u]);
    for (int b = 0; b < 3; b++)
      $display("lockstep: %s opened in %0d cycles", BUS_NAMES[b], bus_clocked[b]);
  endfunction
`else
  function automatic void loads_summary();
  endfunction
`endif

  // a main reset inside those two cycles flushes the pair, so its read is never used
  logic main_reset_now;
  bit   flushed_one;
  bit   flushed_two;

  always @(posedge clk) main_reset_now = u_ref.rst_main_n !== 1'b1;

  function automatic int unit_of(int macro);
    return macro < 12 ? macro / 2 : 6;
  endfunction

  // held-off reads wait two cycles for metal revision 1's forwarding decision
  bit     held_new [MACROS];
  bit     held_one [MACROS];
  bit     held_two [MACROS];
  bit     read_new [UNITS];
  bit     read_one [UNITS];
  bit     read_two [UNITS];
  logic [8:0] held_addr [3][MACROS];
  longint held_cycle [3][MACROS];
  longint held_accepted [UNITS] = '{default: 0};
  longint forwarded_reads [UNITS] = '{default: 0};
  longint held_flushed [UNITS] = '{default: 0};
  longint must_hold [UNITS] = '{default: 0};
  longint must_held [UNITS] = '{default: 0};
  longint macro_compared = 0;

  function automatic void macro_difference(int macro, string pin, string what, logic [63:0] ref_value,
                                           logic [63:0] lp_value, longint cycle);
    differences++;
    $display("LOCKSTEP %s %s %s at %0.3f ns, clk cycle %0d: metal revision 1 0x%0h, low-power revision 0x%0h",
             MACRO_NAMES[macro], pin, what, $realtime, cycle, ref_value, lp_value);
    if (differences >= STOP_AFTER) begin
      summary();
      $fatal(1, "lockstep: stopped after %0d differences", differences);
    end
  endfunction

  function automatic void compare_pin(int macro, string pin, logic [63:0] ref_value, logic [63:0] lp_value);
    if (ref_value !== lp_value) macro_difference(macro, pin, "differs", ref_value, lp_value, clk_cycle);
  endfunction

  function automatic void compare_port(int macro, int port);
    port_pins r;
    port_pins l;
    logic [2:0] ref_use;
    logic [2:0] lp_use;
    string p;
    r = pins[0][macro][port];
    l = pins[1][macro][port];
    p = port == 0 ? "A" : "B";
    ref_use = {ticked[0][macro][port] & r.men, ticked[0][macro][port] & r.men & r.ren,
               ticked[0][macro][port] & r.men & r.wen};
    lp_use = {ticked[1][macro][port] & l.men, ticked[1][macro][port] & l.men & l.ren,
              ticked[1][macro][port] & l.men & l.wen};
    // registers of the macro paths take no reset, so the pins count only from the first release of rst_n
    if (!main_released) return;

    compare_pin(macro, {p, "_BIST_CLK"}, 64'(r.bist_clk), 64'(l.bist_clk));
    compare_pin(macro, {p, "_BIST_EN"}, 64'(r.bist_en), 64'(l.bist_en));
    compare_pin(macro, {p, "_BIST_MEN"}, 64'(r.bist_men), 64'(l.bist_men));
    compare_pin(macro, {p, "_BIST_WEN"}, 64'(r.bist_wen), 64'(l.bist_wen));
    compare_pin(macro, {p, "_BIST_REN"}, 64'(r.bist_ren), 64'(l.bist_ren));
    compare_pin(macro, {p, "_BIST_ADDR"}, 64'(r.bist_addr), 64'(l.bist_addr));
    compare_pin(macro, {p, "_BIST_DIN"}, r.bist_din, l.bist_din);
    compare_pin(macro, {p, "_BIST_BM"}, r.bist_bm, l.bist_bm);

    // a pair read that the measure replaces must be held off; counted once a unit, at its first macro
    if (ref_use === 3'b110 && macro <= 12 && port == 0 && unit_must_hold[unit_of(macro)] === 1'b1
        && !main_reset_now) begin
      if (macro == 12 || macro % 2 == 0) must_hold[unit_of(macro)]++;
      if (lp_use !== 3'b000)
        macro_difference(macro, "A_REN", "not held off on a read that forwarding replaces at distance one or three,",
                         64'(1), 64'(lp_use[1]), clk_cycle);
      else if (macro == 12 || macro % 2 == 0) must_held[unit_of(macro)]++;
    end

    // a two-port read that the revision leaves out is settled two cycles later
    if (ref_use === 3'b110 && lp_use === 3'b000 && macro <= 12 && port == 0) begin
      if (unit_pair_read[unit_of(macro)] !== 1'b1 && !main_reset_now) begin
        macro_difference(macro, "A_REN", "held off on a read that is no pair's", 64'(1), 64'(0), clk_cycle);
        return;
      end
      held_new[macro] = 1'b1;
      held_addr[0][macro] = r.addr;
      held_cycle[0][macro] = clk_cycle;
      return;
    end
    compare_pin(macro, {p, "_MEN"}, 64'(ref_use[2]), 64'(lp_use[2]));
    compare_pin(macro, {p, "_REN"}, 64'(ref_use[1]), 64'(lp_use[1]));
    compare_pin(macro, {p, "_WEN"}, 64'(ref_use[0]), 64'(lp_use[0]));
    if (ref_use[2] !== 1'b1 || lp_use[2] !== 1'b1) return;
    compare_pin(macro, {p, "_ADDR"}, 64'(r.addr), 64'(l.addr));
    compare_pin(macro, {p, "_DLY"}, 64'(r.dly), 64'(l.dly));
    if (ref_use[0] !== 1'b1) return;
    compare_pin(macro, {p, "_DIN"}, r.din, l.din);
    compare_pin(macro, {p, "_BM"}, r.bm, l.bm);
  endfunction

  always @(negedge clk) begin
    if (main_released && ring_released) macro_compared++;
    for (int u = 0; u < UNITS; u++) read_new[u] = unit_pair_read[u] === 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      held_new[m] = 1'b0;
      for (int p = 0; p < 2; p++) compare_port(m, p);
    end

    // reads held off two cycles ago, against the forwarding that metal revision 1 took for them now
    for (int u = 0; u < UNITS; u++) begin
      if (read_two[u] && unit_forwarded[u] === 1'b1) forwarded_reads[u]++;
    end
    for (int u = 0; u < UNITS; u++) begin
      bit accepted;
      bit flushed;
      accepted = 1'b0;
      flushed = 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        if (!held_two[m] || unit_of(m) != u) continue;
        if (unit_forwarded[u] === 1'b1) accepted = 1'b1;
        else if (flushed_two || main_reset_now) flushed = 1'b1;
        else macro_difference(m, "A_REN", $sformatf("held off (A_ADDR 0x%0h), with no forwarding two cycles later,",
                                                    held_addr[2][m]), 64'(1), 64'(0), held_cycle[2][m]);
      end
      if (accepted) held_accepted[u]++;
      if (flushed) held_flushed[u]++;
    end

    flushed_two = flushed_one | main_reset_now;
    flushed_one = main_reset_now;
    held_two = held_one;
    held_one = held_new;
    read_two = read_one;
    read_one = read_new;
    held_addr[2] = held_addr[1];
    held_addr[1] = held_addr[0];
    held_cycle[2] = held_cycle[1];
    held_cycle[1] = held_cycle[0];
    for (int p = 0; p < 2; p++) for (int m = 0; m < MACROS; m++) for (int s = 0; s < 2; s++) ticked[s][m][p] = 1'b0;
  end

  function automatic void held_summary();
    loads_summary();
    for (int u = 0; u < UNITS; u++)
      $display("lockstep: %s held off %0d of %0d pair reads that forwarding replaces, and %0d that the main reset flushed",
               UNIT_NAMES[u], held_accepted[u], forwarded_reads[u], held_flushed[u]);
    for (int u = 0; u < UNITS; u++)
      $display("lockstep: %s must hold off %0d reads at distance one or three and held off %0d of them",
               UNIT_NAMES[u], must_hold[u], must_held[u]);
    $display("lockstep: the macro pins of %0d macros compared in %0d clk cycles", MACROS, macro_compared);
  endfunction

  final summary();

endmodule
