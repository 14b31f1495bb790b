--- a/rtl/dcal.sv
+++ b/rtl/dcal.sv
@@ -71,6 +71,7 @@
   logic [63:0]  acc_rdata;
   logic         drained;
   logic         req_lost;
+  logic         error_sent;
 
   // settings in force
   logic [3:0]   delay;
@@ -196,7 +197,8 @@
     .acc_status     (acc_status),
     .acc_rdata      (acc_rdata),
     .drained        (drained),
-    .req_lost       (req_lost)
+    .req_lost       (req_lost),
+    .error_sent     (error_sent)
   );
 
   dcal_regs u_regs (
@@ -223,6 +225,7 @@
     .acc_rdata          (acc_rdata),
     .drained            (drained),
     .req_lost           (req_lost),
+    .error_sent         (error_sent),
     .cfg_loaded         (cfg_loaded),
     .cfg_run            (cfg_run),
     .cfg_hold           (cfg_hold),
--- a/rtl/dcal_probe.sv
+++ b/rtl/dcal_probe.sv
@@ -29,7 +29,7 @@
       state <= {state[20:0], bit0, bit1};
       walsh <= walsh + 3'd1;
     end else begin
-      state <= seed;
+      state <= {seed[22:1], 1'b1};
       walsh <= 3'd0;
     end
   end
--- a/rtl/dcal_regs.sv
+++ b/rtl/dcal_regs.sv
@@ -22,6 +22,7 @@
   output logic [63:0] acc_rdata,
   output logic        drained,
   input  logic        req_lost,
+  input  logic        error_sent,
   output logic        cfg_loaded,
   output logic        cfg_run,
   output logic        cfg_hold,
@@ -168,6 +169,7 @@
   logic [22:0] copy_seed;
   logic [31:0] copy_scratch;
   logic [15:0] ring_lost;
+  logic        error_seen;
   logic        loaded;
 
   // ring copies of the status
@@ -202,7 +204,7 @@
     width_mask = 32'd0;
     value = 32'd0;
     case (index)
-      5'h00: value = 32'hDCA10100;
+      5'h00: value = 32'hDCA10101;
       5'h01: begin
         main_reg = 1'b1;
         width_mask = 32'h0000_0007;
@@ -258,7 +260,7 @@
       5'h11: value = st_cap_skips;
       5'h12: value = st_updates;
       5'h13: value = {16'd0, st_update_cycles};
-      5'h14: value = {16'd0, ring_lost};
+      5'h14: value = {15'd0, error_seen, ring_lost};
       5'h15: value = st_capture_count;
       default: known = 1'b0;
     endcase
@@ -406,6 +408,21 @@
     end
   end
 
+  // an error placed in the cycle of the clearing read sets the bit again
+  logic lost_read;
+
+  assign lost_read = reg_req & !reg_write & !refused & (index == 5'h14);
+
+  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
+    if (!rst_ring_n) begin
+      error_seen <= 1'b0;
+    end else if (error_sent) begin
+      error_seen <= 1'b1;
+    end else if (lost_read) begin
+      error_seen <= 1'b0;
+    end
+  end
+
   // status from the main domain
   logic stat_new;
   logic status_clk;
--- a/rtl/dcal_ring.sv
+++ b/rtl/dcal_ring.sv
@@ -23,7 +23,8 @@
   input  logic [1:0]  acc_status,
   input  logic [63:0] acc_rdata,
   input  logic        drained,
-  output logic        req_lost
+  output logic        req_lost,
+  output logic        error_sent
 );
 
   localparam logic [3:0] NODE = 4'd3;
@@ -273,6 +274,8 @@
   assign rsp_addr = reg_answer ? reg_addr : mem_addr;
   assign rsp_data = reg_answer ? reg_rdata : mem_data;
 
+  assign error_sent = (send_reg | send_mem) & (rsp_status == ERROR);
+
   // output port register
   always_ff @(posedge ring_clk or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
