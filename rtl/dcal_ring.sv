module dcal_ring (
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        reg_req,
  output logic        reg_illegal,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata,
  output logic        acc_req,
  output logic        acc_write,
  output logic [3:0]  acc_macro,
  output logic [8:0]  acc_word,
  output logic [63:0] acc_wdata,
  input  logic        acc_done,
  input  logic [1:0]  acc_status,
  input  logic [63:0] acc_rdata,
  input  logic        drained,
  output logic        req_lost
);

  localparam logic [3:0] NODE = 4'd3;

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  localparam logic [1:0] PICK_ZERO = 2'd0;
  localparam logic [1:0] PICK_LOW = 2'd1;
  localparam logic [1:0] PICK_HIGH = 2'd2;
  localparam logic [1:0] PICK_KEPT = 2'd3;

  // requests addressed to this node
  logic take;
  logic take_reg;
  logic take_mem;
  logic accept_reg;
  logic accept_mem;

  assign take = ring_in_valid & (ring_in_data[63:60] == NODE) & !ring_in_data[59];
  assign take_reg = take & !ring_in_data[57];
  assign take_mem = take & ring_in_data[57];

  // register class
  logic       reg_busy;
  logic       reg_held;
  logic [7:0] reg_tag;
  logic       reg_answer;

  assign accept_reg = take_reg & !reg_busy;
  assign reg_answer = reg_done | reg_held;

  // memory class
  logic        mem_busy;
  logic        mem_new;
  logic        mem_ready;
  logic [1:0]  mem_status;
  logic [1:0]  mem_pick;
  logic [7:0]  mem_tag;
  logic [15:0] mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_write;
  logic        mem_illegal;

  assign accept_mem = take_mem & !mem_busy;

  // slot use
  logic slot_free;
  logic send_reg;
  logic send_mem;

  assign slot_free = !ring_in_valid | take;
  assign send_reg = slot_free & reg_answer;
  assign send_mem = slot_free & mem_ready & !reg_answer;

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      reg_busy <= 1'b0;
      reg_req <= 1'b0;
      reg_held <= 1'b0;
      req_lost <= 1'b0;
    end else begin
      reg_req <= accept_reg;
      req_lost <= (take_reg & reg_busy) | (take_mem & mem_busy);
      if (accept_reg) begin
        reg_busy <= 1'b1;
      end else if (send_reg) begin
        reg_busy <= 1'b0;
      end
      if (send_reg) begin
        reg_held <= 1'b0;
      end else if (reg_done) begin
        reg_held <= 1'b1;
      end
    end
  end

  // request fields, valid while the class is busy
  logic reg_clk;
  logic mem_clk;

  dcal_clock_gate u_reg_gate (
    .clk         (ring_clk),
    .enable      (accept_reg),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    reg_tag <= ring_in_data[55:48];
    reg_addr <= ring_in_data[47:32];
    reg_wdata <= ring_in_data[31:0];
    reg_write <= ring_in_data[56];
    reg_illegal <= ring_in_data[58];
  end

  dcal_clock_gate u_mem_gate (
    .clk         (ring_clk),
    .enable      (accept_mem),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  always_ff @(posedge mem_clk) begin
    mem_tag <= ring_in_data[55:48];
    mem_addr <= ring_in_data[47:32];
    mem_wdata <= ring_in_data[31:0];
    mem_write <= ring_in_data[56];
    mem_illegal <= ring_in_data[58];
  end

  // memory address decode
  logic        estimate;
  logic        upper;
  logic [10:0] key;
  logic        bad_addr;
  logic        refused;
  logic        keep_low;
  logic        reuse_high;
  logic        served;
  logic        read_served;
  logic        low_read;
  logic        word_written;
  logic        hold_low;

  logic        low_valid;
  logic [10:0] low_key;
  logic [31:0] low_data;
  logic        low_hit;
  logic        high_valid;
  logic [10:0] high_key;
  logic [31:0] high_data;
  logic        high_hit;

  assign estimate = (mem_addr[15:14] == 2'b11) & (mem_addr[13:12] != 2'b00);
  assign upper = estimate & mem_addr[0];
  assign key = {mem_addr[13:12], mem_addr[9:1]};
  assign bad_addr = estimate ? (mem_addr[11:10] != 2'b00) : (mem_addr[11:8] != 4'd0);
  assign low_hit = low_valid & (low_key == key);
  assign high_hit = high_valid & (high_key == key);
  assign refused = mem_illegal | bad_addr | (mem_write & upper & !low_hit);
  assign keep_low = estimate & mem_write & !mem_addr[0];
  assign reuse_high = upper & !mem_write & high_hit;
  assign served = acc_done & (acc_status == OK);
  assign read_served = served & !mem_write;
  assign low_read = read_served & estimate & !mem_addr[0];
  assign word_written = served & mem_write & upper;
  assign hold_low = mem_new & keep_low & !refused & drained;

  // memory access through the crossing
  assign acc_req = mem_new & !refused & drained & !keep_low & !reuse_high;
  assign acc_write = mem_write;
  assign acc_macro = mem_addr[15:12];
  assign acc_word = estimate ? mem_addr[9:1] : {1'b0, mem_addr[7:0]};
  assign acc_wdata = {mem_wdata, estimate ? low_data : mem_wdata};

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      mem_busy <= 1'b0;
      mem_new <= 1'b0;
      mem_ready <= 1'b0;
      mem_status <= OK;
      mem_pick <= PICK_ZERO;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      mem_new <= accept_mem;
      if (accept_mem) begin
        mem_busy <= 1'b1;
      end else if (send_mem) begin
        mem_busy <= 1'b0;
      end

      // answer at once or after the access
      if (send_mem) begin
        mem_ready <= 1'b0;
      end else if (mem_new) begin
        mem_ready <= !acc_req;
        mem_status <= refused ? ERROR : (drained ? OK : BUSY);
        mem_pick <= (reuse_high & !refused & drained) ? PICK_KEPT : PICK_ZERO;
      end else if (acc_done) begin
        mem_ready <= 1'b1;
        mem_status <= acc_status;
        mem_pick <= read_served ? (upper ? PICK_HIGH : PICK_LOW) : PICK_ZERO;
      end

      // kept halves of estimate words
      if (hold_low) begin
        low_valid <= 1'b1;
      end else if (word_written) begin
        low_valid <= 1'b0;
      end
      if (low_read) begin
        high_valid <= 1'b1;
      end else if (word_written & high_hit) begin
        high_valid <= 1'b0;
      end
    end
  end

  logic low_clk;
  logic high_clk;

  dcal_clock_gate u_low_gate (
    .clk         (ring_clk),
    .enable      (hold_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_key <= key;
    low_data <= mem_wdata;
  end

  dcal_clock_gate u_high_gate (
    .clk         (ring_clk),
    .enable      (low_read),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_key <= key;
    high_data <= acc_rdata[63:32];
  end

  // response flit
  logic [31:0] mem_data;
  logic [1:0]  rsp_status;
  logic [7:0]  rsp_tag;
  logic [15:0] rsp_addr;
  logic [31:0] rsp_data;

  always_comb begin
    case (mem_pick)
      PICK_LOW: mem_data = acc_rdata[31:0];
      PICK_HIGH: mem_data = acc_rdata[63:32];
      PICK_KEPT: mem_data = high_data;
      default: mem_data = 32'd0;
    endcase
  end

  assign rsp_status = reg_answer ? reg_status : mem_status;
  assign rsp_tag = reg_answer ? reg_tag : mem_tag;
  assign rsp_addr = reg_answer ? reg_addr : mem_addr;
  assign rsp_data = reg_answer ? reg_rdata : mem_data;

  // output port register
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 64'd0;
    end else begin
      ring_out_valid <= send_reg | send_mem | (ring_in_valid & !take);
      if (send_reg | send_mem) begin
        ring_out_data <= {NODE, 1'b1, 1'b0, rsp_status, rsp_tag, rsp_addr, rsp_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
