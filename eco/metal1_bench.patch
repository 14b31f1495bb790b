--- a/tb/dcal_model.sv
+++ b/tb/dcal_model.sv
@@ -95,7 +95,7 @@
 
   function automatic bit [31:0] reg_reset_value(bit [15:0] address); /* verilator no_inline_task */
     case (address)
-      REG_ID:       return 32'hDCA1_0100;
+      REG_ID:       return 32'hDCA1_0101;
       REG_CAPTURES: return 32'd1;
       REG_LAMBDA:   return 32'h0000_F000;
       REG_RHO_MAIN: return 32'h0000_0200;
@@ -134,6 +134,11 @@
     return chips;
   endfunction
 
+  // the scrambler loads SEED with bit 0 forced to 1
+  function automatic bit [22:0] probe_load(bit [31:0] seed); /* verilator no_inline_task */
+    return {seed[22:1], 1'b1};
+  endfunction
+
   function automatic bit [22:0] probe_advance(bit [22:0] state); /* verilator no_inline_task */
     return {state[20:0], state[22] ^ state[17], state[21] ^ state[16]};
   endfunction
@@ -312,7 +317,7 @@
       updates = 0;
       foreach (history[i]) history[i] = '0;
       foreach (chip_history[i]) chip_history[i] = '0;
-      scrambler = regs[REG_SEED][22:0];
+      scrambler = probe_load(regs[REG_SEED]);
       walsh = 0;
       expected_prb = 0;
       capture_active = 0;
@@ -483,7 +488,7 @@
         walsh = walsh + 3'd1;
       end else begin
         expected_prb = 0;
-        scrambler = regs[REG_SEED][22:0];
+        scrambler = probe_load(regs[REG_SEED]);
         walsh = 0;
       end
       chip_history[cycle[4:0]] = expected_prb;
@@ -618,6 +623,7 @@
 
     bit [31:0] regs [32];
     bit [15:0] ring_lost;
+    bit error_seen;
     bit read_kept;
     bit [15:0] read_kept_address;
     bit [31:0] read_kept_half;
@@ -632,6 +638,7 @@
     function void ring_reset(); /* verilator no_inline_task */
       for (int a = 0; a < 32; a++) regs[a] = reg_reset_value(16'(a));
       ring_lost = 0;
+      error_seen = 0;
       read_kept = 0;
       write_kept = 0;
     endfunction
@@ -644,6 +651,14 @@
       if (ring_lost != 16'hFFFF) ring_lost++;
     endfunction
 
+    // ERROR_SEEN at the end of a ring_clk cycle: set by an error response
+    // placed in it, else cleared if a RING_LOST read was on ring_in in the
+    // cycle before
+    function void error_seen_cycle(bit error_placed, bit read_before); /* verilator no_inline_task */
+      if (error_placed) error_seen = 1;
+      else if (read_before) error_seen = 0;
+    endfunction
+
     // outcome of a request that the ring domain decides alone, or ST_OK when
     // the request goes on to the main domain or the register copies
     function bit [2:0] local_status(flit_t request, bit drained); /* verilator no_inline_task */
--- a/tb/dcal_tb.sv
+++ b/tb/dcal_tb.sv
@@ -60,6 +60,7 @@
     longint sent_at;
     longint answered_at;
     longint answered_clk;
+    bit error_seen;
   endclass
 
   class dcal_bench;
@@ -86,13 +87,33 @@
     dcal_model model;
     dcal_ring_model ring_model;
 
+    // a named case prints its first three mismatches and counts the rest, and
+    // only mismatches outside named cases stop the run, so every case is run
+    string case_name;
+    string failed_cases [$];
+    int case_errors;
+    int shown;
+
+    function void start_case(string name);
+      case_name = name;
+      case_errors = 0;
+    endfunction
+
     function void fail(string message);
       errors++;
+      if (case_name != "") begin
+        case_errors++;
+        if (case_errors == 1) failed_cases.push_back(case_name);
+        if (case_errors <= 3) $display("MISMATCH %0t ns, clk cycle %0d: %s: %s", $realtime, cycle, case_name, message);
+        return;
+      end
+      shown++;
       $display("MISMATCH %0t ns, clk cycle %0d: %s", $realtime, cycle, message);
-      if (errors >= 20) finish_run();
+      if (shown >= 20) finish_run();
     endfunction
 
     function void finish_run();
+      string cases;
       if (model.uncertain_pairs != 0) begin
         errors++;
         $display("MISMATCH bench presented %0d pairs while an update or clear had no known end",
@@ -102,8 +123,15 @@
       $display("summary %s: %0d clk cycles, %0d ring cycles, %0d checks, %0d pairs presented, %0d in captures, %0d accumulated, %0d updates, %0d errors",
                test_name, cycle, ring_cycle, checks, model.pairs_presented, model.pairs_in_captures,
                model.pairs_accepted, model.updates, errors);
-      if (errors == 0) $display("BENCH PASS");
-      else $display("BENCH FAIL");
+      if (errors == 0) begin
+        $display("BENCH PASS");
+      end else if (failed_cases.size() == 0) begin
+        $display("BENCH FAIL");
+      end else begin
+        cases = failed_cases[0];
+        for (int i = 1; i < failed_cases.size(); i++) cases = {cases, ", ", failed_cases[i]};
+        $display("BENCH FAIL in %s", cases);
+      end
       $finish;
     endfunction
 
@@ -137,6 +165,8 @@
     real reset_asserted_ns;
     bit window_on;
     port_cycle_t window_log [$];
+    bit chip_log_on;
+    bit [15:0] chip_log [$];
     dcal_model window_snapshot;
     int window_first;
     int window_last;
@@ -231,6 +261,7 @@
         if (probe_expect == 1 && !prb_en_now) fail("prb_en is 0 where it must be 1");
       end
       if (prb_en_now && probe_rise < 0) probe_rise = cycle;
+      if (chip_log_on && prb_en_now) chip_log.push_back(prb_data_now);
       cycle++;
     endfunction
 
@@ -253,6 +284,7 @@
     int register_latency;
     int foreign_seen;
     int circulated_seen;
+    ring_request lost_reads [$];
 
     function flit_t foreign_flit();
       flit_t f;
@@ -272,6 +304,7 @@
 
     function void response_seen(flit_t out);
       ring_request r;
+      bit [31:0] expected;
       if (!pending.exists(out.tag)) begin
         fail($sformatf("response with no request: %016h", out));
         return;
@@ -284,8 +317,12 @@
       if (!r.allowed[out.op[1:0]])
         fail($sformatf("status %0d for request %016h (allowed %b)", out.op, r.flit, r.allowed));
       if (out.op == ST_OK && (r.flit.op == OP_REG_READ || r.flit.op == OP_MEM_READ)) begin
-        if (r.check_data && out.data != r.expected_data)
-          fail($sformatf("read data 0x%08h, expected 0x%08h, request %016h", out.data, r.expected_data, r.flit));
+        expected = r.expected_data;
+
+        // bit 16 of RING_LOST is ERROR_SEEN as the ring model had it in the cycle after the request
+        if (r.flit.op == OP_REG_READ && r.flit.address == REG_RING_LOST) expected[16] = r.error_seen;
+        if (r.check_data && out.data != expected)
+          fail($sformatf("read data 0x%08h, expected 0x%08h, request %016h", out.data, expected, r.flit));
       end else if (out.data != 0) begin
         fail($sformatf("response data 0x%08h where 0 is expected, request %016h", out.data, r.flit));
       end
@@ -309,6 +346,10 @@
     function void ring_step(bit out_valid, flit_t out, bit reset_pin);
       slot_t next;
       ring_request r;
+      bit error_placed;
+      bit read_before;
+      error_placed = reset_pin && out_valid && !(previous_pass && out == previous.flit) &&
+                     out.node == NODE && out.resp && out.op == ST_ERROR;
       if (!reset_pin) begin
         if (checks_on && out_valid) fail("ring_out_valid during ring reset");
         since_release = 0;
@@ -328,6 +369,17 @@
         end
       end
 
+      // ERROR_SEEN: this step shows what was placed in the cycle before
+      if (!reset_pin) begin
+        lost_reads.delete();
+      end else begin
+        read_before = 0;
+        foreach (lost_reads[i]) if (lost_reads[i].sent_at == ring_cycle - 2) read_before = 1;
+        ring_model.error_seen_cycle(error_placed, read_before);
+        foreach (lost_reads[i]) if (lost_reads[i].sent_at == ring_cycle - 1) lost_reads[i].error_seen = ring_model.error_seen;
+        while (lost_reads.size() > 0 && lost_reads[0].sent_at <= ring_cycle - 2) lost_reads.delete(0);
+      end
+
       next = '0;
       if (circulating.size() > 0 && circulating_due[0] <= ring_cycle) begin
         next = circulating[0];
@@ -349,6 +401,7 @@
             r.vanished = 1;
           end else begin
             pending[r.flit.tag] = r;
+            if (!r.discard && r.flit.op == OP_REG_READ && r.flit.address == REG_RING_LOST) lost_reads.push_back(r);
           end
         end
       end else if (fill_ring || int'($urandom_range(99, 0)) < foreign_pct) begin
@@ -865,6 +918,8 @@
         "lowered_length":   run_lowered_length();
         "ring_reset_write": run_ring_reset_write();
         "kept_refusals":    run_kept_refusals();
+        "errors":           run_errors();
+        "seeds":            run_seeds();
         default:            fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -890,6 +945,9 @@
       ports_open = -1;
       reset_asserted_ns = -1.0;
       window_on = 0;
+      chip_log_on = 0;
+      case_name = "";
+      shown = 0;
       foreign_pct = 0;
       fill_ring = 0;
       next_tag = 0;
--- a/tb/dcal_tb_runs.svh
+++ b/tb/dcal_tb_runs.svh
@@ -489,7 +489,7 @@
       mem_request(OP_MEM_READ, est_address(2, 300, 1), 0, 4'b0100, status, value);
       mem_request(OP_MEM_WRITE, est_address(1, 7, 1), 32'h5555_5555, 4'b1000, status, value);
       mem_request(OP_MEM_READ, 16'h0300, 0, 4'b1000, status, value);
-      reg_expect(REG_ID, 32'hDCA1_0100);
+      reg_expect(REG_ID, reg_reset_value(REG_ID));
       reg_expect(REG_SCRATCH, 32'h5A5A_A5A5);
       reg_expect(REG_CTRL, ctrl);
       read_status(value);
@@ -584,7 +584,7 @@
       memory.expected_data = 32'hDEAD_BEEF;
       register = make_request(OP_REG_READ, REG_ID, 0);
       register.check_data = 1;
-      register.expected_data = 32'hDCA1_0100;
+      register.expected_data = reg_reset_value(REG_ID);
       fill_ring = 1;
       ring_send(memory);
       ring_idle(2);
@@ -725,7 +725,7 @@
             ring_wait(r, 2000);
           end
           default: begin
-            reg_expect(REG_ID, 32'hDCA1_0100, 2000);
+            reg_expect(REG_ID, reg_reset_value(REG_ID), 2000);
           end
         endcase
         if ($urandom_range(3, 0) == 0) ring_idle(int'($urandom_range(6, 1)));
@@ -1149,3 +1149,216 @@
       check_counters();
       check_registers();
     endtask
+
+    // errors: ERROR_SEEN after an error answer of each class with nothing else
+    // in flight, the clearing read, reads of other registers, a second error,
+    // reads beside an error of the memory class, refused requests to
+    // RING_LOST, ring_rst_n, and ID
+
+    int error_delay;
+
+    function string cycle_text(int offset);
+      if (offset == 0) return "t";
+      return $sformatf("t%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+    endfunction
+
+    task error_alone(string what, bit [2:0] op, bit [15:0] address, bit [31:0] data);
+      ring_request r;
+      r = make_request(op, address, data);
+      r.allowed = 4'b1000;
+      transact(r);
+      if (op[1]) error_delay = int'(r.answered_at - 1 - r.sent_at);
+      $display("errors: %s: %s answered %0d", case_name, what, r.status);
+    endtask
+
+    task lost_expect(string what, bit seen);
+      ring_request r;
+      r = make_request(OP_REG_READ, REG_RING_LOST, 0);
+      r.check_data = 1;
+      r.expected_data = {16'd0, ring_model.ring_lost};
+      transact(r, 64);
+      expect_equal({what, ", RING_LOST"}, r.data, {15'd0, seen, ring_model.ring_lost});
+      $display("errors: %s: %s, RING_LOST 0x%08h", case_name, what, r.data);
+    endtask
+
+    // a RING_LOST read on ring_in in cycle t, and a memory request sent so that
+    // its error response is placed in cycle t + offset
+    task read_beside_error(int offset, bit seen);
+      ring_request memory;
+      ring_request read;
+      int gap;
+      gap = error_delay - offset;
+      checks++;
+      if (gap < 1) begin
+        fail($sformatf("bench: an error placed %0d cycles after its request cannot reach cycle %s",
+                       error_delay, cycle_text(offset)));
+        return;
+      end
+      memory = make_request(OP_MEM_READ, 16'h0100, 0);
+      memory.allowed = 4'b1000;
+      read = make_request(OP_REG_READ, REG_RING_LOST, 0);
+      read.check_data = 1;
+      read.expected_data = {16'd0, ring_model.ring_lost};
+      tx_request.push_back(memory);
+      tx_q.push_back({1'b1, memory.flit});
+      repeat (gap - 1) tx_q.push_back('0);
+      tx_request.push_back(read);
+      tx_q.push_back({1'b1, read.flit});
+      ring_wait(memory, 64);
+      ring_wait(read, 64);
+      checks++;
+      if (memory.answered_at - 1 != read.sent_at + offset)
+        fail($sformatf("bench: the memory error was placed in cycle %s of the read, not %s",
+                       cycle_text(int'(memory.answered_at - 1 - read.sent_at)), cycle_text(offset)));
+      expect_equal($sformatf("read with an error placed in cycle %s, RING_LOST", cycle_text(offset)),
+                   read.data, {15'd0, seen, ring_model.ring_lost});
+      $display("errors: %s: read in cycle t, memory error placed in cycle %s, RING_LOST 0x%08h",
+               case_name, cycle_text(offset), read.data);
+    endtask
+
+    task run_errors();
+      bit [31:0] value;
+      error_delay = 0;
+
+      // one error with nothing else in flight, then the read that clears
+      start_case("E2 register class");
+      lost_expect("no error yet", 0);
+      error_alone("read of unlisted 0x000C", OP_REG_READ, 16'h000C, 0);
+      lost_expect("after the error", 1);
+      lost_expect("next read", 0);
+      error_alone("write of ID", OP_REG_WRITE, REG_ID, 1);
+      lost_expect("after the error", 1);
+      error_alone("op 4", 3'd4, REG_SCRATCH, 0);
+      lost_expect("after the error", 1);
+      lost_expect("next read", 0);
+      start_case("E2 memory class");
+      error_alone("read of 0x0100", OP_MEM_READ, 16'h0100, 0);
+      lost_expect("after the error", 1);
+      lost_expect("next read", 0);
+      error_alone("high-half write with no kept low half", OP_MEM_WRITE, est_address(1, 9, 1), 32'h5);
+      lost_expect("after the error", 1);
+      error_alone("op 6", 3'd6, two_port_address(0, 0), 0);
+      lost_expect("after the error", 1);
+      lost_expect("next read", 0);
+      $display("errors: a memory error is placed %0d cycles after its request", error_delay);
+
+      // only a read of RING_LOST clears the bit
+      start_case("other reads");
+      error_alone("write of STATUS", OP_REG_WRITE, REG_STATUS, 0);
+      reg_expect(REG_SEED, ring_model.regs[REG_SEED]);
+      reg_expect(REG_UPDATE_CYCLES, 0);
+      reg_expect(REG_CAPTURE_COUNT, 0);
+      reg_expect(REG_SCRATCH, 0);
+      lost_expect("after reads of SEED, UPDATE_CYCLES, CAPTURE_COUNT and SCRATCH", 1);
+      lost_expect("next read", 0);
+
+      // error, read, second error, and a read in the cycle before a third
+      // error is placed: the read reports the second and the bit stays set
+      start_case("E5");
+      error_alone("first error, register class", OP_REG_READ, 16'h0016, 0);
+      lost_expect("after the first error", 1);
+      lost_expect("next read", 0);
+      error_alone("second error, memory class", OP_MEM_READ, 16'hC800, 0);
+      read_beside_error(1, 1);
+      lost_expect("kept by the error in cycle t+1", 1);
+      lost_expect("next read", 0);
+
+      // the same around cycle t+1, from a clear and from a set bit
+      for (int preset = 0; preset < 2; preset++) begin
+        start_case(preset ? "E5 read window from a set bit" : "E5 read window from a clear bit");
+        for (int offset = -1; offset <= 1; offset++) begin
+          if (preset) error_alone("error before", OP_REG_WRITE, REG_STATUS, 0);
+          read_beside_error(offset, preset || offset <= 0);
+          lost_expect("next read", offset == 1);
+          if (offset == 1) lost_expect("next read", 0);
+        end
+      end
+
+      // a refused request to RING_LOST sets the bit
+      start_case("refused RING_LOST");
+      error_alone("write of RING_LOST", OP_REG_WRITE, REG_RING_LOST, 0);
+      lost_expect("after the write", 1);
+      lost_expect("next read", 0);
+      error_alone("op 4 to RING_LOST", 3'd4, REG_RING_LOST, 0);
+      error_alone("op 5 to RING_LOST", 3'd5, REG_RING_LOST, 0);
+      lost_expect("after ops 4 and 5", 1);
+      lost_expect("next read", 0);
+
+      start_case("ring_rst_n");
+      error_alone("memory error", OP_MEM_READ, 16'h0100, 0);
+      ring_reset_pulse(RESET_MIN_NS);
+      wait_loaded(1);
+      lost_expect("after ring_rst_n", 0);
+
+      start_case("ID");
+      reg_read(REG_ID, value);
+      expect_equal("read value", value, 32'hDCA1_0101);
+      $display("errors: ID 0x%08h", value);
+
+      start_case("");
+      check_registers();
+      check_counters();
+    endtask
+
+    // seeds: SEED 0 and an even seed, with every chip against the model; seeds
+    // that differ only in bit 0 give the same chips
+
+    task log_chips(bit [22:0] seed, int count);
+      set_ctrl(0);
+      reg_write(REG_SEED, {9'd0, seed});
+      reg_expect(REG_SEED, {9'd0, seed});
+      chip_log.delete();
+      chip_log_on = 1;
+      set_ctrl(32'h4);
+      clk_idle(count);
+      set_ctrl(0);
+      chip_log_on = 0;
+    endtask
+
+    task compare_chips(bit [15:0] first [$], bit [22:0] first_seed, bit [22:0] second_seed);
+      int length;
+      int differ;
+      length = first.size() < chip_log.size() ? first.size() : chip_log.size();
+      differ = 0;
+      for (int i = 0; i < length; i++) if (first[i] != chip_log[i]) differ++;
+      checks++;
+      if (length < 200) fail($sformatf("bench: %0d chips logged, not 200", length));
+      if (differ != 0)
+        fail($sformatf("seeds 0x%06h and 0x%06h give chips that differ in %0d of %0d cycles",
+                       first_seed, second_seed, differ, length));
+      $display("seeds: %s: seeds 0x%06h and 0x%06h, %0d chips compared, %0d differ",
+               case_name, first_seed, second_seed, length, differ);
+    endtask
+
+    task run_seeds();
+      bit [15:0] first [$];
+      bit [22:0] even_seed;
+      bit scrambled;
+      bit repeating;
+
+      start_case("SEED 0");
+      log_chips(0, 300);
+      first = chip_log;
+      scrambled = 0;
+      repeating = 1;
+      foreach (first[i]) if (first[i][1:0] != 2'b00) scrambled = 1;
+      for (int i = 8; i < first.size(); i++) if (first[i] != first[i-8]) repeating = 0;
+      checks++;
+      if (!scrambled) fail($sformatf("the scrambler bits of branch 0 stayed 0 over %0d chips", first.size()));
+      if (repeating) fail($sformatf("the chips repeat every 8 cycles over %0d chips", first.size()));
+      $display("seeds: SEED 0: %0d chips, scrambled %0d, repeating every 8 cycles %0d",
+               first.size(), scrambled, repeating);
+      log_chips(1, 300);
+      compare_chips(first, 0, 1);
+
+      start_case("even seed");
+      even_seed = (23'($urandom) & 23'h7FFFFE) | 23'h000100;
+      log_chips(even_seed, 300);
+      first = chip_log;
+      log_chips(even_seed | 23'd1, 300);
+      compare_chips(first, even_seed, even_seed | 23'd1);
+
+      start_case("");
+      check_registers();
+      check_counters();
+    endtask
