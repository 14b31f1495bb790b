module resend_edges;

  int  edge_count;
  bit  counting;
  bit  loaded_seen;
  bit  probe_seen;
  bit  released;

  // clk edges from the first release of rst_n, edge 1 being the first rising edge after it
  always @(posedge dcal_tb.pins.rst_n) begin
    if (!released) begin
      released = 1;
      counting = 1;
      edge_count = 0;
    end
  end

  always @(posedge dcal_tb.pins.clk) begin
    if (counting) begin
      edge_count++;
      if (dcal_tb.dut.u_regs.cfg_arrived) begin
        $display("edge %0d: register %0d arrives", edge_count, dcal_tb.dut.u_regs.cfg_index_held);
      end
      if (dcal_tb.dut.u_regs.cfg_loaded && !loaded_seen) begin
        loaded_seen = 1;
        $display("edge %0d: LOADED is set", edge_count);
      end
      if (dcal_tb.pins.prb_en && !probe_seen) begin
        probe_seen = 1;
        $display("edge %0d: prb_en is high", edge_count);
      end
      if (edge_count == 700) begin
        $finish;
      end
    end
  end

endmodule
