// the clock gate's model, which the models read from the Liberty leave out
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
