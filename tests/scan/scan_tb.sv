`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = 8;
  localparam int FLUSH_MARGIN = 64;
  localparam int PATTERN_SHIFTS = 512;
  localparam int SHOWN_MISMATCHES = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         prb_en;
  wire  [15:0] prb_data;
  wire         ring_out_valid;
  wire  [63:0] ring_out_data;

  dcal dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .drv_valid      (1'b0),
    .drv_chain      (2'b0),
    .drv_data       (64'b0),
    .obs_valid      (1'b0),
    .obs_data       (28'b0),
    .prb_en         (prb_en),
    .prb_data       (prb_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain table from the flow's scan report
  int    expected_length [CHAINS];
  bit    on_ring_clock [CHAINS];
  bit    listed [CHAINS];
  int    longest;

  function automatic bit read_report(string path);
    int    file;
    int    fields;
    int    number;
    int    length;
    string line;
    string clock;
    string first;
    string last;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan report %s cannot be read", path);
      return 0;
    end
    void'($fgets(line, file));
    if (line.substr(0, 4) != "chain") begin
      $display("FAIL scan report %s has no header line", path);
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      if (line == "\n") continue;
      fields = $sscanf(line, "%d %s %d %s %s", number, clock, length, first, last);
      if (fields != 5 || number < 0 || number >= CHAINS || listed[number] ||
          !(clock inside {"clk", "ring_clk"})) begin
        $display("FAIL scan report line not understood: %s", line);
        return 0;
      end
      listed[number] = 1'b1;
      expected_length[number] = length;
      on_ring_clock[number] = clock == "ring_clk";
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("FAIL scan report lists no chain %0d", chain);
        return 0;
      end
    end
    return 1;
  endfunction

  // stimulus: zeros to flush, one marker, then a pseudo-random stream of its own for every chain
  logic  history [CHAINS][$];
  int    shifts [CHAINS];
  int    flush_shifts;
  bit [31:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain, int shift);
    if (shift < flush_shifts) return 1'b0;
    if (shift == flush_shifts) return 1'b1;
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // response
  int    marker_seen [CHAINS];
  int    mismatches [CHAINS];
  int    inverse_matches [CHAINS];
  int    checked [CHAINS];
  logic  idle_value [CHAINS];

  // one shift period of 40 ns: scan_in is set, scan_out sampled, then the chosen clocks pulse
  task automatic shift_period(bit pulse_clk, bit pulse_ring);
    bit   pulse;
    int   index;
    logic expected;
    logic observed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (history[chain].size() == shifts[chain]) history[chain].push_back(next_bit(chain, shifts[chain]));
      scan_in[chain] = history[chain][shifts[chain]];
    end
    #10;

    for (int chain = 0; chain < CHAINS; chain++) begin
      observed = scan_out[chain];
      index = shifts[chain] - expected_length[chain];
      if (shifts[chain] == flush_shifts - 1) idle_value[chain] = observed;
      if (marker_seen[chain] < 0 && shifts[chain] >= flush_shifts && observed !== idle_value[chain])
        marker_seen[chain] = shifts[chain] - flush_shifts;
      if (index >= 0) begin
        expected = history[chain][index];
        checked[chain]++;
        if (observed === ~expected) inverse_matches[chain]++;
        if (observed !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= SHOWN_MISMATCHES)
            $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shifts[chain], observed, expected);
        end
      end
    end
    #10;

    clk = pulse_clk;
    ring_clk = pulse_ring;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pulse = on_ring_clock[chain] ? pulse_ring : pulse_clk;
      if (pulse) shifts[chain]++;
    end
    #20;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  function automatic bit finished();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts[chain] < flush_shifts + longest + PATTERN_SHIFTS) return 0;
    end
    return 1;
  endfunction

  int    period;
  int    failures;
  string report;

  initial begin
    if (!$value$plusargs("chains=%s", report)) begin
      $display("FAIL no scan report given (+chains=FILE)");
      $fatal(1);
    end
    if (!read_report(report)) $fatal(1);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] > longest) longest = expected_length[chain];
      lfsr[chain] = 32'h5eed0000 + 32'(chain * 7919 + 1);
      marker_seen[chain] = -1;
      idle_value[chain] = 1'bx;
    end
    flush_shifts = longest + FLUSH_MARGIN;

    // both clocks together while flushing, then some periods with one clock alone,
    // so a chain on the wrong clock loses its place in the stream
    period = 0;
    while (!finished()) begin
      if (period < flush_shifts + longest / 2 || period % 5 > 1) shift_period(1'b1, 1'b1);
      else if (period % 5 == 0) shift_period(1'b1, 1'b0);
      else shift_period(1'b0, 1'b1);
      period++;
      if (period > 4 * (flush_shifts + longest + PATTERN_SHIFTS)) break;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = on_ring_clock[chain] ? "ring_clk" : "clk";
      if (expected_length[chain] < 1) begin
        $display("FAIL chain %0d is empty in the scan report", chain);
        failures++;
      end else if ($isunknown(idle_value[chain])) begin
        $display("FAIL chain %0d: scan_out is %b after %0d shifts on %s, so the chain is open or longer than that",
                 chain, idle_value[chain], flush_shifts - 1, clock_name);
        failures++;
      end else if (marker_seen[chain] == 0) begin
        $display("FAIL chain %0d is empty: scan_out follows scan_in without a shift", chain);
        failures++;
      end else if (checked[chain] > 0 && inverse_matches[chain] == checked[chain]) begin
        $display("FAIL chain %0d inverts: every bit at scan_out is the complement of scan_in %0d shifts earlier",
                 chain, expected_length[chain]);
        failures++;
      end else if (idle_value[chain] !== 1'b0) begin
        $display("FAIL chain %0d: scan_out is 1 after %0d shifts of 0 on %s, so the chain is stuck or inverts in part",
                 chain, flush_shifts - 1, clock_name);
        failures++;
      end else if (marker_seen[chain] < 0) begin
        $display("FAIL chain %0d: the marker never reached scan_out in %0d shifts on %s, so the chain is open",
                 chain, shifts[chain] - flush_shifts, clock_name);
        failures++;
      end else if (marker_seen[chain] != expected_length[chain]) begin
        $display("FAIL chain %0d: the marker took %0d shifts, the scan report gives %0d flops",
                 chain, marker_seen[chain], expected_length[chain]);
        failures++;
      end else if (mismatches[chain] != 0 || checked[chain] < PATTERN_SHIFTS) begin
        $display("FAIL chain %0d: scan_out differs from scan_in %0d shifts earlier in %0d of %0d bits",
                 chain, expected_length[chain], mismatches[chain], checked[chain]);
        failures++;
      end else begin
        $display("chain %0d on %s: %0d flops, %0d bits checked", chain, clock_name, marker_seen[chain], checked[chain]);
      end
    end

    if (failures != 0) begin
      $display("scan shift: %0d of %0d chains failed", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift: pass");
    $finish;
  end

endmodule
