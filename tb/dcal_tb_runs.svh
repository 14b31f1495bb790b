    // workload: sustained captures on all chains, hit counts read back, then one update per chain

    task run_workload();
      longint presented;
      longint accumulated;
      bit [2:0] status;
      bit [31:0] value;
      int bin;
      configure(5, 24, 0, 0);
      probes_on();
      for (int k = 0; k < 24; k++) push_pairs(k % 4, 1000, 24, 0, 63);
      traffic_done();
      presented = model.pairs_in_captures;
      hold_and_drain();
      accumulated = 0;
      for (int w = 0; w < 256; w++) begin
        mem_request(OP_MEM_READ, two_port_address(12, w), 0, 4'b0001, status, value);
        expect_equal($sformatf("hit count word %0d", w), value, model.hits[w]);
        accumulated += value;
      end
      $display("FIGURE sample_rate_pct %0d", presented == 0 ? 0 : (100 * accumulated) / presented);
      $display("workload: %0d pairs presented in captures, %0d accumulated", presented, accumulated);
      check_counters();
      for (int k = 0; k < 6; k++) check_bin(k % 4, int'($urandom_range(63, 0)));

      reg_write(REG_CAPTURES, 7);
      release_hold();
      for (int c = 0; c < 4; c++) begin
        push_pairs(c, 500, 24, 0, 63);
        traffic_done();
        wait_idle();
        note_update();
      end
      hold_and_drain();
      check_counters();
      for (int c = 0; c < 4; c++) begin
        bin = int'($urandom_range(63, 0));
        check_bin(c, bin);
        check_bin(c, 63 - bin);
      end
    endtask

    // forward: lane forwarding at distances one to four, bin_list alternating, chains
    // interleaved, gaps, a full-scale residual, and updates right after
    // back-to-back samples in one bin

    task run_forward();
      int pattern [$];
      plan_t entry;
      int bin_list [5];
      configure(2, 24, 0, 0);
      probes_on();
      bin_list = '{3, 4, 5, 6, 7};
      for (int distance = 1; distance <= 5; distance++)
        for (int i = 0; i < 120; i++) plan_q.push_back(pair(0, bin_list[i % distance], 24));
      for (int i = 0; i < 400; i++) plan_q.push_back(pair(0, bin_list[$urandom_range(1, 0)], 24));
      for (int i = 0; i < 200; i++) plan_q.push_back(pair(i % 2, 3, 24));
      for (int i = 0; i < 200; i++) plan_q.push_back(pair($urandom_range(1, 0), bin_list[$urandom_range(2, 0)], 24));
      for (int i = 0; i < 150; i++) begin
        plan_q.push_back(pair(1, bin_list[$urandom_range(1, 0)], 24));
        push_gap($urandom_range(3, 1));
      end
      for (int i = 0; i < 60; i++) begin
        entry = pair(0, 4, 24);
        entry.obs_en = $urandom_range(3, 0) != 0;
        plan_q.push_back(entry);
        if ($urandom_range(1, 0)) begin
          entry = gap();
          entry.obs_en = 1;
          plan_q.push_back(entry);
        end
      end
      traffic_done();
      hold_and_drain();
      check_counters();
      for (int b = 0; b < 5; b++) begin
        check_bin(0, bin_list[b]);
        if (b < 3) check_bin(1, bin_list[b]);
      end

      // full-scale residuals: estimate 1.5 so that -8192 observed gives -32768
      est_write(0, 3*64 + 16, {16'd0, 24'h180000, 24'h180000});
      est_write(0, 3*64 + 17, {16'd0, 24'h180400, 24'h180400});
      release_hold();
      for (int i = 0; i < 12; i++) begin
        entry = '0;
        entry.valid = 1;
        entry.chain = 3;
        entry.obs_en = 1;
        entry.force_obs = 1;
        if (i % 3 != 2) begin
          entry.data = {32'd0, 16'd0, 16'sd16384};
          entry.obs = {14'h2000, 14'h2000};
        end else begin
          entry.data = {32'd0, 16'd0, -16'sd16384};
          entry.obs = {14'h1FFF, 14'h1FFF};
        end
        plan_q.push_back(entry);
      end
      for (int i = 0; i < 6; i++) begin
        entry = '0;
        entry.valid = 1;
        entry.chain = 3;
        entry.obs_en = 1;
        entry.force_obs = 1;
        entry.data = {32'd0, 16'd0, i % 2 ? -16'sd16500 : 16'sd16500};
        entry.obs = i % 2 ? {14'h1FFF, 14'h1FFF} : {14'h2000, 14'h2000};
        plan_q.push_back(entry);
      end
      traffic_done();
      hold_and_drain();
      check_bin(3, 16);
      check_bin(3, 17);
      check_counters();

      // back-to-back samples in one bin, then an update at once
      reg_write(REG_DELAY, 2);
      reg_write(REG_CAPTURES, 1);
      release_hold();
      wait_idle();
      for (int i = 0; i < 48; i++) plan_q.push_back(pair(2, 7, 24));
      traffic_done();
      wait_idle();
      note_update();
      for (int i = 0; i < 30; i++) plan_q.push_back(pair(1, 7, 24));
      for (int i = 0; i < 6; i++) plan_q.push_back(pair(0, 7, 24));
      traffic_done();
      wait_idle();
      note_update();
      reg_write(REG_MAX_LENGTH, 20);
      for (int i = 0; i < 30; i++) plan_q.push_back(pair(3, 9, 24));
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      check_counters();
      check_bin(2, 7);
      check_bin(1, 7);
      check_bin(0, 7);
      check_bin(3, 9);
    endtask

    // cap: one bin on one chain past the hit cap and the 65,536-pair capture,
    // then programmed maximum lengths, with and without an update

    task run_cap();
      configure(1, 24, 0, 0);
      probes_on();
      for (int i = 0; i < 65540; i++) plan_q.push_back(pair(1, 5, 24));
      traffic_done();
      hold_and_drain();
      check_counters();
      check_bin(1, 5);
      check_bin(1, 6);
      $display("cap: hit count %0d, %0d skipped at the cap", model.hits[64+5], model.cap_skips);

      reg_write(REG_MAX_LENGTH, 1000);
      release_hold();
      push_pairs(2, 4500, 24, 0, 3);
      traffic_done();
      reg_write(REG_MAX_LENGTH, 1);
      push_pairs(3, 10, 24, 9, 9);
      traffic_done();
      hold_and_drain();
      check_counters();
      for (int b = 0; b < 4; b++) check_bin(2, b);
      check_bin(3, 9);

      reg_write(REG_DELAY, 1);
      reg_write(REG_CAPTURES, 3);
      reg_write(REG_MAX_LENGTH, 700);
      release_hold();
      wait_idle();
      push_pairs(0, 2112, 24, 30, 33);
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      check_counters();
      for (int b = 30; b < 34; b++) check_bin(0, b);
    endtask

    // amplitude: chip amplitudes of 96 and 200 drive LSB with their reciprocals
    // programmed; estimates against the model and the residual power falling

    task run_amplitude();
      real power [3];
      longint energy;
      longint count;
      int index;
      amplitude[0] = 96.0;
      amplitude[1] = 200.0;
      noise = 3;
      peak_max = 400;
      reg_write(REG_RHO_MAIN, 683);
      reg_write(REG_RHO_PEAK, 328);
      configure(3, 16, 1, 0);
      probes_on();
      for (int round = 0; round < 3; round++) begin
        energy = model.residual_energy;
        count = model.residual_count;
        for (int i = 0; i < 3000; i++) plan_q.push_back(pair(0, 8 + int'($urandom_range(3, 0)), 16));
        traffic_done();
        wait_idle();
        note_update();
        power[round] = real'(model.residual_energy - energy) / real'(model.residual_count - count);
        for (int i = 0; i < 800; i++) plan_q.push_back(pair(1, 8 + int'($urandom_range(3, 0)), 16));
        traffic_done();
        wait_idle();
        note_update();
        hold_and_drain();
        for (int b = 8; b < 12; b++) begin
          check_bin(0, b);
          if (round == 0) check_bin(1, b);
        end
        index = 8;
        $display("amplitude: round %0d residual power %0.1f, main estimate (%0.4f, %0.4f) true (%0.4f, %0.4f), peaking (%0.4f, %0.4f) true (%0.4f, %0.4f)",
                 round, power[round],
                 real'(sext24(model.est[0][index][23:0])) / 1048576.0, real'(sext24(model.est[0][index][47:24])) / 1048576.0,
                 gain_re[0][0], gain_im[0][0],
                 real'(sext24(model.est[1][index][23:0])) / 1048576.0, real'(sext24(model.est[1][index][47:24])) / 1048576.0,
                 gain_re[0][1], gain_im[0][1]);
        release_hold();
      end
      checks++;
      if (!(power[1] < power[0] / 4.0)) fail($sformatf("residual power %0.1f after the first update, %0.1f before", power[1], power[0]));
      hold_and_drain();
      check_counters();
    endtask

    // ewls: unequal hit counts per update, zero and crafted old weights, the clamp,
    // and a long forgetting factor with steady hits

    task push_counts(int chain, int bin_list [$], int counts [$], int shift);
      int left [$];
      int total;
      int pick;
      left = counts;
      total = 0;
      foreach (left[i]) total += left[i];
      while (total > 0) begin
        pick = int'($urandom_range(left.size() - 1, 0));
        if (left[pick] == 0) continue;
        plan_q.push_back(pair(chain, bin_list[pick], shift));
        left[pick]--;
        total--;
      end
    endtask

    function real weight_value(bit [31:0] weight);
      real value;
      value = 0.0;
      if (weight[30:23] != 0) begin
        value = real'({1'b1, weight[22:0]});
        for (int e = 150; e < int'(weight[30:23]); e++) value = value * 2.0;
        for (int e = int'(weight[30:23]); e < 150; e++) value = value / 2.0;
      end
      return value;
    endfunction

    task run_ewls();
      int bin_list [$];
      int counts [$];
      bit [31:0] weight;
      bit [31:0] status;
      configure(4, 20, 1, 0);
      reg_write(REG_LAMBDA, 16'hF333);
      probes_on();

      bin_list = '{3, 7, 10, 20, 33};
      counts = '{3, 500, 50, 1, 17};
      push_counts(2, bin_list, counts, 20);
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      foreach (bin_list[i]) check_bin(2, bin_list[i]);
      check_bin(2, 0);
      check_bin(2, 63);
      release_hold();

      bin_list = '{3, 7, 12, 33};
      counts = '{500, 3, 7, 1};
      push_counts(2, bin_list, counts, 20);
      traffic_done();

      // LAMBDA written while the update runs counts from the next update
      clk_idle(100);
      reg_write(REG_LAMBDA, 16'hE666);
      #600;
      read_status(status);
      checks++;
      if (!status[STATUS_UPDATING]) fail("bench: the LAMBDA write did not meet the update");
      wait_idle();
      note_update();
      hold_and_drain();
      foreach (bin_list[i]) check_bin(2, bin_list[i]);
      check_bin(2, 10);
      check_bin(2, 20);

      // weights and estimates written by firmware
      est_write(0, 2*64 + 40, {16'h0000, 24'h012345, 24'hFEDCBA});
      est_write(1, 2*64 + 40, {16'h1234, 24'h0F0F0F, 24'hF0F0F0});
      est_write(0, 2*64 + 41, {16'hBF80, 24'h100000, 24'hF00000});
      est_write(1, 2*64 + 41, {16'h0000, 24'h000000, 24'h080000});
      est_write(0, 256 + 2*64 + 41, {16'h0000, 24'h7FFFFF, 24'h800000});
      est_write(0, 2*64 + 42, {16'h3F80, 24'h7FFF00, 24'h800100});
      est_write(1, 2*64 + 42, {16'h0000, 24'h000000, 24'h000000});
      est_write(2, 2*64 + 42, {16'h0000, 24'h7FFFF0, 24'h800010});
      reg_write(REG_RHO_MAIN, 16'hFFFF);
      wait_idle();
      check_counters();
      release_hold();
      bin_list = '{40, 41, 42};
      counts = '{5, 9, 2};
      push_counts(2, bin_list, counts, 20);
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      foreach (bin_list[i]) check_bin(2, bin_list[i]);
      check_bin(2, 10);
      reg_write(REG_RHO_MAIN, 16'h0200);
      reg_write(REG_LAMBDA, 16'hFFF8);
      wait_idle();

      // weights near where a 16-bit float sticks, and one that underflows
      est_write(0, 3*64 + 7, {16'h4890, 24'h020000, 24'hFE0000});
      est_write(1, 3*64 + 7, {16'h0000, 24'h010000, 24'h001000});
      est_write(0, 3*64 + 9, {16'h4943, 24'h030000, 24'hFD0000});
      est_write(1, 3*64 + 9, {16'h5000, 24'h000000, 24'h000000});
      est_write(0, 3*64 + 8, {16'h0080, 24'h000100, 24'h000200});
      est_write(1, 3*64 + 8, {16'h0001, 24'h000300, 24'h000400});
      release_hold();

      // lambda = 1 - 2^-13: 100 hits a window in bin 5, bin 6 only in the first
      for (int window = 0; window < 12; window++) begin
        bin_list = '{5, 6, 7, 9};
        counts = '{100, window == 0 ? 40 : 0, 100, 100};
        push_counts(3, bin_list, counts, 20);
        traffic_done();
        wait_idle();
        note_update();
        hold_and_drain();
        check_est(0, 3*64 + 5);
        check_est(1, 3*64 + 5);
        check_est(0, 3*64 + 6);
        check_est(1, 3*64 + 6);
        check_est(0, 3*64 + 7);
        check_est(1, 3*64 + 7);
        check_est(0, 3*64 + 9);
        check_est(1, 3*64 + 9);
        if (window < 2) begin
          check_est(0, 3*64 + 8);
          check_est(1, 3*64 + 8);
        end
        if (window == 11) begin
          check_bin(3, 5);
          check_bin(3, 6);
        end
        weight = {model.est[0][3*64+7][63:48], model.est[1][3*64+7][63:48]};
        $display("ewls: window %0d weight of bin 7 0x%08h (%0.1f), of bin 5 %0.3f", window, weight,
                 weight_value(weight), weight_value({model.est[0][3*64+5][63:48], model.est[1][3*64+5][63:48]}));
        release_hold();
      end
      hold_and_drain();
      check_counters();
    endtask

    // settings: bin shift, delay and rho written in mid-capture, mid-window and under hold

    task run_settings();
      int bin_list [$];
      ring_request r;
      configure(2, 22, 2, 0);
      probes_on();

      // bin shift in mid-capture, no update due: applied at the end with a clear
      push_pairs(0, 4000, 22, 0, 63);
      clk_idle(500);
      reg_write(REG_BIN_SHIFT, 23);
      checks++;
      if (plan_q.size() < 100) fail("bench: capture ended before the settings write was answered");
      traffic_done();
      wait_idle();
      check_counters();
      hold_and_drain();
      check_hits(0);
      release_hold();
      push_pairs(0, 1000, 23, 0, 63);
      traffic_done();
      hold_and_drain();
      check_counters();
      for (int b = 0; b < 64; b += 9) check_bin(0, b);

      // bin shift in mid-capture with an update due: update first, then the clear
      reg_write(REG_DELAY, 2);
      reg_write(REG_CAPTURES, 1);
      release_hold();
      wait_idle();
      push_pairs(1, 3000, 23, 10, 13);
      clk_idle(300);
      reg_write(REG_BIN_SHIFT, 21);
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      check_counters();
      for (int b = 10; b < 14; b++) check_bin(1, b);
      check_bin(1, 40);

      // rho in mid-window: two captures, a new probe amplitude and rho, four more
      reg_write(REG_CAPTURES, 4);
      release_hold();
      push_pairs(2, 300, 21, 20, 22);
      push_gap(20);
      push_pairs(2, 300, 21, 20, 22);
      traffic_done();
      amplitude[0] = 64.0;
      reg_write(REG_RHO_MAIN, 16'h0400);
      wait_idle();
      check_counters();
      for (int k = 0; k < 4; k++) begin
        push_pairs(2, 400, 21, 20, 22);
        push_gap(30);
      end
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      check_counters();
      for (int b = 20; b < 23; b++) check_bin(2, b);

      // delay in mid-capture
      release_hold();
      push_pairs(3, 3000, 21, 0, 63);
      clk_idle(300);
      reg_write(REG_DELAY, 6);
      traffic_done();
      wait_idle();
      tx_delay = 6;
      push_pairs(3, 1500, 21, 30, 33);
      traffic_done();
      hold_and_drain();
      check_counters();
      for (int b = 30; b < 34; b++) check_bin(3, b);

      // a settings write under hold is applied at once
      reg_write(REG_RHO_PEAK, 16'h0300);
      wait_status(32'h0000_0012, 32'h0000_0002);
      check_counters();
      check_hits(3);
      check_registers();
    endtask

    // access: memory and register requests during a capture, under hold and across an update

    task est_high_expect(int macro, int word);
      bit [15:0] address;
      bit [31:0] expected;
      address = est_address(macro, word, 1);
      if (ring_model.read_kept && ring_model.read_kept_address == {address[15:1], 1'b0})
        expected = ring_model.read_kept_half;
      else
        expected = model.mem_word(4'(macro + 13), word)[63:32];
      mem_expect(address, expected);
    endtask

    task run_access();
      bit [2:0] status;
      bit [31:0] value;
      bit [31:0] kept;
      ring_request first;
      ring_request second;
      ring_request memory;
      ring_request register;
      bit [15:0] unlisted [5];
      unlisted = '{16'h000C, 16'h000F, 16'h0016, 16'h0100, 16'hFFFF};
      configure(3, 24, 0, 0);
      probes_on();
      reg_write(REG_SCRATCH, 32'h5A5A_A5A5);

      // during a capture
      push_pairs(0, 8000, 24, 0, 7);
      clk_idle(300);
      mem_request(OP_MEM_READ, two_port_address(12, 3), 0, 4'b0100, status, value);
      mem_request(OP_MEM_WRITE, two_port_address(4, 3), 32'h1111_2222, 4'b0100, status, value);
      mem_request(OP_MEM_WRITE, est_address(0, 5, 0), 32'h3333_4444, 4'b0100, status, value);
      mem_request(OP_MEM_READ, est_address(2, 300, 1), 0, 4'b0100, status, value);
      mem_request(OP_MEM_WRITE, est_address(1, 7, 1), 32'h5555_5555, 4'b1000, status, value);
      mem_request(OP_MEM_READ, 16'h0300, 0, 4'b1000, status, value);
      reg_expect(REG_ID, 32'hDCA1_0100);
      reg_expect(REG_SCRATCH, 32'h5A5A_A5A5);
      reg_expect(REG_CTRL, ctrl);
      read_status(value);
      expect_equal("STATUS during a capture", value & 32'h6F, 32'h61);

      // hold in mid-capture ends the capture at a pair boundary
      window_open();
      window_first = window_log.size();
      ctrl = ctrl | 32'h2;
      reg_write(REG_CTRL, ctrl, 0);
      window_last = window_log.size();
      checks++;
      if (plan_q.size() < 100) fail("bench: capture ended before HOLD was answered");
      traffic_done();
      window_resolve(0, ctrl);
      wait_status(32'h0000_0002, 32'h0000_0002);
      check_counters();
      check_hits(0);
      for (int b = 0; b < 8; b += 3) check_bin(0, b);

      // under hold
      mem_write(two_port_address(12, 5), 32'h0000_1234);
      mem_write(two_port_address(3, 200), 32'hDEAD_BEEF);
      mem_write(two_port_address(11, 255), 32'h8000_0001);
      check_two_port(12, 5);
      check_two_port(3, 200);
      check_two_port(11, 255);
      mem_request(OP_MEM_WRITE, est_address(2, 300, 1), 32'h0BAD_0BAD, 4'b1000, status, value);
      est_write(2, 300, 64'h0000_1234_5678_9ABC);
      mem_request(OP_MEM_WRITE, est_address(2, 300, 1), 32'h0BAD_0BAD, 4'b1000, status, value);
      check_est(2, 300);
      est_write(1, 511, 64'hFFFF_FFFF_FFFF_FFFF);
      check_est(1, 511);
      check_est(0, 0);

      // kept halves survive requests for other words between the two halves
      mem_write(est_address(0, 30, 0), 32'h1357_9BDF);
      check_two_port(12, 5);
      est_high_expect(1, 511);
      mem_write(est_address(0, 30, 1), 32'h2468_ACE0);
      check_est(0, 30);
      check_two_port(3, 200);
      est_high_expect(2, 300);
      est_high_expect(0, 30);

      // errors
      for (int op = 4; op < 8; op++) reg_expect_error(3'(op), REG_ID, 0);
      foreach (unlisted[i]) reg_expect_error(OP_REG_READ, unlisted[i], 0);
      reg_expect_error(OP_REG_WRITE, REG_ID, 1);
      reg_expect_error(OP_REG_WRITE, REG_STATUS, 0);
      reg_expect_error(OP_REG_WRITE, REG_DROPS, 0);
      reg_expect_error(OP_REG_WRITE, REG_UPDATES, 0);
      reg_expect_error(OP_REG_WRITE, REG_UPDATE_CYCLES, 0);
      reg_expect_error(OP_REG_WRITE, REG_RING_LOST, 0);
      reg_expect_error(OP_REG_WRITE, REG_CAPTURE_COUNT, 0);
      reg_expect_error(OP_REG_WRITE, 16'h000D, 0);
      reg_expect_error(OP_REG_WRITE, REG_CTRL, ctrl | 32'h8);
      reg_expect_error(OP_REG_WRITE, REG_DELAY, 32'h10);
      reg_expect_error(OP_REG_WRITE, REG_BIN_SHIFT, 32'h20);
      reg_expect_error(OP_REG_WRITE, REG_CAPTURES, 32'h100);
      reg_expect_error(OP_REG_WRITE, REG_MAX_LENGTH, 32'h1_0000);
      reg_expect_error(OP_REG_WRITE, REG_LAMBDA, 32'h8000_0000);
      reg_expect_error(OP_REG_WRITE, REG_RHO_MAIN, 32'h1_0000);
      reg_expect_error(OP_REG_WRITE, REG_RHO_PEAK, 32'h10_0000);
      reg_expect_error(OP_REG_WRITE, REG_SEED, 32'h80_0000);
      reg_expect_error(OP_MEM_READ, 16'h0100, 0);
      reg_expect_error(OP_MEM_READ, 16'hC800, 0);
      reg_expect_error(OP_MEM_READ, 16'hD400, 0);
      reg_expect_error(OP_MEM_READ, 16'hF800, 0);
      reg_expect_error(OP_MEM_WRITE, 16'h0A00, 5);
      reg_expect_error(OP_MEM_WRITE, 16'hE400, 5);
      check_registers();
      check_two_port(10, 0);

      // a register request behind a memory request is answered first
      memory = make_request(OP_MEM_READ, two_port_address(12, 5), 0);
      memory.check_data = 1;
      memory.expected_data = model.hits[5];
      register = make_request(OP_REG_READ, REG_SCRATCH, 0);
      register.check_data = 1;
      register.expected_data = 32'h5A5A_A5A5;
      ring_send(memory);
      ring_send(register);
      ring_wait(register, 64);
      ring_wait(memory, 600);
      checks++;
      if (register.answered_at > memory.answered_at) fail("register response came after the memory response");

      // both responses ready while every slot is taken: the register one goes first
      memory = make_request(OP_MEM_READ, two_port_address(3, 200), 0);
      memory.check_data = 1;
      memory.expected_data = 32'hDEAD_BEEF;
      register = make_request(OP_REG_READ, REG_ID, 0);
      register.check_data = 1;
      register.expected_data = 32'hDCA1_0100;
      fill_ring = 1;
      ring_send(memory);
      ring_idle(2);
      ring_send(register);
      ring_idle(80);
      checks++;
      if (memory.done) fail("a memory response was placed while the ring had no free slot");
      fill_ring = 0;
      ring_wait(register, 64);
      ring_wait(memory, 64);
      checks++;
      if (register.answered_at >= memory.answered_at) fail("register response did not go first from a full ring");
      $display("access: from a full ring the register response came %s", register.answered_at < memory.sent_at + 80 ? "in its own slot" : "first");

      // a second request of a busy class is discarded and counted
      first = make_request(OP_MEM_READ, two_port_address(12, 5), 0);
      first.check_data = 1;
      first.expected_data = model.hits[5];
      second = make_request(OP_MEM_READ, two_port_address(12, 6), 0);
      second.discard = 1;
      ring_send(first);
      ring_idle(1);
      ring_send(second);
      ring_model.count_lost();
      ring_wait(first, 600);
      ring_wait(second, 40);
      first = make_request(OP_REG_WRITE, REG_MAX_LENGTH, 32'd0);
      second = make_request(OP_REG_READ, REG_ID, 0);
      second.discard = 1;
      ring_send(first);
      ring_idle(1);
      ring_send(second);
      ring_model.count_lost();
      ring_wait(first, 600);
      ring_wait(second, 40);
      reg_expect(REG_RING_LOST, {16'd0, ring_model.ring_lost});

      // whole-word reads across an update, with other reads after the low half
      reg_write(REG_DELAY, 3);
      reg_write(REG_CAPTURES, 1);
      wait_status(32'h0000_0012, 32'h0000_0002);
      model.unblock();
      mem_expect(est_address(0, 2, 0), model.est[0][2][31:0]);
      check_two_port(12, 5);
      est_high_expect(1, 2);
      release_hold();
      push_pairs(0, 600, 24, 2, 2);
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      est_high_expect(0, 2);
      est_high_expect(0, 2);
      check_est(0, 2);
      checks++;
      if (model.est[0][2][63:32] == ring_model.read_kept_half && model.updates == 0)
        fail("bench: the update did not change the word");

      // a memory request that reaches the main domain after HOLD was cleared
      memory = make_request(OP_MEM_WRITE, two_port_address(12, 9), 32'h0000_0777);
      memory.allowed = 4'b0101;
      register = make_request(OP_REG_WRITE, REG_CTRL, ctrl & ~32'h2);
      ring_send(register);
      ring_send(memory);
      ring_wait(register, 600);
      ring_wait(memory, 600);
      if (register.status == ST_OK) begin
        ctrl = ctrl & ~32'h2;
        ring_model.regs[REG_CTRL] = ctrl;
        model.write_reg(REG_CTRL, ctrl);
      end
      if (memory.status == ST_OK) model.mem_store(12, 9, 64'h777);
      $display("access: memory write racing the end of hold answered %0d", memory.status);
      hold_and_drain();
      check_two_port(12, 9);
      check_counters();
      check_registers();
    endtask

    // ring: foreign flits, gaps, a full ring and own responses coming round

    task run_ring();
      ring_request r;
      bit [31:0] value;
      bit [15:0] address;
      int pick;
      int densities [5];
      densities = '{0, 30, 60, 90, 100};
      for (int i = 0; i < 240; i++) begin
        if (i % 24 == 0) begin
          foreign_pct = densities[(i / 24) % 5];
          if (foreign_pct == 100) foreign_pct = 97;
        end
        pick = int'($urandom_range(9, 0));
        case (pick)
          0, 1: begin
            value = $urandom;
            r = make_request(OP_REG_WRITE, REG_SCRATCH, value);
            r.circulate = $urandom_range(1, 0);
            transact(r);
            if (r.status == ST_OK) ring_model.regs[REG_SCRATCH] = value;
          end
          2, 3: begin
            address = 16'($urandom_range(11, 0));
            if (address == REG_STATUS) address = REG_ID;
            r = make_request(OP_REG_READ, address, 0);
            r.check_data = 1;
            r.expected_data = address == REG_STATUS ? 32'h0000_0041 : ring_model.regs[address];
            r.circulate = $urandom_range(1, 0);
            transact(r);
          end
          4: begin
            address = REG_LAMBDA + 16'($urandom_range(2, 0));
            reg_write(address, {16'd0, 16'($urandom)});
          end
          5: begin
            reg_write(REG_SEED, {9'd0, 23'($urandom)});
          end
          6: begin
            r = make_request(3'($urandom_range(7, 4)), 16'($urandom), $urandom);
            r.allowed = 4'b1000;
            transact(r);
          end
          7: begin
            r = make_request(OP_MEM_READ, two_port_address(int'($urandom_range(12, 0)), int'($urandom_range(255, 0))), 0);
            r.allowed = 4'b0100;
            r.circulate = 1;
            transact(r);
          end
          8: begin
            r = make_request(OP_REG_READ, REG_RING_LOST, 0);
            r.check_data = 1;
            r.expected_data = 0;
            fill_ring = 1;
            ring_send(r);
            ring_idle(int'($urandom_range(40, 5)));
            fill_ring = 0;
            ring_wait(r, 2000);
          end
          default: begin
            reg_expect(REG_ID, 32'hDCA1_0100, 2000);
          end
        endcase
        if ($urandom_range(3, 0) == 0) ring_idle(int'($urandom_range(6, 1)));
      end
      foreign_pct = 0;
      ring_idle(20);
      wait_idle();
      $display("ring: %0d responses, %0d passing flits, %0d own responses sent round again",
               responses_seen, foreign_seen, circulated_seen);
      checks++;
      if (circulated_seen == 0 || foreign_seen < 1000) fail("bench: too little ring traffic");
      check_registers();
      check_counters();
    endtask

    // resets: each reset alone in mid-traffic, both together, the first cycle after
    // each, and every cycle of a register transfer, all at the minimum length

    task first_cycle_pairs();
      for (int i = 0; i <= tx_delay + 1; i++) plan_q.push_back(pair(1, 3, 24));
    endtask

    task run_resets();
      ring_request r;
      ring_request memory;
      bit [31:0] old_seed;
      bit [31:0] new_seed;
      bit [31:0] value;
      int kind;
      int offset;
      int assert_index;
      real fraction;
      real taken_ns;
      int early_resets;
      configure(2, 24, 1, 0);
      reg_write(REG_LAMBDA, 16'($urandom_range(65535, 32768)));
      reg_write(REG_SCRATCH, $urandom);
      probes_on();

      // rst_n alone in mid-traffic, with capture counts standing and accesses
      // in the first cycle after it
      reg_write(REG_CAPTURES, 4);
      push_pairs(0, 50, 24, 0, 63);
      push_gap(5);
      push_pairs(2, 50, 24, 0, 63);
      push_gap(5);
      push_pairs(3, 50, 24, 0, 63);
      push_gap(5);
      push_pairs(1, 3000, 24, 0, 63);
      clk_idle(600);
      checks++;
      if (model.capture_count_word() == 0) fail("bench: no capture count stands before rst_n");
      reg_expect(REG_CAPTURE_COUNT, model.capture_count_word());
      clk_idle(400 + int'($urandom_range(200, 0)));
      #($urandom_range(8000, 100) / 1000.0);
      main_reset_assert();
      #(RESET_MIN_NS);
      @(negedge pins.clk);
      plan_q.delete();
      r = make_request(OP_REG_READ, REG_SCRATCH, 0);
      r.check_data = 1;
      r.expected_data = ring_model.regs[REG_SCRATCH];
      memory = make_request(OP_MEM_READ, two_port_address(12, 64), 0);
      memory.allowed = 4'b0110;
      #1;
      main_reset_release();
      first_cycle_pairs();
      fork
        begin
          transact(r, 64);

          // rst_n cleared the counts, and the clear after the resend comes
          // only after the sweep, so read them before it
          for (int i = 0; i < 3; i++) begin
            ring_idle(12);
            reg_expect(REG_CAPTURE_COUNT, 0);
          end
        end
        begin
          @(negedge pins.ring_clk);
          transact(memory);
        end
      join
      clk_idle(300);
      reg_expect(REG_CAPTURE_COUNT, 0);
      reg_expect(REG_DROPS, 0);
      reg_expect(REG_CAP_SKIPS, 0);
      reg_expect(REG_UPDATES, 0);
      probe_expect = 2;
      wait_loaded(1);
      check_probe_rise();
      check_counters();
      check_registers();
      hold_and_drain();
      check_bin(1, 0);
      check_hits(1);
      check_hits(3);
      reg_write(REG_CAPTURES, 1);
      release_hold();
      push_pairs(1, 600, 24, 0, 3);
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      for (int b = 0; b < 4; b++) check_bin(1, b);
      release_hold();

      // rst_n in mid-write of a register, then a checked capture
      r = make_request(OP_REG_WRITE, REG_DELAY, 5);
      r.allowed = 4'b0011;
      ring_send(r);
      ring_idle(2);
      main_reset_pulse(RESET_MIN_NS);
      ring_wait(r, 600);
      if (r.status == ST_OK) ring_model.regs[REG_DELAY] = 5;
      $display("resets: register write under rst_n answered %0d", r.status);
      clk_idle(300);
      probe_expect = 2;
      wait_loaded(1);
      tx_delay = int'(ring_model.regs[REG_DELAY]);
      check_registers();
      push_pairs(0, 700, 24, 20, 23);
      traffic_done();
      wait_idle();
      note_update();
      hold_and_drain();
      for (int b = 20; b < 24; b++) check_bin(0, b);
      check_counters();

      // rst_n in mid-write of a memory word
      r = make_request(OP_MEM_WRITE, two_port_address(7, 77), 32'h7777_7777);
      r.allowed = 4'b0011;
      ring_send(r);
      ring_idle(1);
      main_reset_pulse(RESET_MIN_NS);
      ring_wait(r, 600);
      $display("resets: memory write under rst_n answered %0d", r.status);
      clk_idle(300);
      probe_expect = 2;
      wait_loaded(1);
      check_two_port(7, 77);
      check_counters();
      release_hold();

      // ring_rst_n alone in mid-traffic: the capture ends when LOADED falls and
      // its update runs; the estimates stay
      push_pairs(2, 3000, 24, 40, 43);
      clk_idle(800);
      window_open();
      assert_index = window_log.size();
      #($urandom_range(8000, 100) / 1000.0);
      probe_expect = 2;
      ring_reset_pulse(RESET_MIN_NS);
      @(negedge pins.ring_clk);
      r = make_request(OP_REG_READ, REG_SEED, 0);
      r.check_data = 1;
      r.expected_data = 1;
      r.may_vanish = 1;
      transact(r, 64);
      $display("resets: register read in the first ring cycle after ring_rst_n %s", r.vanished ? "lost" : "answered");
      plan_q.delete();
      traffic_done();
      window_first = assert_index;
      window_last = assert_index + 12;
      window_resolve(1, 0);
      wait_loaded(1);
      tx_delay = 0;
      ctrl = 0;
      check_registers();
      wait_idle();
      note_update();
      check_counters();
      hold_and_drain();
      for (int b = 40; b < 44; b++) check_bin(2, b);
      configure(2, 24, 1, 0);
      reg_write(REG_SEED, 1);
      release_hold();
      probes_on();

      // both together in mid-traffic
      push_pairs(3, 2000, 24, 0, 63);
      clk_idle(700);
      #($urandom_range(8000, 100) / 1000.0);
      main_reset_assert();
      ring_reset_pulse(RESET_MIN_NS);
      main_reset_release();
      plan_q.delete();
      clk_idle(300);
      probe_expect = 2;
      wait_loaded(1);
      tx_delay = 0;
      check_registers();
      check_counters();
      hold_and_drain();
      check_hits(3);
      release_hold();

      // every cycle of a register transfer, for each reset and both
      set_ctrl(0);
      early_resets = 0;
      for (kind = 0; kind < 3; kind++) begin
        for (offset = -1; offset < 12; offset++) begin
          old_seed = ring_model.regs[REG_SEED];
          new_seed = {9'd0, 23'($urandom)};
          r = make_request(OP_REG_WRITE, REG_SEED, new_seed);
          r.allowed = kind == 0 ? 4'b0011 : 4'b0001;
          r.may_vanish = kind != 0;
          if (offset < 0) begin
            ring_present(r);
            taken_ns = r.presented_ns + RING_PERIOD_NS / 2.0;
            #(taken_ns + $urandom_range(19000, 2000) / 1000.0 - $realtime);
          end else begin
            ring_send(r);
            taken_ns = r.presented_ns + RING_PERIOD_NS / 2.0;
            ring_idle(offset);
            #($urandom_range(39000, 0) / 1000.0);
          end
          if (kind != 1) begin
            main_reset_assert();

            // the value needs four clk stages to reach the main domain, so a
            // reset that comes sooner after the node took the write drops it
            if (kind == 0 && $realtime < taken_ns + 3.0 * period_ns) begin
              r.allowed = 4'b0010;
              early_resets++;
            end
          end
          if (kind != 0) ring_reset_pulse(RESET_MIN_NS);
          else #(RESET_MIN_NS);
          main_reset_release();
          ring_wait(r, 600);
          if (kind == 0 && r.done && !r.vanished && r.status == ST_OK) ring_model.regs[REG_SEED] = new_seed;
          clk_idle(300);
          probe_expect = 2;
          wait_loaded(kind != 0);
          reg_expect(REG_SEED, kind == 0 ? (r.status == ST_OK ? new_seed : old_seed) : 32'd1);
          check_registers();
          set_ctrl(32'h4);
          clk_idle(int'($urandom_range(60, 20)));
          set_ctrl(0);
          if (offset % 4 == 3) check_counters();
        end
      end
      $display("resets: %0d register writes met rst_n before they could reach the main domain", early_resets);
      check_counters();
      check_registers();
    endtask

    // sweep: words written before rst_n read zero after it, memory requests
    // during the sweep are refused, and the ports open at the 517th clk edge

    task run_sweep();
      int words [$];
      bit [2:0] status;
      bit [31:0] value;
      ring_request r;
      hold_and_drain();
      words = '{0, 255, int'($urandom_range(254, 1))};
      for (int m = 0; m <= 12; m++)
        foreach (words[i]) mem_write(two_port_address(m, words[i]), m == 12 ? 32'h0000_7FFF : $urandom);
      for (int m = 0; m < 3; m++) begin
        est_write(m, 0, {$urandom, $urandom});
        est_write(m, 511, {$urandom, $urandom});
        est_write(m, 255, {$urandom, $urandom});
        est_write(m, 256, {$urandom, $urandom});
      end
      for (int m = 0; m <= 12; m++) foreach (words[i]) check_two_port(m, words[i]);
      check_est(2, 511);

      // pairs in the four cycles either side of the opening, all dropped
      // under HOLD with DELAY at 0, and probes on before rst_n
      set_ctrl(32'h6);
      main_reset_assert();
      #(RESET_MIN_NS);
      @(negedge pins.clk);
      #1;
      main_reset_release();
      push_gap(int'(ports_open - cycle) - 4);
      repeat (8) plan_q.push_back(pair(0, 0, 0));
      clk_idle(150);
      read_status(value);
      expect_equal("STATUS in the sweep", value & 32'h4F, 32'h48);
      r = make_request(OP_MEM_READ, two_port_address(12, 0), 0);
      r.allowed = 4'b0110;
      transact(r);
      clk_idle(100);
      probe_expect = 2;
      wait_loaded(1);
      traffic_done();
      check_probe_rise();
      checks++;
      if (model.drops != 4) fail($sformatf("bench: the model dropped %0d pairs at the opening, not 4", model.drops));
      #600;
      reg_expect(REG_DROPS, 4);
      wait_status(32'h0000_0002, 32'h0000_0002);
      for (int m = 0; m <= 12; m++) foreach (words[i]) check_two_port(m, words[i]);
      for (int m = 0; m < 3; m++) begin
        check_est(m, 0);
        check_est(m, 511);
        check_est(m, 255);
        check_est(m, 256);
      end
      for (int w = 0; w < 256; w++) check_two_port(12, w);
      for (int w = 0; w < 64; w++) check_est(w % 3, int'($urandom_range(511, 0)));
      check_counters();
      check_registers();
    endtask

    // lowered_length: MAX_LENGTH written below the length of a running capture,
    // which then ends after its next pair

    task run_lowered_length();
      bit [31:0] counts;
      bit [7:0] captures_before;
      int length;
      longint answered;
      longint rose;
      fresh_start();
      configure(2, 24, 0, 0);
      probes_on();
      captures_before = model.capture_count[0];
      push_pairs(0, 2600, 24, 0, 63);
      while (plan_q.size() > 0 && !(model.capture_active && model.capture_length >= 2000)) @(negedge pins.clk);
      length = model.capture_length;
      checks++;
      if (!model.capture_active || length < 2000)
        fail($sformatf("bench: the capture holds %0d pairs before the write, not 2000 or more", length));
      reg_write(REG_MAX_LENGTH, 1000);
      answered = cycle;

      // the count reaches the ring copy with the status, within 0.5 us
      rose = -1;
      while (rose < 0 && cycle < answered + 200) begin
        reg_read(REG_CAPTURE_COUNT, counts);
        if (counts[7:0] != captures_before) rose = cycle;
      end
      checks++;
      if (rose < 0)
        fail($sformatf("capture of chain 0 still open %0d clk cycles after MAX_LENGTH 1000 was answered at length %0d",
                       cycle - answered, length));
      else
        expect_equal("chain 0 captures after MAX_LENGTH fell below the length", counts[7:0], captures_before + 8'd1);
      $display("lowered_length: MAX_LENGTH 1000 answered at length %0d, chain 0 captures %0d to %0d after %0d clk cycles",
               length, captures_before, counts[7:0], cycle - answered);
      traffic_done();
      wait_idle();
      check_counters();
      hold_and_drain();
      check_hits(0);
    endtask

    // ring_reset_write: ring_rst_n from 0 to 150 ns after the node took a write
    // of DELAY, with PROBE_EN set; the main domain keeps CTRL until the resend

    task run_ring_reset_write();
      ring_request r;
      real taken_ns;
      real offset_ns;
      longint start;
      longint dropped;
      int answered;
      int edges;
      fresh_start();
      answered = 0;
      edges = int'(RESET_MIN_NS / period_ns);
      for (int step = 0; step <= 75; step++) begin
        set_ctrl(32'h5);
        clk_idle(8);
        offset_ns = 2.0 * step;
        r = make_request(OP_REG_WRITE, REG_DELAY, 8);
        r.may_vanish = 1;
        ring_present(r);
        taken_ns = r.presented_ns + RING_PERIOD_NS / 2.0;
        #(taken_ns + offset_ns - $realtime);
        probe_expect = 2;
        start = cycle;
        dropped = -1;
        fork
          ring_reset_pulse(RESET_MIN_NS);
          repeat (edges) begin
            @(negedge pins.clk);
            if (!pins.prb_en && dropped < 0) dropped = cycle - start;
          end
        join
        checks++;
        if (dropped >= 0)
          fail($sformatf("prb_en fell %0d clk cycles into a ring reset %0.1f ns after the node took a write of DELAY",
                         dropped, offset_ns));
        if (r.done && !r.vanished) answered++;
        wait_loaded(1);
        tx_delay = 0;
      end
      $display("ring_reset_write: %0d of 76 writes answered before ring_rst_n", answered);
      check_registers();
      check_counters();
    endtask

    // kept_refusals: error and busy answers to reads of a kept high half carry
    // no data, and the half stays kept

    task run_kept_refusals();
      bit [2:0] status;
      bit [31:0] value;
      bit [15:0] address;
      fresh_start();
      hold_and_drain();
      est_write(1, 77, 64'h6A5C_3E91_2B7D_48F0);
      mem_expect(est_address(1, 77, 0), 32'h2B7D_48F0);
      address = est_address(1, 77, 1);
      mem_request(OP_MEM_READ, address | 16'h0800, 0, 4'b1000, status, value);
      $display("kept_refusals: read with address bit 11 set answered %0d, data 0x%08h", status, value);
      mem_request(3'd6, address, 0, 4'b1000, status, value);
      $display("kept_refusals: op 6 answered %0d, data 0x%08h", status, value);
      release_hold();
      wait_status(32'h0000_0002, 32'h0);
      mem_request(OP_MEM_READ, address, 0, 4'b0100, status, value);
      $display("kept_refusals: read without HOLD answered %0d, data 0x%08h", status, value);
      hold_and_drain();
      est_high_expect(1, 77);
      check_est(1, 77);
      check_counters();
      check_registers();
    endtask
