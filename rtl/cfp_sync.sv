// Two-flop synchronizer for a level crossing between the clock domains.
module cfp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // The flops carry no reset because every level sent through here comes from a
  // register that is itself reset, so the output settles within two edges.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
