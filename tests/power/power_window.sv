module power_window;

  real   from_ns;
  real   to_ns;
  string file;
  int    pairs;
  int    idle;
  bit    in_burst;

  // activity of the design from one time to another of the workload run
  initial begin
    from_ns = 0.0;
    to_ns = 0.0;
    file = "activity.saif";
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
    void'($value$plusargs("window_file=%s", file));
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, dcal_tb.dut);
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $display("window %0.1f to %0.1f ns written", from_ns, to_ns);
      $dumpflush;
      $finish;
    end
  end

  // first and last pair of each burst of drive samples, a burst ending after 64 idle cycles
  always @(posedge dcal_tb.pins.clk) begin
    if (dcal_tb.pins.drv_valid) begin
      pairs++;
      if (!in_burst) $display("burst start: pair %0d at %0.1f ns", pairs, $realtime);
      in_burst = 1;
      idle = 0;
    end else if (in_burst) begin
      idle++;
      if (idle == 64) begin
        $display("burst end: pair %0d at %0.1f ns", pairs, $realtime - 64.0 * 8.70);
        in_burst = 0;
      end
    end
  end

endmodule
