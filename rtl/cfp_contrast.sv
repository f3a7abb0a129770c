// Contrast mapping of the decorrelation through the knee and the square-root curve.
module cfp_contrast
  import cfp_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        p18_valid,
  input  logic        p18_drop,
  input  logic [7:0]  p18_pix,
  input  logic [17:0] p18_d,
  input  logic [5:0]  p18_z,
  input  logic        p18_zero,
  input  logic [5:0]  noise_floor,
  input  logic [11:0] knee_step,
  output logic        p22_valid,
  output logic        p22_drop,
  output logic [7:0]  p22_pix,
  output logic [9:0]  p22_c
);

  // VALID PIPELINE

  logic p19_valid;
  logic p20_valid;
  logic p21_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p19_valid <= 1'b0;
      p20_valid <= 1'b0;
      p21_valid <= 1'b0;
      p22_valid <= 1'b0;
    end else begin
      p19_valid <= p18_valid;
      p20_valid <= p19_valid;
      p21_valid <= p20_valid;
      p22_valid <= p21_valid;
    end
  end

  // KNEE

  logic        p19_drop;
  logic [7:0]  p19_pix;
  logic [17:0] p19_d;
  logic [13:0] p19_knee_low;   // scale bits 1:0 times the step
  logic [13:0] p19_knee_high;  // scale bits 3:2 times the step

  logic [5:0] exponent;
  logic [6:0] excess;
  logic [3:0] margin;
  logic [3:0] knee_scale;

  assign exponent   = p18_zero ? 6'd0 : p18_z;
  assign excess     = {1'b0, exponent} - {1'b0, noise_floor};
  assign margin     = excess[6] ? 4'd0 : (excess[5:4] != 2'd0) ? 4'd15 : excess[3:0];
  assign knee_scale = 4'd15 - margin;

  always_ff @(posedge clk) begin
    p19_drop      <= p18_drop;
    p19_pix       <= p18_pix;
    p19_d         <= p18_d;
    p19_knee_low  <= 14'(knee_scale[1:0]) * 14'(knee_step);
    p19_knee_high <= 14'(knee_scale[3:2]) * 14'(knee_step);
  end

  // CURVE SEGMENT

  logic        p20_drop;
  logic [7:0]  p20_pix;
  logic [9:0]  p20_base;
  logic [8:0]  p20_slope;
  logic [13:0] p20_fraction;

  logic [18:0] above;
  logic [17:0] x;

  // The knee product is finished here as part of a three-input subtract.
  assign above = {1'b0, p19_d} - {5'd0, p19_knee_low} - {3'd0, p19_knee_high, 2'd0};
  assign x     = above[18] ? 18'd0 : above[17:0];

  always_ff @(posedge clk) begin
    p20_drop     <= p19_drop;
    p20_pix      <= p19_pix;
    p20_base     <= curve({1'b0, x[17:14]});
    p20_slope    <= curve_slope(x[17:14]);
    p20_fraction <= x[13:0];
  end

  // INTERPOLATION PRODUCT

  logic        p21_drop;
  logic [7:0]  p21_pix;
  logic [9:0]  p21_base;
  logic [22:0] p21_product;

  always_ff @(posedge clk) begin
    p21_drop    <= p20_drop;
    p21_pix     <= p20_pix;
    p21_base    <= p20_base;
    p21_product <= 23'(p20_slope) * 23'(p20_fraction);
  end

  // ROUNDED SUM

  logic round_up;

  assign round_up = p21_product[13] & ((p21_product[12:0] != 13'd0) | p21_product[14]);

  always_ff @(posedge clk) begin
    p22_drop <= p21_drop;
    p22_pix  <= p21_pix;
    p22_c    <= p21_base + p21_product[22:14] + 10'(round_up);
  end

endmodule
