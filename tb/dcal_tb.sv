`timescale 1ns/1ps

interface dcal_pins;
  logic        clk;
  logic        rst_n;
  logic        drv_valid;
  logic [1:0]  drv_chain;
  logic [63:0] drv_data;
  logic        obs_valid;
  logic [27:0] obs_data;
  logic        prb_en;
  logic [15:0] prb_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
endinterface

package dcal_bench_pkg;
  import dcal_model_pkg::*;

  localparam real RESET_MIN_NS = 320.0;
  localparam real RING_PERIOD_NS = 40.0;

  typedef struct packed {
    bit        valid;
    bit [1:0]  chain;
    bit [63:0] data;
    bit        obs_en;
    bit        force_obs;
    bit [27:0] obs;
  } plan_t;

  typedef struct packed {
    bit    valid;
    flit_t flit;
  } slot_t;

  class ring_request;
    flit_t flit;
    bit [3:0] allowed;
    bit check_data;
    bit [31:0] expected_data;
    bit presented;
    real presented_ns;
    bit done;
    bit vanished;
    bit may_vanish;
    bit discard;
    bit circulate;
    bit circulated;
    bit [2:0] status;
    bit [31:0] data;
    longint sent_at;
    longint answered_at;
    longint answered_clk;
  endclass

  class dcal_bench;

    virtual dcal_pins pins;
    real period_ns;

    function new(virtual dcal_pins pins, real period_ns);
      this.pins = pins;
      this.period_ns = period_ns;
    endfunction

    // run control

    string test_name;
    int unsigned seed;
    longint cycle;
    longint ring_cycle;
    int errors;
    longint checks;
    int update_cycles_max;
    int updates_seen;

    dcal_model model;
    dcal_ring_model ring_model;

    function void fail(string message);
      errors++;
      $display("MISMATCH %0t ns, clk cycle %0d: %s", $realtime, cycle, message);
      if (errors >= 20) finish_run();
    endfunction

    function void finish_run();
      if (model.uncertain_pairs != 0) begin
        errors++;
        $display("MISMATCH bench presented %0d pairs while an update or clear had no known end",
                 model.uncertain_pairs);
      end
      $display("summary %s: register reads answered within %0d ring cycles on a free ring", test_name, register_latency);
      $display("summary %s: %0d clk cycles, %0d ring cycles, %0d checks, %0d pairs presented, %0d in captures, %0d accumulated, %0d updates, %0d errors",
               test_name, cycle, ring_cycle, checks, model.pairs_presented, model.pairs_in_captures,
               model.pairs_accepted, model.updates, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endfunction

    function void expect_equal(string what, longint seen, longint expected);
      checks++;
      if (seen != expected) fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    endfunction

    // drive and observation


    plan_t plan_q [$];
    plan_t applied [32];
    bit [15:0] prb_history [32];
    bit prb_en_history [32];
    int tx_delay;
    real gain_re [4][2];
    real gain_im [4][2];
    real amplitude [2];
    int noise;
    bit checks_on;
    port_cycle_t drive_now;
    slot_t ring_in_now;
    bit rst_n_level;
    bit ring_rst_n_level;
    event resets_changed;
    int probe_expect;
    longint probe_zero_until;
    longint probe_rise;
    longint ports_open;
    real reset_asserted_ns;
    bit window_on;
    port_cycle_t window_log [$];
    dcal_model window_snapshot;
    int window_first;
    int window_last;

    function int round_real(real value);
      return int'($floor(value + 0.5));
    endfunction

    function int clip14(int value);
      if (value > 8191) return 8191;
      if (value < -8192) return -8192;
      return value;
    endfunction

    function bit [27:0] channel(plan_t entry, bit probe_on, bit [15:0] chips);
      real xi;
      real xq;
      real oi;
      real oq;
      int branch;
      oi = 0.0;
      oq = 0.0;
      for (int b = 0; b < 2; b++) begin
        branch = entry.chain * 2 + b;
        xi = real'($signed(entry.data[32*b +: 16]));
        xq = real'($signed(entry.data[32*b+16 +: 16]));
        if (probe_on) begin
          xi += amplitude[b] * (chips[2*branch] ? -1.0 : 1.0);
          xq += amplitude[b] * (chips[2*branch+1] ? -1.0 : 1.0);
        end
        oi += gain_re[entry.chain][b] * xi - gain_im[entry.chain][b] * xq;
        oq += gain_re[entry.chain][b] * xq + gain_im[entry.chain][b] * xi;
      end
      return {14'(clip14(round_real(oq) + noise_sample())), 14'(clip14(round_real(oi) + noise_sample()))};
    endfunction

    function int noise_sample();
      if (noise == 0) return 0;
      return int'($urandom_range(2 * noise, 0)) - noise;
    endfunction

    function plan_t idle_entry();
      plan_t entry;
      entry = '0;
      entry.chain = 2'($urandom);
      entry.data = {$urandom, $urandom};
      return entry;
    endfunction

    // one clk cycle: record the probes, present the next drive and observation
    function void clk_step(bit prb_en_now, bit [15:0] prb_data_now);
      plan_t entry;
      plan_t source;
      port_cycle_t seen;
      int slot;
      slot = int'(cycle[4:0]);
      prb_history[slot] = prb_data_now;
      prb_en_history[slot] = prb_en_now;
      // pop_front loses the last element of a queue of wide structs in the simulator
      if (plan_q.size() > 0) begin
        entry = plan_q[0];
        plan_q.delete(0);
      end else begin
        entry = idle_entry();
      end
      if (!entry.valid) begin
        entry.chain = 2'($urandom);
        entry.data = {$urandom, $urandom};
      end
      applied[slot] = entry;
      source = cycle >= tx_delay ? applied[5'(cycle - tx_delay)] : '0;
      seen.drv_valid = entry.valid;
      seen.drv_chain = entry.chain;
      seen.drv_data = entry.data;
      seen.obs_valid = source.obs_en;
      if (source.force_obs) seen.obs_data = source.obs;
      else if (source.valid) seen.obs_data = channel(source, prb_en_history[5'(cycle - tx_delay)],
                                                     prb_history[5'(cycle - tx_delay)]);
      else seen.obs_data = 28'($urandom);
      seen.prb_en = prb_en_now;
      drive_now = seen;
      model.step(seen);
      if (window_on) window_log.push_back(seen);
      // a falling clk edge in the time step of a main reset assertion may
      // still see the probes of the cycle before it
      if (checks_on && $realtime != reset_asserted_ns) begin
        if (prb_data_now != model.expected_prb)
          fail($sformatf("prb_data 0x%04h, model 0x%04h", prb_data_now, model.expected_prb));
        if (probe_expect == 0 && prb_en_now) fail("prb_en is 1 where it must be 0");
        if ((probe_zero_until < 0 || cycle < probe_zero_until) && prb_en_now)
          fail("prb_en is 1 in reset or in the sweep");
        if (probe_expect == 1 && !prb_en_now) fail("prb_en is 0 where it must be 1");
      end
      if (prb_en_now && probe_rise < 0) probe_rise = cycle;
      cycle++;
    endfunction

    // ring host



    ring_request pending [bit [7:0]];
    ring_request tx_request [$];
    slot_t tx_q [$];
    slot_t circulating [$];
    longint circulating_due [$];
    slot_t previous;
    bit previous_pass;
    int since_release;
    int foreign_pct;
    bit fill_ring;
    bit [7:0] next_tag;
    int responses_seen;
    int register_latency;
    int foreign_seen;
    int circulated_seen;

    function flit_t foreign_flit();
      flit_t f;
      f = flit_t'({$urandom, $urandom});
      case ($urandom_range(3, 0))
        0: if (f.node == NODE) f.node = 4'd5;
        1: begin f.node = NODE; f.resp = 1'b1; f.tag = 8'hF0 | f.tag[3:0]; end
        2: begin if (f.node == NODE) f.node = 4'd0; f.resp = 1'b0; end
        default: begin if (f.node == NODE) f.node = 4'd15; f.resp = 1'b1; end
      endcase
      return f;
    endfunction

    function bit takes(slot_t s);
      return s.valid && s.flit.node == NODE && !s.flit.resp;
    endfunction

    function void response_seen(flit_t out);
      ring_request r;
      if (!pending.exists(out.tag)) begin
        fail($sformatf("response with no request: %016h", out));
        return;
      end
      r = pending[out.tag];
      checks++;
      if (r.discard) fail($sformatf("response to a request that must be discarded: %016h", out));
      if (out.address != r.flit.address || out.op[2] != 1'b0)
        fail($sformatf("response header %016h for request %016h", out, r.flit));
      if (!r.allowed[out.op[1:0]])
        fail($sformatf("status %0d for request %016h (allowed %b)", out.op, r.flit, r.allowed));
      if (out.op == ST_OK && (r.flit.op == OP_REG_READ || r.flit.op == OP_MEM_READ)) begin
        if (r.check_data && out.data != r.expected_data)
          fail($sformatf("read data 0x%08h, expected 0x%08h, request %016h", out.data, r.expected_data, r.flit));
      end else if (out.data != 0) begin
        fail($sformatf("response data 0x%08h where 0 is expected, request %016h", out.data, r.flit));
      end
      r.status = out.op;
      r.data = out.data;
      r.done = 1;
      r.answered_at = ring_cycle;
      r.answered_clk = cycle;
      responses_seen++;
      if (r.flit.op == OP_REG_READ && foreign_pct == 0 && !fill_ring && ring_cycle - r.sent_at > register_latency)
        register_latency = int'(ring_cycle - r.sent_at);
      pending.delete(out.tag);
      if (r.circulate && !r.circulated) begin
        r.circulated = 1;
        circulating.push_back({1'b1, out});
        circulating_due.push_back(ring_cycle + 4);
      end
    endfunction

    // one ring_clk cycle: check what the node sent, then present the next slot
    function void ring_step(bit out_valid, flit_t out, bit reset_pin);
      slot_t next;
      ring_request r;
      if (!reset_pin) begin
        if (checks_on && out_valid) fail("ring_out_valid during ring reset");
        since_release = 0;
      end else begin
        if (since_release < 1000) since_release++;
        if (checks_on) begin
          if (previous_pass && since_release > 3) begin
            checks++;
            if (!out_valid || out != previous.flit)
              fail($sformatf("flit %016h did not pass: out valid %0d data %016h", previous.flit, out_valid, out));
            else foreign_seen++;
          end else if (out_valid) begin
            if (previous_pass && out == previous.flit) foreign_seen++;
            else if (out.node == NODE && out.resp) response_seen(out);
            else fail($sformatf("flit %016h in a free slot", out));
          end
        end
      end

      next = '0;
      if (circulating.size() > 0 && circulating_due[0] <= ring_cycle) begin
        next = circulating[0];
        circulating.delete(0);
        circulating_due.delete(0);
        circulated_seen++;
      end else if (tx_q.size() > 0) begin
        next = tx_q[0];
        tx_q.delete(0);
        if (takes(next)) begin
          r = tx_request[0];
          tx_request.delete(0);
          r.presented = 1;
          r.presented_ns = $realtime;
          r.sent_at = ring_cycle;
          if (!reset_pin || since_release <= 3) r.may_vanish = 1;
          if (!reset_pin) begin
            r.done = 1;
            r.vanished = 1;
          end else begin
            pending[r.flit.tag] = r;
          end
        end
      end else if (fill_ring || int'($urandom_range(99, 0)) < foreign_pct) begin
        next.valid = 1;
        next.flit = foreign_flit();
      end
      if (!next.valid) next.flit = flit_t'({$urandom, $urandom});
      ring_in_now = next;
      previous = next;
      previous_pass = next.valid && !takes(next) && reset_pin;
      ring_cycle++;
    endfunction

    function ring_request make_request(bit [2:0] op, bit [15:0] address, bit [31:0] data);
      ring_request r;
      r = new;
      while (pending.exists(next_tag) || next_tag >= 8'hF0) next_tag = next_tag >= 8'hEF ? 8'd0 : next_tag + 8'd1;
      r.flit = '{node: NODE, resp: 1'b0, op: op, tag: next_tag, address: address, data: data};
      next_tag = next_tag >= 8'hEF ? 8'd0 : next_tag + 8'd1;
      r.allowed = 4'b0001;
      return r;
    endfunction

    task ring_send(ring_request r);
      tx_request.push_back(r);
      tx_q.push_back({1'b1, r.flit});
      while (!r.presented) @(negedge pins.ring_clk);
    endtask

    // returns within a nanosecond of the flit reaching the pins, where
    // ring_send may return a ring cycle later
    task ring_present(ring_request r);
      tx_request.push_back(r);
      tx_q.push_back({1'b1, r.flit});
      while (!r.presented) #1;
    endtask

    task ring_wait(ring_request r, int limit);
      int waited;
      waited = 0;
      while (!r.done && waited < limit) begin
        @(negedge pins.ring_clk);
        waited++;
      end
      if (!r.done) begin
        if (r.discard || r.may_vanish) begin
          r.vanished = 1;
          if (pending.exists(r.flit.tag) && pending[r.flit.tag] == r) pending.delete(r.flit.tag);
        end else begin
          fail($sformatf("no response to %016h within %0d ring cycles", r.flit, limit));
          if (pending.exists(r.flit.tag)) pending.delete(r.flit.tag);
        end
      end
    endtask

    task transact(ring_request r, int limit = 600);
      ring_send(r);
      ring_wait(r, limit);
    endtask

    task ring_idle(int count);
      repeat (count) @(negedge pins.ring_clk);
    endtask

    task clk_idle(int count);
      repeat (count) @(negedge pins.clk);
    endtask

    // registers

    task reg_read(bit [15:0] address, output bit [31:0] value);
      ring_request r;
      r = make_request(OP_REG_READ, address, 0);
      transact(r, 64);
      value = r.data;
    endtask

    task reg_expect(bit [15:0] address, bit [31:0] value, int limit = 64);
      ring_request r;
      r = make_request(OP_REG_READ, address, 0);
      r.check_data = 1;
      r.expected_data = value;
      transact(r, limit);
    endtask

    task reg_write(bit [15:0] address, bit [31:0] value, bit apply = 1);
      ring_request r;
      r = make_request(OP_REG_WRITE, address, value);
      transact(r);
      if (r.done && !r.vanished && r.status == ST_OK) begin
        ring_model.regs[address] = value;
        if (apply && reg_main(address)) model.write_reg(address, value);
      end
    endtask

    task reg_expect_error(bit [2:0] op, bit [15:0] address, bit [31:0] value);
      ring_request r;
      r = make_request(op, address, value);
      r.allowed = 4'b1000;
      transact(r);
    endtask

    task read_status(output bit [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    // poll STATUS until (status & mask) == value; the copy lags by up to 0.5 us
    task wait_status(bit [31:0] mask, bit [31:0] value, int polls = 400);
      bit [31:0] status;
      #600;
      for (int i = 0; i < polls; i++) begin
        read_status(status);
        if ((status & mask) == value) return;
        #200;
      end
      fail($sformatf("STATUS stayed 0x%02h, waited for 0x%02h under mask 0x%02h", status, value, mask));
    endtask

    bit [31:0] ctrl;

    task set_ctrl(bit [31:0] value);
      ctrl = value;
      probe_expect = 2;
      reg_write(REG_CTRL, value);
      probe_expect = model.ready ? int'(value[2]) : 0;
    endtask

    task hold_and_drain();
      set_ctrl(ctrl | 32'h2);
      wait_status(32'h0000_0002, 32'h0000_0002);
    endtask

    task release_hold();
      set_ctrl(ctrl & ~32'h2);
    endtask

    // wait until no drain, update or clear runs, then let the model accept pairs again
    task wait_idle();
      wait_status(32'h0000_003C, 32'h0);
      model.unblock();
    endtask

    task note_update();
      bit [31:0] value;
      reg_read(REG_UPDATE_CYCLES, value);
      checks++;
      if (value < 256 || value > 1500) fail($sformatf("UPDATE_CYCLES %0d outside 256 to 1500", value));
      if (int'(value) > update_cycles_max) update_cycles_max = int'(value);
      updates_seen++;
    endtask

    // counters read back after the main domain has been quiet for 0.6 us
    task check_counters();
      bit [31:0] status;
      bit [31:0] expected;
      #600;
      reg_expect(REG_DROPS, model.drops);
      reg_expect(REG_CAP_SKIPS, model.cap_skips);
      reg_expect(REG_UPDATES, model.updates);
      reg_expect(REG_CAPTURE_COUNT, model.capture_count_word());
      reg_expect(REG_RING_LOST, {16'd0, ring_model.ring_lost});
      if (model.updates == 0) reg_expect(REG_UPDATE_CYCLES, 0);
      read_status(status);
      expected = model.quiet_status();
      if (model.update_due) begin
        status[STATUS_UPDATING] = 1'b0;
        expected[STATUS_UPDATING] = 1'b0;
      end
      expect_equal("STATUS", status, expected);
    endtask

    task check_registers();
      for (int a = 0; a <= 16'h000B; a++) if (a != REG_STATUS) reg_expect(16'(a), ring_model.regs[a]);
    endtask

    // memory

    function bit [15:0] two_port_address(int macro, int word);
      return {4'(macro), 4'd0, 8'(word)};
    endfunction

    function bit [15:0] est_address(int macro, int word, bit half);
      return {4'(macro + 13), 2'd0, 9'(word), half};
    endfunction

    task mem_request(bit [2:0] op, bit [15:0] address, bit [31:0] data, bit [3:0] allowed,
                               output bit [2:0] status, output bit [31:0] read_data);
      ring_request r;
      r = make_request(op, address, data);
      r.allowed = allowed;
      transact(r);
      status = r.status;
      read_data = r.data;
    endtask

    task mem_expect(bit [15:0] address, bit [31:0] value);
      ring_request r;
      r = make_request(OP_MEM_READ, address, 0);
      r.check_data = 1;
      r.expected_data = value;
      transact(r);
      if (address[15:12] >= MACRO_EST0 && !address[0]) begin
        ring_model.read_kept = 1;
        ring_model.read_kept_address = address;
        ring_model.read_kept_half = model.mem_word(address[15:12], int'(address[9:1]))[63:32];
      end
    endtask

    task mem_write(bit [15:0] address, bit [31:0] value);
      ring_request r;
      bit [63:0] word;
      r = make_request(OP_MEM_WRITE, address, value);
      transact(r);
      if (r.status != ST_OK) return;
      if (address[15:12] < MACRO_EST0) begin
        model.mem_store(address[15:12], int'(address[7:0]), {32'd0, value});
      end else if (!address[0]) begin
        ring_model.write_kept = 1;
        ring_model.write_kept_address = address;
        ring_model.write_kept_half = value;
      end else begin
        model.mem_store(address[15:12], int'(address[9:1]), {value, ring_model.write_kept_half});
        ring_model.write_kept = 0;
        if (ring_model.read_kept && ring_model.read_kept_address == {address[15:1], 1'b0}) ring_model.read_kept = 0;
      end
    endtask

    task est_write(int macro, int word, bit [63:0] value);
      mem_write(est_address(macro, word, 0), value[31:0]);
      mem_write(est_address(macro, word, 1), value[63:32]);
    endtask

    task check_two_port(int macro, int word);
      mem_expect(two_port_address(macro, word), model.mem_word(4'(macro), word)[31:0]);
    endtask

    task check_est(int macro, int word);
      bit [63:0] value;
      value = model.mem_word(4'(macro + 13), word);
      mem_expect(est_address(macro, word, 0), value[31:0]);
      mem_expect(est_address(macro, word, 1), value[63:32]);
    endtask

    // every word of one (chain, bin) in all 16 macros; the block must be drained
    task check_bin(int chain, int bin);
      int index;
      index = chain * 64 + bin;
      for (int m = 0; m <= 12; m++) check_two_port(m, index);
      for (int m = 0; m < 3; m++) begin
        check_est(m, index);
        check_est(m, 256 + index);
      end
    endtask

    task check_hits(int chain);
      for (int b = 0; b < 64; b++) check_two_port(12, chain * 64 + b);
    endtask

    // uncertain windows: an event that reaches the main domain at an unknown
    // cycle is found again by replaying the window against the DROPS count

    task window_open();
      window_snapshot = model.clone();
      window_log.delete();
      window_first = 0;
      window_last = -1;
      window_on = 1;
    endtask

    function void window_apply(dcal_model target, int kind, bit [31:0] value);
      if (kind == 0) target.write_reg(REG_CTRL, value);
      else target.loaded_fall();
    endfunction

    task window_resolve(int kind, bit [31:0] value);
      bit [31:0] drops;
      dcal_model candidate;
      int last;
      #600;
      reg_read(REG_DROPS, drops);
      window_on = 0;
      last = window_last < 0 ? window_log.size() : window_last;
      for (int x = window_first; x <= last; x++) begin
        candidate = window_snapshot.clone();
        for (int i = 0; i < window_log.size(); i++) begin
          if (i == x) window_apply(candidate, kind, value);
          candidate.step(window_log[i]);
        end
        if (x == window_log.size()) window_apply(candidate, kind, value);
        if (candidate.drops == drops) begin
          $display("window: event %0d took effect %0d cycles into a window of %0d", kind, x, window_log.size());
          model = candidate;
          return;
        end
      end
      fail($sformatf("no cycle between %0d and %0d of the window gives DROPS %0d", window_first, last, drops));
    endtask

    // traffic

    function bit [63:0] drive_in_bin(int bin, int shift, int peak_max = 6000);
      longint low;
      longint high;
      longint target;
      real radius;
      real angle;
      int mi;
      int mq;
      bit [63:0] data;
      low = longint'(bin) << shift;
      high = bin == 63 ? low + (low >> 2) + 1 : (longint'(bin + 1) << shift) - 1;
      if (high > 64'd2147483647) high = 64'd2147483647;
      if (low > 64'd2000000000) low = 64'd2000000000;
      for (int attempt = 0; attempt < 64; attempt++) begin
        target = low + longint'({$urandom, $urandom} % (high - low + 1));
        radius = $sqrt(real'(target));
        angle = real'($urandom % 100000) / 100000.0 * 6.2831853;
        mi = round_real(radius * $cos(angle));
        mq = round_real(radius * $sin(angle));
        if (mi > 32767) mi = 32767;
        if (mq > 32767) mq = 32767;
        if (mi < -32768) mi = -32768;
        if (mq < -32768) mq = -32768;
        data[15:0] = 16'(mi);
        data[31:16] = 16'(mq);
        data[47:32] = 16'(int'($urandom_range(2 * peak_max, 0)) - peak_max);
        data[63:48] = 16'(int'($urandom_range(2 * peak_max, 0)) - peak_max);
        if (envelope_bin(data, shift) == bin) return data;
      end
      $error("no drive found for bin %0d at shift %0d", bin, shift);
      return data;
    endfunction

    int peak_max;

    function plan_t pair(int chain, int bin, int shift);
      plan_t entry;
      entry = '0;
      entry.valid = 1;
      entry.chain = 2'(chain);
      entry.obs_en = 1;
      entry.data = drive_in_bin(bin, shift, peak_max);
      return entry;
    endfunction

    function plan_t gap();
      return '0;
    endfunction

    task push_pairs(int chain, int count, int shift, int bin_low, int bin_high);
      for (int i = 0; i < count; i++)
        plan_q.push_back(pair(chain, int'($urandom_range(bin_high, bin_low)), shift));
    endtask

    task push_gap(int count);
      repeat (count) plan_q.push_back(gap());
    endtask

    task traffic_done();
      while (plan_q.size() > 0) @(negedge pins.clk);
      clk_idle(tx_delay + 4);
    endtask

    function int shift_now();
      return int'(model.regs[REG_BIN_SHIFT][4:0]);
    endfunction

    task random_gains(real magnitude);
      real angle;
      real scale;
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 2; b++) begin
          angle = real'($urandom % 100000) / 100000.0 * 6.2831853;
          scale = magnitude * (0.6 + 0.4 * real'($urandom % 1000) / 1000.0) * (b == 0 ? 1.0 : 0.5);
          gain_re[c][b] = scale * $cos(angle);
          gain_im[c][b] = scale * $sin(angle);
        end
      end
    endtask

    // resets

    // prb_en must stay 0 in reset and in the sweep that follows it
    function void set_resets(bit main_level, bit ring_level);
      rst_n_level = main_level;
      ring_rst_n_level = ring_level;
      -> resets_changed;
    endfunction

    function void main_reset_assert();
      set_resets(1'b0, ring_rst_n_level);
      reset_asserted_ns = $realtime;
      model.main_reset();
      probe_expect = 2;
      probe_zero_until = -1;
    endfunction

    // the ports take the sample presented for the 517th clk edge after the
    // release, and prb_en can rise one cycle later; the check of prb_en allows
    // it a cycle early, because a release that falls on a clk edge may or may
    // not count that edge
    function void main_reset_release();
      if (rst_n_level) return;
      set_resets(1'b1, ring_rst_n_level);
      ports_open = cycle + 515 + longint'(pins.clk);
      model.main_release(ports_open);
      probe_zero_until = ports_open;
      probe_rise = -1;
    endfunction

    // for a release clear of clk edges, with PROBE_EN set before rst_n
    task check_probe_rise();
      checks++;
      if (probe_rise < 0) fail("prb_en did not rise after rst_n");
      else if (probe_rise != ports_open + 1)
        fail($sformatf("prb_en rose %0d cycles after the ports opened, not 1", probe_rise - ports_open));
    endtask

    task main_reset_pulse(real low_ns);
      main_reset_assert();
      #(low_ns);
      main_reset_release();
    endtask

    task ring_reset_pulse(real low_ns);
      set_resets(rst_n_level, 1'b0);
      ring_model.ring_reset();
      foreach (pending[tag]) begin
        pending[tag].done = 1;
        pending[tag].vanished = 1;
      end
      pending.delete();
      #(low_ns);
      set_resets(rst_n_level, 1'b1);
    endtask

    // after a reset: the sweep and the resend end with LOADED
    task wait_loaded(bit with_clear);
      bit [31:0] values [16];
      wait_status(32'h0000_0049, 32'h0000_0041, 800);
      ring_model.main_values(values);
      model.resend(values, with_clear);
      ctrl = ring_model.regs[REG_CTRL];
      probe_expect = int'(ctrl[2]);
      #1000;
    endtask

    task start_block();
      main_reset_assert();
      set_resets(rst_n_level, 1'b0);
      #100;
      checks_on = 1;
      #400;
      set_resets(rst_n_level, 1'b1);
      #137;
      main_reset_release();
      wait_loaded(1);
      check_registers();
      check_counters();
    endtask

    // configuration for traffic tests
    task configure(int delay, int shift, int captures, int max_length);
      reg_write(REG_DELAY, delay);
      reg_write(REG_BIN_SHIFT, shift);
      reg_write(REG_CAPTURES, captures);
      reg_write(REG_MAX_LENGTH, max_length);
      tx_delay = delay;
      wait_idle();
    endtask

    task probes_on();
      set_ctrl(32'h5);
      clk_idle(40);
    endtask

    // a part that follows another starts from no hold, no run and the default traffic
    task fresh_start();
      set_ctrl(0);
      wait_idle();
      amplitude[0] = 128.0;
      amplitude[1] = 128.0;
      noise = 2;
      peak_max = 6000;
    endtask

    // one simulation can run several parts, named in +test and separated by
    // commas, each from where the one before left the block
    function automatic void split_names(string names, ref string parts [$]);
      int start;
      parts.delete();
      start = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          if (i > start) parts.push_back(names.substr(start, i - 1));
          start = i + 1;
        end
      end
    endfunction

    task run_part(string name);
      $display("part %s at %0t ns", name, $realtime);
      case (name)
        "workload":         run_workload();
        "forward":          run_forward();
        "cap":              run_cap();
        "amplitude":        run_amplitude();
        "ewls":             run_ewls();
        "settings":         run_settings();
        "access":           run_access();
        "ring":             run_ring();
        "resets":           run_resets();
        "sweep":            run_sweep();
        "lowered_length":   run_lowered_length();
        "ring_reset_write": run_ring_reset_write();
        "kept_refusals":    run_kept_refusals();
        default:            fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task main();
      string part_names [$];
      int timeout_us;
      rst_n_level = 0;
      ring_rst_n_level = 0;
      drive_now = '0;
      ring_in_now = '0;
      errors = 0;
      checks = 0;
      cycle = 0;
      ring_cycle = 0;
      tx_delay = 0;
      noise = 2;
      peak_max = 6000;
      checks_on = 0;
      probe_expect = 0;
      probe_zero_until = 0;
      probe_rise = -1;
      ports_open = -1;
      reset_asserted_ns = -1.0;
      window_on = 0;
      foreign_pct = 0;
      fill_ring = 0;
      next_tag = 0;
      since_release = 0;
      previous = '0;
      previous_pass = 0;
      update_cycles_max = 0;
      updates_seen = 0;
      ctrl = 0;
      amplitude[0] = 128.0;
      amplitude[1] = 128.0;
      foreach (applied[i]) applied[i] = '0;
      foreach (prb_history[i]) prb_history[i] = '0;
      foreach (prb_en_history[i]) prb_en_history[i] = 0;
      model = new();
      ring_model = new();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      void'($urandom(seed));
      random_gains(0.12);
      if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 20000;
      fork
        begin
          #(real'(timeout_us) * 1000.0);
          fail($sformatf("watchdog: run not finished after %0d us", timeout_us));
          finish_run();
        end
      join_none
      $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      start_block();
      split_names(test_name, part_names);
      foreach (part_names[i]) run_part(part_names[i]);
      if (updates_seen > 0) $display("FIGURE update_cycles %0d", update_cycles_max);
      finish_run();
    endtask

    `include "dcal_tb_runs.svh"

  endclass

