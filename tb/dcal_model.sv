package dcal_model_pkg;

  localparam bit [3:0] NODE = 4'd3;

  localparam bit [15:0] REG_ID            = 16'h0000;
  localparam bit [15:0] REG_CTRL          = 16'h0001;
  localparam bit [15:0] REG_STATUS        = 16'h0002;
  localparam bit [15:0] REG_DELAY         = 16'h0003;
  localparam bit [15:0] REG_BIN_SHIFT     = 16'h0004;
  localparam bit [15:0] REG_CAPTURES      = 16'h0005;
  localparam bit [15:0] REG_MAX_LENGTH    = 16'h0006;
  localparam bit [15:0] REG_LAMBDA        = 16'h0007;
  localparam bit [15:0] REG_RHO_MAIN      = 16'h0008;
  localparam bit [15:0] REG_RHO_PEAK      = 16'h0009;
  localparam bit [15:0] REG_SEED          = 16'h000A;
  localparam bit [15:0] REG_SCRATCH       = 16'h000B;
  localparam bit [15:0] REG_DROPS         = 16'h0010;
  localparam bit [15:0] REG_CAP_SKIPS     = 16'h0011;
  localparam bit [15:0] REG_UPDATES       = 16'h0012;
  localparam bit [15:0] REG_UPDATE_CYCLES = 16'h0013;
  localparam bit [15:0] REG_RING_LOST     = 16'h0014;
  localparam bit [15:0] REG_CAPTURE_COUNT = 16'h0015;

  localparam bit [2:0] OP_REG_READ  = 3'd0;
  localparam bit [2:0] OP_REG_WRITE = 3'd1;
  localparam bit [2:0] OP_MEM_READ  = 3'd2;
  localparam bit [2:0] OP_MEM_WRITE = 3'd3;

  localparam bit [2:0] ST_OK    = 3'd0;
  localparam bit [2:0] ST_RETRY = 3'd1;
  localparam bit [2:0] ST_BUSY  = 3'd2;
  localparam bit [2:0] ST_ERROR = 3'd3;

  localparam int STATUS_LOADED     = 0;
  localparam int STATUS_DRAINED    = 1;
  localparam int STATUS_UPDATING   = 2;
  localparam int STATUS_SWEEPING   = 3;
  localparam int STATUS_CLEARING   = 4;
  localparam int STATUS_CAPTURING  = 5;
  localparam int STATUS_MAIN_READY = 6;

  localparam int HIT_CAP = 32767;
  localparam int DRAIN_CYCLES = 16;

  localparam bit [3:0] MACRO_HITS = 4'd12;
  localparam bit [3:0] MACRO_EST0 = 4'd13;

  typedef struct packed {
    bit        drv_valid;
    bit [1:0]  drv_chain;
    bit [63:0] drv_data;
    bit        obs_valid;
    bit [27:0] obs_data;
    bit        prb_en;
  } port_cycle_t;

  typedef struct packed {
    bit [3:0]  node;
    bit        resp;
    bit [2:0]  op;
    bit [7:0]  tag;
    bit [15:0] address;
    bit [31:0] data;
  } flit_t;

  // register map

  function automatic bit reg_listed(bit [15:0] address); /* verilator no_inline_task */
    return address <= 16'h000B || (address >= 16'h0010 && address <= 16'h0015);
  endfunction

  function automatic bit reg_main(bit [15:0] address); /* verilator no_inline_task */
    return address == REG_CTRL || (address >= REG_DELAY && address <= REG_SEED);
  endfunction

  function automatic bit reg_writable(bit [15:0] address); /* verilator no_inline_task */
    return reg_main(address) || address == REG_SCRATCH;
  endfunction

  function automatic bit [31:0] reg_field_mask(bit [15:0] address); /* verilator no_inline_task */
    case (address)
      REG_CTRL:       return 32'h0000_0007;
      REG_DELAY:      return 32'h0000_000F;
      REG_BIN_SHIFT:  return 32'h0000_001F;
      REG_CAPTURES:   return 32'h0000_00FF;
      REG_MAX_LENGTH: return 32'h0000_FFFF;
      REG_LAMBDA:     return 32'h0000_FFFF;
      REG_RHO_MAIN:   return 32'h0000_FFFF;
      REG_RHO_PEAK:   return 32'h0000_FFFF;
      REG_SEED:       return 32'h007F_FFFF;
      REG_SCRATCH:    return 32'hFFFF_FFFF;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reg_reset_value(bit [15:0] address); /* verilator no_inline_task */
    case (address)
      REG_ID:       return 32'hDCA1_0100;
      REG_CAPTURES: return 32'd1;
      REG_LAMBDA:   return 32'h0000_F000;
      REG_RHO_MAIN: return 32'h0000_0200;
      REG_RHO_PEAK: return 32'h0000_0200;
      REG_SEED:     return 32'd1;
      default:      return 32'd0;
    endcase
  endfunction

  function automatic bit reg_is_setting(bit [15:0] address); /* verilator no_inline_task */
    return address == REG_DELAY || address == REG_BIN_SHIFT ||
           address == REG_RHO_MAIN || address == REG_RHO_PEAK;
  endfunction

  // memory address map

  function automatic bit mem_address_ok(bit [15:0] address); /* verilator no_inline_task */
    if (address[15:12] >= MACRO_EST0) return address[11:10] == 2'b00;
    return address[11:8] == 4'h0;
  endfunction

  // probe chips

  function automatic bit [15:0] probe_chips(bit [22:0] state, bit [2:0] walsh); /* verilator no_inline_task */
    bit b0;
    bit b1;
    bit h;
    bit [15:0] chips;
    b0 = state[22] ^ state[17];
    b1 = state[21] ^ state[16];
    for (int i = 0; i < 8; i++) begin
      h = ^(3'(i) & walsh);
      chips[2*i]   = b0 ^ h;
      chips[2*i+1] = b1 ^ h;
    end
    return chips;
  endfunction

  function automatic bit [22:0] probe_advance(bit [22:0] state); /* verilator no_inline_task */
    return {state[20:0], state[22] ^ state[17], state[21] ^ state[16]};
  endfunction

  // envelope bin

  function automatic int envelope_bin(bit [63:0] drive, int shift); /* verilator no_inline_task */
    int signed mi;
    int signed mq;
    bit [31:0] envelope;
    bit [31:0] scaled;
    mi = int'($signed(drive[15:0]));
    mq = int'($signed(drive[31:16]));
    envelope = 32'(mi * mi) + 32'(mq * mq);
    scaled = envelope >> shift;
    return scaled > 63 ? 63 : int'(scaled);
  endfunction

  // update arithmetic

  function automatic int bit_length(longint unsigned x); /* verilator no_inline_task */
    int n;
    n = 0;
    while (x != 0) begin
      x = x >> 1;
      n++;
    end
    return n;
  endfunction

  function automatic void norm(longint unsigned x, output longint unsigned mantissa, output int shift); /* verilator no_inline_task */
    int length;
    if (x < 64'd65536) begin
      mantissa = x;
      shift = 0;
    end else begin
      length = bit_length(x);
      shift = length - 16;
      mantissa = x >> shift;
    end
  endfunction

  // W_new = trunc(L * W_old / 2^16 + n) as binary32, exact and toward zero
  function automatic bit [31:0] weight_next(bit [31:0] w_old, bit [15:0] lambda, int n); /* verilator no_inline_task */
    localparam int SCALE = 200;
    bit [383:0] value;
    bit [383:0] term;
    int exponent_old;
    int top;
    int exponent;
    bit [22:0] fraction;
    exponent_old = int'(w_old[30:23]);
    value = 384'(n) << SCALE;
    if (exponent_old != 0) begin
      term = 384'(lambda) * 384'({1'b1, w_old[22:0]});
      term = term << (exponent_old - 166 + SCALE);
      value = value + term;
    end
    if (value == 0) return 32'd0;
    top = 383;
    while (!value[top]) top--;
    exponent = top - SCALE + 127;
    if (exponent < 1) return 32'd0;
    if (exponent > 254) return {1'b0, 8'd254, 23'h7FFFFF};
    fraction = 23'(value >> (top - 23));
    return {1'b0, 8'(exponent), fraction};
  endfunction

  function automatic int estimate_next(int g, int a, bit old_zero, int n, bit [31:0] w_new, bit [15:0] rho); /* verilator no_inline_task */
    longint unsigned mantissa;
    longint unsigned reciprocal;
    longint unsigned c1;
    longint unsigned c2;
    int s1;
    int s2;
    int k;
    bit signed [127:0] g0;
    bit signed [127:0] t1;
    bit signed [127:0] t2;
    bit signed [127:0] result;
    mantissa = {40'd0, 1'b1, w_new[22:0]};
    reciprocal = (64'd1 << 40) / mantissa;
    k = int'(w_new[30:23]) - 109;
    norm(64'(2) * 64'(n) * reciprocal, c2, s2);
    norm(64'(16) * 64'(rho) * reciprocal, c1, s1);
    g0 = old_zero ? 128'sd0 : 128'(signed'(g));
    t1 = 128'(signed'(a));
    t1 = (t1 * $signed({64'd0, c1})) <<< s1;
    t2 = (g0 * $signed({64'd0, c2})) <<< s2;
    result = g0 + (t1 >>> k) - (t2 >>> k);
    if (result < -128'sd8388608) return -8388608;
    if (result > 128'sd8388607) return 8388607;
    return int'(result);
  endfunction

  function automatic int sext24(bit [23:0] value); /* verilator no_inline_task */
    return int'($signed(value));
  endfunction

  function automatic int clip_residual(longint value); /* verilator no_inline_task */
    if (value > 32767) return 32767;
    if (value < -32767) return -32767;
    return int'(value);
  endfunction

  class dcal_model;

    // main-domain register copies, indexed by address
    bit [31:0] regs [16];

    bit ready;
    bit loaded;

    int acc [12][256];
    bit [15:0] hits [256];
    bit [63:0] est [3][512];
    bit [7:0] capture_count [4];
    bit [31:0] drops;
    bit [31:0] cap_skips;
    bit [31:0] updates;

    port_cycle_t history [32];
    bit [15:0] chip_history [32];
    longint cycle;
    bit [22:0] scrambler;
    bit [2:0] walsh;
    bit [15:0] expected_prb;

    longint open_at;

    bit capture_active;
    bit [1:0] capture_chain;
    int capture_length;

    bit update_due;
    bit [1:0] due_chain;
    bit settings_pending;
    bit [31:0] pending_value [16];
    bit [15:0] pending_mask;
    bit blocked;
    longint certain_until;
    int uncertain_pairs;

    // activity of the last processed pair
    longint pairs_presented;
    longint pairs_in_captures;
    longint pairs_accepted;
    longint residual_energy;
    int residual_count;
    int updates_done_chain [4];

    function new();
      for (int a = 0; a < 16; a++) regs[a] = reg_reset_value(16'(a));
      power_on();
    endfunction

    function dcal_model clone(); /* verilator no_inline_task */
      dcal_model copy;
      copy = new this;
      return copy;
    endfunction

    function void power_on(); /* verilator no_inline_task */
      main_reset();
      cycle = 0;
    endfunction

    // state left by rst_n and the sweep
    function void main_reset(); /* verilator no_inline_task */
      foreach (acc[m, w]) acc[m][w] = 0;
      foreach (hits[w]) hits[w] = '0;
      foreach (est[m, w]) est[m][w] = '0;
      foreach (capture_count[c]) capture_count[c] = '0;
      drops = 0;
      cap_skips = 0;
      updates = 0;
      foreach (history[i]) history[i] = '0;
      foreach (chip_history[i]) chip_history[i] = '0;
      scrambler = regs[REG_SEED][22:0];
      walsh = 0;
      expected_prb = 0;
      capture_active = 0;
      capture_length = 0;
      update_due = 0;
      settings_pending = 0;
      pending_mask = 0;
      blocked = 0;
      uncertain_pairs = 0;
      ready = 0;
      loaded = 0;
      open_at = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    // rst_n has risen, and the ports take samples from cycle at
    function void main_release(longint at); /* verilator no_inline_task */
      open_at = at;
    endfunction

    // the resend after a reset has arrived; a resend of settings may also clear
    function void resend(bit [31:0] values [16], bit with_clear); /* verilator no_inline_task */
      for (int a = 0; a < 16; a++) if (reg_main(16'(a))) regs[a] = values[a];
      if (with_clear) clear_all();
      ready = 1;
      loaded = 1;
    endfunction

    function void loaded_fall(); /* verilator no_inline_task */
      loaded = 0;
    endfunction

    function bit run(); /* verilator no_inline_task */
      return regs[REG_CTRL][0];
    endfunction

    function bit hold(); /* verilator no_inline_task */
      return regs[REG_CTRL][1];
    endfunction

    function bit capture_allowed(); /* verilator no_inline_task */
      return ready && loaded && run() && !hold() && !update_due && !settings_pending && !blocked;
    endfunction

    // a main-domain register write as received by the main domain
    function void write_reg(bit [15:0] address, bit [31:0] value); /* verilator no_inline_task */
      if (reg_is_setting(address)) begin
        pending_value[address[3:0]] = value;
        pending_mask[address[3:0]] = 1'b1;
        settings_pending = 1;
        if (!capture_active) settle();
      end else begin
        regs[address[3:0]] = value;
        settle();
      end
    endfunction

    function void clear_all(); /* verilator no_inline_task */
      foreach (acc[m, w]) acc[m][w] = 0;
      foreach (hits[w]) hits[w] = '0;
      foreach (capture_count[c]) capture_count[c] = '0;
    endfunction

    // run what is due: an update unless held, then pending settings with their clear
    function void settle(); /* verilator no_inline_task */
      if (capture_active) return;
      if (update_due) begin
        if (hold()) return;
        run_update(due_chain);
        update_due = 0;
        block();
      end
      if (settings_pending) begin
        for (int a = 0; a < 16; a++) if (pending_mask[a]) regs[a] = pending_value[a];
        pending_mask = 0;
        settings_pending = 0;
        clear_all();
        block();
      end
    endfunction

    function void block(); /* verilator no_inline_task */
      if (!blocked) certain_until = cycle + DRAIN_CYCLES - 1;
      blocked = 1;
    endfunction

    // the testbench has seen the block idle again
    function void unblock(); /* verilator no_inline_task */
      blocked = 0;
    endfunction

    function void end_capture(); /* verilator no_inline_task */
      capture_active = 0;
      capture_count[capture_chain] = capture_count[capture_chain] + 8'd1;
      if (regs[REG_CAPTURES][7:0] != 0 && capture_count[capture_chain] >= regs[REG_CAPTURES][7:0]) begin
        update_due = 1;
        due_chain = capture_chain;
        block();
      end
      if (settings_pending) block();
      settle();
    endfunction

    function void count_drop(); /* verilator no_inline_task */
      if (drops != 32'hFFFF_FFFF) drops++;
      if (blocked && cycle > certain_until && ready && loaded && run() && !hold())
        uncertain_pairs++;
    endfunction

    function bit [15:0] chips_at(longint at); /* verilator no_inline_task */
      return chip_history[at[4:0]];
    endfunction

    function void chip_of(bit [15:0] chips, int branch_index, output int ci, output int cq); /* verilator no_inline_task */
      ci = chips[2*branch_index] ? -1 : 1;
      cq = chips[2*branch_index+1] ? -1 : 1;
    endfunction

    function void residual(port_cycle_t drive, port_cycle_t obs, int bin,
                           output int ri, output int rq); /* verilator no_inline_task */
      int c;
      int gmi, gmq, gpi, gpq;
      longint mi, mq, pi, pq, oi, oq, pred_i, pred_q;
      c = int'(drive.drv_chain);
      gmi = sext24(est[0][c*64+bin][23:0]) >>> 8;
      gmq = sext24(est[0][c*64+bin][47:24]) >>> 8;
      gpi = sext24(est[1][c*64+bin][23:0]) >>> 8;
      gpq = sext24(est[1][c*64+bin][47:24]) >>> 8;
      mi = longint'($signed(drive.drv_data[15:0]));
      mq = longint'($signed(drive.drv_data[31:16]));
      pi = longint'($signed(drive.drv_data[47:32]));
      pq = longint'($signed(drive.drv_data[63:48]));
      oi = longint'($signed(obs.obs_data[13:0]));
      oq = longint'($signed(obs.obs_data[27:14]));
      pred_i = (mi*gmi - mq*gmq + pi*gpi - pq*gpq) >>> 12;
      pred_q = (mi*gmq + mq*gmi + pi*gpq + pq*gpi) >>> 12;
      ri = clip_residual(oi - pred_i);
      rq = clip_residual(oq - pred_q);
    endfunction

    function void accumulate(longint at, port_cycle_t drive, int bin, int ri, int rq); /* verilator no_inline_task */
      int c;
      int index;
      int ci, cq;
      longint tap_cycle;
      c = int'(drive.drv_chain);
      index = c*64 + bin;
      if (hits[index] >= HIT_CAP) begin
        if (cap_skips != 32'hFFFF_FFFF) cap_skips++;
        return;
      end
      hits[index] = hits[index] + 16'd1;
      pairs_accepted++;
      for (int lane = 0; lane < 6; lane++) begin
        tap_cycle = at - regs[REG_DELAY][3:0] + 1 - (lane % 3);
        chip_of(chips_at(tap_cycle), c*2 + lane/3, ci, cq);
        acc[2*lane][index]   = acc[2*lane][index]   + (ri*ci + rq*cq);
        acc[2*lane+1][index] = acc[2*lane+1][index] + (rq*ci - ri*cq);
      end
    endfunction

    // one clk cycle of port activity; the pair of the previous cycle is
    // processed now, because its early chip may be this cycle's
    function void step(port_cycle_t now); /* verilator no_inline_task */
      history[cycle[4:0]] = now;
      if (now.prb_en) begin
        expected_prb = probe_chips(scrambler, walsh);
        scrambler = probe_advance(scrambler);
        walsh = walsh + 3'd1;
      end else begin
        expected_prb = 0;
        scrambler = regs[REG_SEED][22:0];
        walsh = 0;
      end
      chip_history[cycle[4:0]] = expected_prb;
      if (cycle > 0) process_pair(cycle - 1);
      cycle++;
    endfunction

    function void process_pair(longint at); /* verilator no_inline_task */
      port_cycle_t obs;
      port_cycle_t drive;
      bit valid;
      int bin;
      int ri, rq;
      obs = history[at[4:0]];
      drive = history[5'(at - regs[REG_DELAY][3:0])];
      valid = obs.obs_valid && drive.drv_valid && at >= regs[REG_DELAY][3:0];

      // until LOADED is seen the bench presents pairs only where no capture
      // can start, so every pair that the ports take is dropped
      if (!ready) begin
        if (valid && at - regs[REG_DELAY][3:0] >= open_at) count_drop();
        return;
      end
      if (capture_active) begin
        if (!valid || drive.drv_chain != capture_chain || !loaded || !run() || hold())
          end_capture();
      end
      if (!valid) return;
      pairs_presented++;
      if (!capture_active) begin
        if (!capture_allowed()) begin
          count_drop();
          return;
        end
        capture_active = 1;
        capture_chain = drive.drv_chain;
        capture_length = 0;
      end
      pairs_in_captures++;
      bin = envelope_bin(drive.drv_data, int'(regs[REG_BIN_SHIFT][4:0]));
      residual(drive, obs, bin, ri, rq);
      residual_energy += longint'(ri)*ri + longint'(rq)*rq;
      residual_count++;
      accumulate(at, drive, bin, ri, rq);
      capture_length++;

      // a capture already at or past a lowered MAX_LENGTH ends after this pair
      if (capture_length >= (regs[REG_MAX_LENGTH][15:0] == 0 ? 65536 : int'(regs[REG_MAX_LENGTH][15:0])))
        end_capture();
    endfunction

    // the update engine for one chain
    function void run_update(bit [1:0] c); /* verilator no_inline_task */
      int index;
      int n;
      bit [31:0] w_old;
      bit [31:0] w_new;
      bit old_zero;
      bit [63:0] word [6];
      int g;
      bit [15:0] rho;
      for (int bin = 0; bin < 64; bin++) begin
        index = int'(c)*64 + bin;
        n = int'(hits[index]);
        w_old = {1'b0, est[0][index][62:48], est[1][index][63:48]};
        old_zero = w_old[30:23] == 0;
        w_new = weight_next(old_zero ? 32'd0 : w_old, regs[REG_LAMBDA][15:0], n);
        word[0] = est[0][256+index];
        word[1] = est[0][index];
        word[2] = est[2][index];
        word[3] = est[1][256+index];
        word[4] = est[1][index];
        word[5] = est[2][256+index];
        for (int lane = 0; lane < 6; lane++) begin
          rho = lane < 3 ? regs[REG_RHO_MAIN][15:0] : regs[REG_RHO_PEAK][15:0];
          if (n != 0) begin
            g = estimate_next(sext24(word[lane][23:0]), acc[2*lane][index], old_zero, n, w_new, rho);
            word[lane][23:0] = 24'(g);
            g = estimate_next(sext24(word[lane][47:24]), acc[2*lane+1][index], old_zero, n, w_new, rho);
            word[lane][47:24] = 24'(g);
          end
        end
        est[0][256+index] = {w_new[31:16], word[0][47:0]};
        est[0][index]     = {w_new[31:16], word[1][47:0]};
        est[2][index]     = {16'd0,        word[2][47:0]};
        est[1][256+index] = {w_new[15:0],  word[3][47:0]};
        est[1][index]     = {w_new[15:0],  word[4][47:0]};
        est[2][256+index] = {16'd0,        word[5][47:0]};
        for (int m = 0; m < 12; m++) acc[m][index] = 0;
        hits[index] = 0;
      end
      capture_count[c] = 0;
      updates++;
      updates_done_chain[c]++;
    endfunction

    // memory as firmware sees it: macro 0 to 11 lanes, 12 hits, 13 to 15 est
    function bit [63:0] mem_word(bit [3:0] macro, int word); /* verilator no_inline_task */
      if (macro < 12) return {32'd0, acc[macro][word[7:0]]};
      if (macro == MACRO_HITS) return {48'd0, hits[word[7:0]]};
      return est[macro - MACRO_EST0][word[8:0]];
    endfunction

    function void mem_store(bit [3:0] macro, int word, bit [63:0] value); /* verilator no_inline_task */
      if (macro < 12) acc[macro][word[7:0]] = value[31:0];
      else if (macro == MACRO_HITS) hits[word[7:0]] = value[15:0];
      else est[macro - MACRO_EST0][word[8:0]] = value;
    endfunction

    function bit [31:0] capture_count_word(); /* verilator no_inline_task */
      return {capture_count[3], capture_count[2], capture_count[1], capture_count[0]};
    endfunction

    // status of a main domain that has been quiet for a while
    function bit [31:0] quiet_status(); /* verilator no_inline_task */
      bit [31:0] status;
      status = 0;
      if (!ready) return 0;
      status[STATUS_LOADED] = loaded;
      status[STATUS_DRAINED] = hold() && !update_due && !settings_pending;
      status[STATUS_UPDATING] = update_due;
      status[STATUS_CLEARING] = settings_pending;
      status[STATUS_CAPTURING] = capture_active;
      status[STATUS_MAIN_READY] = 1;
      return status;
    endfunction

  endclass

  // the ring side: register copies, kept halves and the lost count
  class dcal_ring_model;

    bit [31:0] regs [32];
    bit [15:0] ring_lost;
    bit read_kept;
    bit [15:0] read_kept_address;
    bit [31:0] read_kept_half;
    bit write_kept;
    bit [15:0] write_kept_address;
    bit [31:0] write_kept_half;

    function new();
      ring_reset();
    endfunction

    function void ring_reset(); /* verilator no_inline_task */
      for (int a = 0; a < 32; a++) regs[a] = reg_reset_value(16'(a));
      ring_lost = 0;
      read_kept = 0;
      write_kept = 0;
    endfunction

    function void main_values(output bit [31:0] values [16]); /* verilator no_inline_task */
      for (int a = 0; a < 16; a++) values[a] = regs[a];
    endfunction

    function void count_lost(); /* verilator no_inline_task */
      if (ring_lost != 16'hFFFF) ring_lost++;
    endfunction

    // outcome of a request that the ring domain decides alone, or ST_OK when
    // the request goes on to the main domain or the register copies
    function bit [2:0] local_status(flit_t request, bit drained); /* verilator no_inline_task */
      bit [15:0] address;
      address = request.address;
      case (request.op)
        OP_REG_READ: return reg_listed(address) ? ST_OK : ST_ERROR;
        OP_REG_WRITE: begin
          if (!reg_writable(address)) return ST_ERROR;
          if ((request.data & ~reg_field_mask(address)) != 0) return ST_ERROR;
          return ST_OK;
        end
        OP_MEM_READ, OP_MEM_WRITE: begin
          if (!mem_address_ok(address)) return ST_ERROR;
          if (request.op == OP_MEM_WRITE && address[15:12] >= MACRO_EST0 && address[0] &&
              !(write_kept && write_kept_address == {address[15:1], 1'b0}))
            return ST_ERROR;
          if (!drained) return ST_BUSY;
          return ST_OK;
        end
        default: return ST_ERROR;
      endcase
    endfunction

  endclass

endpackage
