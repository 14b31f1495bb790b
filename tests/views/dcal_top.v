// a top level that holds the block as one cell, for timing its Liberty model
module dcal_top (
  input         clk,
  input         rst_n,
  input         drv_valid,
  input  [1:0]  drv_chain,
  input  [63:0] drv_data,
  input         obs_valid,
  input  [27:0] obs_data,
  output        prb_en,
  output [15:0] prb_data,
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in_valid,
  input  [63:0] ring_in_data,
  output        ring_out_valid,
  output [63:0] ring_out_data,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);
  dcal u_dcal (
    .clk(clk), .rst_n(rst_n),
    .drv_valid(drv_valid), .drv_chain(drv_chain), .drv_data(drv_data),
    .obs_valid(obs_valid), .obs_data(obs_data),
    .prb_en(prb_en), .prb_data(prb_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
