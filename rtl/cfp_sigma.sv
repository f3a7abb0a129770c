// Sigma filter over five neighboring contrast values of one lane.
module cfp_sigma (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       p22_valid,
  input  logic       p22_drop,
  input  logic [7:0] p22_pix,
  input  logic [9:0] p22_c,
  input  logic [9:0] sigma_thr,
  output logic       p27_valid,
  output logic       p27_drop,
  output logic [7:0] p27_pix,
  output logic [9:0] p27_f
);

  // Odd tap counts have no ties, so the rounded quotient is the floor of
  // (sum + (n - 1) / 2) / n. Both reciprocals give that floor exactly for
  // every sum of 0..5115, so no remainder correction is needed.
  localparam logic [11:0] RECIP3 = 12'd2731;  // ceil(2^13 / 3)
  localparam logic [11:0] RECIP5 = 12'd3277;  // ceil(2^14 / 5)

  // LOOK-AHEAD

  logic       p23_valid;
  logic       p23_drop;
  logic [7:0] p23_pix;
  logic [9:0] p23_c;
  logic       p24_valid;
  logic       p24_drop;
  logic [7:0] p24_pix;
  logic [9:0] p24_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p23_valid <= 1'b0;
      p24_valid <= 1'b0;
    end else begin
      p23_valid <= p22_valid;
      p24_valid <= p23_valid;
    end
  end

  always_ff @(posedge clk) begin
    p23_drop <= p22_drop;
    p23_pix  <= p22_pix;
    p23_c    <= p22_c;
    p24_drop <= p23_drop;
    p24_pix  <= p23_pix;
    p24_c    <= p23_c;
  end

  // TAP SELECTION

  logic       p25_valid;  // also the valid of tap -1
  logic       p25_drop;
  logic [7:0] p25_pix;
  logic [9:0] p25_c;      // also tap -1
  logic [2:0] p25_count;
  logic [9:0] p25_prev2;  // masked taps
  logic [9:0] p25_prev1;
  logic [9:0] p25_next1;
  logic [9:0] p25_next2;
  logic       p26_valid;  // also the valid of tap -2
  logic [9:0] p26_c;      // tap -2

  logic [10:0] center_high;
  logic [10:0] thr_prev2;
  logic [10:0] thr_prev1;
  logic [10:0] thr_next1;
  logic [10:0] thr_next2;
  logic        in_prev2;
  logic        in_prev1;
  logic        in_next1;
  logic        in_next2;
  logic        sel_prev2;
  logic        sel_prev1;
  logic        sel_next1;
  logic        sel_next2;
  logic [9:0]  tap_prev2;
  logic [9:0]  tap_prev1;
  logic [9:0]  tap_next1;
  logic [9:0]  tap_next2;

  assign center_high = {1'b0, p24_c} + {1'b0, sigma_thr};
  assign thr_prev2   = {1'b0, p26_c} + {1'b0, sigma_thr};
  assign thr_prev1   = {1'b0, p25_c} + {1'b0, sigma_thr};
  assign thr_next1   = {1'b0, p23_c} + {1'b0, sigma_thr};
  assign thr_next2   = {1'b0, p22_c} + {1'b0, sigma_thr};

  // Lane edges
  assign in_prev2 = p26_valid && (p24_pix[7:1] != 7'd0);
  assign in_prev1 = p25_valid && (p24_pix != 8'd0);
  assign in_next1 = p23_valid && (p24_pix != 8'd255);
  assign in_next2 = p22_valid && (p24_pix[7:1] != 7'h7f);

  assign sel_prev2 = in_prev2 && ({1'b0, p26_c} <= center_high) && ({1'b0, p24_c} <= thr_prev2);
  assign sel_prev1 = in_prev1 && ({1'b0, p25_c} <= center_high) && ({1'b0, p24_c} <= thr_prev1);
  assign sel_next1 = in_next1 && ({1'b0, p23_c} <= center_high) && ({1'b0, p24_c} <= thr_next1);
  assign sel_next2 = in_next2 && ({1'b0, p22_c} <= center_high) && ({1'b0, p24_c} <= thr_next2);

  assign tap_prev2 = sel_prev2 ? p26_c : 10'd0;
  assign tap_prev1 = sel_prev1 ? p25_c : 10'd0;
  assign tap_next1 = sel_next1 ? p23_c : 10'd0;
  assign tap_next2 = sel_next2 ? p22_c : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p25_valid <= 1'b0;
      p26_valid <= 1'b0;
    end else begin
      p25_valid <= p24_valid;
      p26_valid <= p25_valid;
    end
  end

  always_ff @(posedge clk) begin
    p25_drop  <= p24_drop;
    p25_pix   <= p24_pix;
    p25_c     <= p24_c;
    p25_count <= 3'd1 + 3'(sel_prev2) + 3'(sel_prev1) + 3'(sel_next1) + 3'(sel_next2);
    p25_prev2 <= tap_prev2;
    p25_prev1 <= tap_prev1;
    p25_next1 <= tap_next1;
    p25_next2 <= tap_next2;
    p26_c     <= p25_c;
  end

  // SUM AND EVEN QUOTIENTS

  logic        p26_drop;
  logic [7:0]  p26_pix;
  logic [2:0]  p26_count;
  logic [12:0] p26_sum;
  logic [9:0]  p26_half;
  logic [9:0]  p26_quarter;

  logic [12:0] sum;
  logic        half_up;
  logic        quarter_up;

  assign sum = 13'(p25_c) + 13'(p25_prev2) + 13'(p25_prev1) + 13'(p25_next1) + 13'(p25_next2);

  // Round half to even
  assign half_up    = sum[0] & sum[1];
  assign quarter_up = sum[1] & (sum[0] | sum[2]);

  always_ff @(posedge clk) begin
    p26_drop    <= p25_drop;
    p26_pix     <= p25_pix;
    p26_count   <= p25_count;
    p26_sum     <= sum;
    p26_half    <= 10'(sum[12:1]) + 10'(half_up);
    p26_quarter <= 10'(sum[12:2]) + 10'(quarter_up);
  end

  // ODD QUOTIENTS AND SELECT

  logic [9:0] third;
  logic [9:0] fifth;
  logic [9:0] quotient;

  assign third = 10'(((24'(p26_sum) + 24'd1) * 24'(RECIP3)) >> 13);
  assign fifth = 10'(((24'(p26_sum) + 24'd2) * 24'(RECIP5)) >> 14);

  always_comb begin
    case (p26_count)
      3'd2:    quotient = p26_half;
      3'd3:    quotient = third;
      3'd4:    quotient = p26_quarter;
      3'd5:    quotient = fifth;
      default: quotient = p26_sum[9:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p27_valid <= 1'b0;
    end else begin
      p27_valid <= p26_valid;
    end
  end

  always_ff @(posedge clk) begin
    p27_drop <= p26_drop;
    p27_pix  <= p26_pix;
    p27_f    <= quotient;
  end

endmodule
