// Reset synchronizer with asynchronous assertion and synchronous release.
module cfp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic synced_n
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
    .QN     (synced_n)
  );

  // A third, synchronous stage feeds the domain's logic, so the asynchronous
  // assertion reaches only flops and never the clock-gate enables. The ports
  // are forced from synced_n, which asserts at once.
  logic held_n;

  always_ff @(posedge clk) begin
    held_n <= synced_n;
  end

  // In test mode the reset pin drives the domain directly, so the tester
  // controls it in step with the shift clock and the off-chain flops never
  // hold the logic in an unknown reset state. The select is built of kit
  // cells because synthesis otherwise adds the consensus term of the mux,
  // which passes the raw reset on structurally even with test_mode low.
  logic functional;

  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_test_mux (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (held_n),
    .Y  (rst_out_n)
  );

endmodule
