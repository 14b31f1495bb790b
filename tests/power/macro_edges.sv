module macro_edges (
  input logic clock,
  input logic enable,
  input logic write,
  input logic read
);

  longint edges [8];

  // state of the port at each rising clock edge, in the order that the Liberty's power conditions use
  always @(posedge clock) edges[{enable, write, read}]++;

  final $display("macro edges %m %0d %0d %0d %0d %0d %0d %0d %0d",
                 edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], edges[7]);

endmodule
