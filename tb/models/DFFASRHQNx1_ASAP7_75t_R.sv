// Simulation model of the ASAP7 flop with asynchronous set and reset, from its Liberty function.
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state_n; // IQN

  // SETN clears IQN and RESETN presets it, and with both low the clear wins.
  // Releasing SETN while RESETN is still low is not modelled.
  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      state_n <= 1'b0;
    end else if (!RESETN) begin
      state_n <= 1'b1;
    end else begin
      state_n <= !D;
    end
  end

  // Levels act at once, also on an input held low from time zero
  always_comb begin
    if (!SETN) begin
      QN = 1'b0;
    end else if (!RESETN) begin
      QN = 1'b1;
    end else begin
      QN = state_n;
    end
  end

endmodule
