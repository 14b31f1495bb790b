module forward_reads (
  input logic       clock,
  input logic [4:0] valid,
  input logic       take_sum,
  input logic       take_fwd
);

  longint pair_reads;
  longint replaced;

  // a pair read is used two cycles on, when the pair sits in valid[2]; forwarding then replaces its data
  always @(posedge clock) begin
    if (valid[0]) pair_reads++;
    if (valid[2] && (take_sum || take_fwd)) replaced++;
  end

  final $display("forward reads %m %0d %0d %0.3f", pair_reads, replaced, $realtime);

endmodule