endpackage

module dcal_tb;
  import dcal_bench_pkg::*;

  dcal_pins pins ();
  dcal_bench bench;
  real period_ns;

  dcal dut (
    .clk            (pins.clk),
    .rst_n          (pins.rst_n),
    .drv_valid      (pins.drv_valid),
    .drv_chain      (pins.drv_chain),
    .drv_data       (pins.drv_data),
    .obs_valid      (pins.obs_valid),
    .obs_data       (pins.obs_data),
    .prb_en         (pins.prb_en),
    .prb_data       (pins.prb_data),
    .ring_clk       (pins.ring_clk),
    .ring_rst_n     (pins.ring_rst_n),
    .ring_in_valid  (pins.ring_in_valid),
    .ring_in_data   (pins.ring_in_data),
    .ring_out_valid (pins.ring_out_valid),
    .ring_out_data  (pins.ring_out_data),
    .test_mode      (pins.test_mode),
    .scan_en        (pins.scan_en),
    .scan_in        (pins.scan_in),
    .scan_out       (pins.scan_out)
  );

  initial begin
    period_ns = 8.70;
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.clk = 1'b0;
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  initial begin
    pins.ring_clk = 1'b0;
    #7.3;
    forever #(RING_PERIOD_NS / 2.0) pins.ring_clk = ~pins.ring_clk;
  end

  // the bench drives the pins only from here, because the simulator does not
  // settle the design's logic after writes through a virtual interface
  initial begin
    pins.rst_n = 1'b0;
    pins.ring_rst_n = 1'b0;
    pins.drv_valid = 1'b0;
    pins.drv_chain = '0;
    pins.drv_data = '0;
    pins.obs_valid = 1'b0;
    pins.obs_data = '0;
    pins.ring_in_valid = 1'b0;
    pins.ring_in_data = '0;
    pins.test_mode = 1'b0;
    pins.scan_en = 1'b0;
    pins.scan_in = '0;
    #0;
    bench = new(pins, period_ns);
    fork
      forever begin
        @(bench.resets_changed);
        pins.rst_n = bench.rst_n_level;
        pins.ring_rst_n = bench.ring_rst_n_level;
      end
    join_none
    bench.main();
  end

  always @(negedge pins.clk) begin
    if (bench != null) begin
      bench.clk_step(pins.prb_en, pins.prb_data);
      pins.drv_valid = bench.drive_now.drv_valid;
      pins.drv_chain = bench.drive_now.drv_chain;
      pins.drv_data = bench.drive_now.drv_data;
      pins.obs_valid = bench.drive_now.obs_valid;
      pins.obs_data = bench.drive_now.obs_data;
    end
  end

  always @(negedge pins.ring_clk) begin
    if (bench != null) begin
      bench.ring_step(pins.ring_out_valid, pins.ring_out_data, pins.ring_rst_n);
      pins.ring_in_valid = bench.ring_in_now.valid;
      pins.ring_in_data = bench.ring_in_now.flit;
    end
  end

endmodule
