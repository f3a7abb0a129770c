// Reset synchronizer with asynchronous assertion and synchronous release.
module cfp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_qn;

  // The cell stores the complement of D and offers only QN. SETN low forces
  // QN to 0 and RESETN low forces QN to 1, so the first stage is preset through
  // RESETN and the second stage, inverting it once more, is cleared through SETN.
  // The output therefore falls as soon as rst_in_n is asserted and rises on the
  // second clock edge after its release.

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (rst_out_n)
  );

endmodule
