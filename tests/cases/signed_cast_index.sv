module signed_cast_index;

  bit [7:0] history [32];
  longint cycle;
  int delay;
  bit [4:0] slot;
  int outside;

  initial begin
    foreach (history[i]) history[i] = 8'(i + 1);
    delay = 1;
    outside = 0;

    // the cast keeps the sign of cycle - delay, so the index runs from -16 to 15
    for (cycle = 1; cycle < 64; cycle++) begin
      slot = 5'(cycle - delay);
      if (history[5'(cycle - delay)] !== history[slot]) begin
        outside++;
        if (outside == 1)
          $display("cycle %0d: index %0d reads %0d, slot %0d reads %0d", cycle, 5'(cycle - delay),
                   history[5'(cycle - delay)], slot, history[slot]);
      end
    end

    $display("%0d of 63 reads through the signed index differ from the unsigned slot", outside);
    $finish;
  end

endmodule
