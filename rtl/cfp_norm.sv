// Five-pixel range window and decorrelation normalizer, D = 1 - |R1| / R0.
module cfp_norm
  import cfp_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        p03_valid,
  input  logic        p03_drop,
  input  logic [7:0]  p03_pix,
  input  logic [31:0] p03_re,
  input  logic [31:0] p03_im,
  input  logic [31:0] p03_r0,
  output logic        p18_valid,
  output logic        p18_drop,
  output logic [7:0]  p18_pix,
  output logic [17:0] p18_d,
  output logic [5:0]  p18_z,
  output logic        p18_zero
);

  // WINDOW LOOK-AHEAD

  logic        p04_valid;
  logic        p04_drop;
  logic [7:0]  p04_pix;
  logic [31:0] p04_re;
  logic [31:0] p04_im;
  logic [31:0] p04_r0;

  logic        p05_valid;
  logic        p05_drop;
  logic [7:0]  p05_pix;
  logic [31:0] p05_re;
  logic [31:0] p05_im;
  logic [31:0] p05_r0;

  // Trailing taps, one and two pixels behind the centre in p05. Their valid
  // bits are p06_valid and p07_valid.
  logic        p06_valid;
  logic        p07_valid;
  logic [31:0] p06_tap1_re;
  logic [31:0] p06_tap1_im;
  logic [31:0] p06_tap1_r0;
  logic [31:0] p07_tap2_re;
  logic [31:0] p07_tap2_im;
  logic [31:0] p07_tap2_r0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p04_valid <= 1'b0;
      p05_valid <= 1'b0;
      p06_valid <= 1'b0;
      p07_valid <= 1'b0;
    end else begin
      p04_valid <= p03_valid;
      p05_valid <= p04_valid;
      p06_valid <= p05_valid;
      p07_valid <= p06_valid;
    end
  end

  always_ff @(posedge clk) begin
    p04_drop    <= p03_drop;
    p04_pix     <= p03_pix;
    p04_re      <= p03_re;
    p04_im      <= p03_im;
    p04_r0      <= p03_r0;
    p05_drop    <= p04_drop;
    p05_pix     <= p04_pix;
    p05_re      <= p04_re;
    p05_im      <= p04_im;
    p05_r0      <= p04_r0;
    p06_tap1_re <= p05_re;
    p06_tap1_im <= p05_im;
    p06_tap1_r0 <= p05_r0;
    p07_tap2_re <= p06_tap1_re;
    p07_tap2_im <= p06_tap1_im;
    p07_tap2_r0 <= p06_tap1_r0;
  end

  // WINDOW SUMS (p06)

  // A tap outside pixels 0..255 of the lane counts as zero. The drain reads a
  // lane as one burst without gaps, so a valid neighbour is the adjacent pixel
  // whenever the centre's index leaves room for it.
  logic use_next2;
  logic use_next1;
  logic use_prev1;
  logic use_prev2;

  assign use_next2 = p03_valid & (p05_pix[7:1] != 7'h7f);
  assign use_next1 = p04_valid & (p05_pix != 8'hff);
  assign use_prev1 = p06_valid & (p05_pix != 8'h00);
  assign use_prev2 = p07_valid & (p05_pix[7:1] != 7'h00);

  logic signed [34:0] tap_re_next2;
  logic signed [34:0] tap_re_next1;
  logic signed [34:0] tap_re_prev1;
  logic signed [34:0] tap_re_prev2;
  logic signed [34:0] tap_im_next2;
  logic signed [34:0] tap_im_next1;
  logic signed [34:0] tap_im_prev1;
  logic signed [34:0] tap_im_prev2;
  logic [34:0]        tap_r0_next2;
  logic [34:0]        tap_r0_next1;
  logic [34:0]        tap_r0_prev1;
  logic [34:0]        tap_r0_prev2;

  assign tap_re_next2 = use_next2 ? 35'(signed'(p03_re)) : '0;
  assign tap_re_next1 = use_next1 ? 35'(signed'(p04_re)) : '0;
  assign tap_re_prev1 = use_prev1 ? 35'(signed'(p06_tap1_re)) : '0;
  assign tap_re_prev2 = use_prev2 ? 35'(signed'(p07_tap2_re)) : '0;
  assign tap_im_next2 = use_next2 ? 35'(signed'(p03_im)) : '0;
  assign tap_im_next1 = use_next1 ? 35'(signed'(p04_im)) : '0;
  assign tap_im_prev1 = use_prev1 ? 35'(signed'(p06_tap1_im)) : '0;
  assign tap_im_prev2 = use_prev2 ? 35'(signed'(p07_tap2_im)) : '0;
  assign tap_r0_next2 = use_next2 ? 35'(p03_r0) : '0;
  assign tap_r0_next1 = use_next1 ? 35'(p04_r0) : '0;
  assign tap_r0_prev1 = use_prev1 ? 35'(p06_tap1_r0) : '0;
  assign tap_r0_prev2 = use_prev2 ? 35'(p07_tap2_r0) : '0;

  logic               p06_drop;
  logic [7:0]         p06_pix;
  logic signed [34:0] p06_sr;
  logic signed [34:0] p06_si;
  logic [34:0]        p06_s0;

  always_ff @(posedge clk) begin
    p06_drop <= p05_drop;
    p06_pix  <= p05_pix;
    p06_sr   <= 35'(signed'(p05_re)) + tap_re_next1 + tap_re_next2 + tap_re_prev1 + tap_re_prev2;
    p06_si   <= 35'(signed'(p05_im)) + tap_im_next1 + tap_im_next2 + tap_im_prev1 + tap_im_prev2;
    p06_s0   <= 35'(p05_r0) + tap_r0_next1 + tap_r0_next2 + tap_r0_prev1 + tap_r0_prev2;
  end

  // MANTISSAS (p07..p09)

  // Magnitudes and leading one of the power
  logic [5:0]  shift_c;
  logic [33:0] smear_c;

  always_comb begin
    shift_c = '0;
    for (int k = 0; k < 35; k++) begin
      if (p06_s0[k]) begin
        shift_c = 6'(34 - k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 34; k++) begin
      smear_c[k] = |(p06_s0 >> k);
    end
  end

  logic        p07_drop;
  logic [7:0]  p07_pix;
  logic [5:0]  p07_shift;  // 34 - z
  logic [33:0] p07_smear;  // ones from the leading one of c down
  logic [33:0] p07_a;
  logic [33:0] p07_b;
  logic [33:0] p07_c;

  always_ff @(posedge clk) begin
    p07_drop  <= p06_drop;
    p07_pix   <= p06_pix;
    p07_shift <= shift_c;
    p07_smear <= smear_c;
    p07_a     <= p06_sr[34] ? 34'(-p06_sr) : 34'(p06_sr);
    p07_b     <= p06_si[34] ? 34'(-p06_si) : 34'(p06_si);
    p07_c     <= p06_s0[33:0];
  end

  // Shift the leading one of c to bit 34. A magnitude with a one above bit z
  // of c saturates, for either rounding position used in p09.
  logic        p08_valid;
  logic        p08_drop;
  logic [7:0]  p08_pix;
  logic        p08_zero;
  logic [5:0]  p08_z;
  logic [33:0] p08_c;      // leading one at bit 34 dropped
  logic [35:0] p08_a;
  logic [35:0] p08_b;
  logic        p08_a_over17;
  logic        p08_a_over18;
  logic        p08_b_over17;
  logic        p08_b_over18;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p08_valid <= 1'b0;
    end else begin
      p08_valid <= p07_valid;
    end
  end

  always_ff @(posedge clk) begin
    p08_drop     <= p07_drop;
    p08_pix      <= p07_pix;
    p08_zero     <= ~p07_smear[0];
    p08_z        <= 6'd34 - p07_shift;
    p08_c        <= p07_c << p07_shift;
    p08_a        <= 36'(p07_a) << p07_shift;
    p08_b        <= 36'(p07_b) << p07_shift;
    p08_a_over17 <= |(p07_a & ~p07_smear);
    p08_a_over18 <= |(p07_a & ~{p07_smear[32:0], 1'b1});
    p08_b_over17 <= |(p07_b & ~p07_smear);
    p08_b_over18 <= |(p07_b & ~{p07_smear[32:0], 1'b1});
  end

  // Round to 18 bits. When c rounds up to 2^18 the exponent grows by one, so
  // the magnitudes are rounded one bit higher.
  logic        c_carry;
  logic        c_up;
  logic        a_up17;
  logic        a_up18;
  logic        b_up17;
  logic        b_up18;
  logic [18:0] a_round17;
  logic [18:0] a_round18;
  logic [18:0] b_round17;
  logic [18:0] b_round18;
  logic [17:0] a_mant;
  logic [17:0] b_mant;

  assign c_carry   = &p08_c[33:16];
  assign c_up      = p08_c[16] & (p08_c[17] | (|p08_c[15:0]));

  assign a_up17    = p08_a[16] & (p08_a[17] | (|p08_a[15:0]));
  assign a_up18    = p08_a[17] & (p08_a[18] | (|p08_a[16:0]));
  assign b_up17    = p08_b[16] & (p08_b[17] | (|p08_b[15:0]));
  assign b_up18    = p08_b[17] & (p08_b[18] | (|p08_b[16:0]));
  assign a_round17 = {1'b0, p08_a[34:17]} + 19'(a_up17);
  assign a_round18 = {1'b0, p08_a[35:18]} + 19'(a_up18);
  assign b_round17 = {1'b0, p08_b[34:17]} + 19'(b_up17);
  assign b_round18 = {1'b0, p08_b[35:18]} + 19'(b_up18);

  always_comb begin
    if (c_carry) begin
      a_mant = (p08_a_over18 | a_round18[18]) ? 18'h3ffff : a_round18[17:0];
      b_mant = (p08_b_over18 | b_round18[18]) ? 18'h3ffff : b_round18[17:0];
    end else begin
      a_mant = (p08_a_over17 | a_round17[18]) ? 18'h3ffff : a_round17[17:0];
      b_mant = (p08_b_over17 | b_round17[18]) ? 18'h3ffff : b_round17[17:0];
    end
  end

  logic        p09_valid;
  logic        p09_drop;
  logic [7:0]  p09_pix;
  logic        p09_zero;
  logic [5:0]  p09_z;
  logic [16:0] p09_cm;  // bit 17 is always set, a round-up to 2^18 wraps to 2^17
  logic [17:0] p09_am;
  logic [17:0] p09_bm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p09_valid <= 1'b0;
    end else begin
      p09_valid <= p08_valid;
    end
  end

  always_ff @(posedge clk) begin
    p09_drop <= p08_drop;
    p09_pix  <= p08_pix;
    p09_zero <= p08_zero;
    p09_z    <= p08_z;
    p09_cm   <= p08_c[33:17] + 17'(c_up);
    p09_am   <= a_mant;
    p09_bm   <= b_mant;
  end

  // RECIPROCAL OF CM (p10..p12)

  logic [17:0] p10_recip_base;  // bit 18 is set only where bit 17 is clear
  logic [11:0] p10_recip_slope;
  logic [10:0] p10_recip_frac;

  logic [17:0] p11_recip_base;
  logic [22:0] p11_recip_prod;

  logic        recip_up;
  logic [18:0] p12_rc;

  always_ff @(posedge clk) begin
    p10_recip_base  <= 18'(recip_base(p09_cm[16:11]));
    p10_recip_slope <= recip_slope(p09_cm[16:11]);
    p10_recip_frac  <= p09_cm[10:0];
    p11_recip_base  <= p10_recip_base;
    p11_recip_prod  <= p10_recip_slope * p10_recip_frac;
    p12_rc          <= {~p11_recip_base[17], p11_recip_base} - {7'b0, p11_recip_prod[22:11]} - 19'(recip_up);
  end

  assign recip_up = p11_recip_prod[10] & (p11_recip_prod[11] | (|p11_recip_prod[9:0]));

  // SQUARED MAGNITUDE (p10, p11)

  logic [35:0] a_square;
  logic [35:0] b_square;

  assign a_square = p09_am * p09_am;
  assign b_square = p09_bm * p09_bm;

  logic        p10_valid;
  logic        p10_drop;
  logic [7:0]  p10_pix;
  logic        p10_zero;
  logic [5:0]  p10_z;
  logic [34:0] p10_a_sq;  // bit 1 of a square is always zero and is not stored
  logic [34:0] p10_b_sq;

  logic        p11_valid;
  logic        p11_drop;
  logic [7:0]  p11_pix;
  logic        p11_zero;
  logic [5:0]  p11_z;
  logic [36:0] p11_m2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p10_valid <= 1'b0;
      p11_valid <= 1'b0;
    end else begin
      p10_valid <= p09_valid;
      p11_valid <= p10_valid;
    end
  end

  always_ff @(posedge clk) begin
    p10_drop <= p09_drop;
    p10_pix  <= p09_pix;
    p10_zero <= p09_zero;
    p10_z    <= p09_z;
    p10_a_sq <= {34'(a_square >> 2), a_square[0]};
    p10_b_sq <= {34'(b_square >> 2), b_square[0]};
    p11_drop <= p10_drop;
    p11_pix  <= p10_pix;
    p11_zero <= p10_zero;
    p11_z    <= p10_z;
    p11_m2   <= 37'({p10_a_sq[34:1], 1'b0, p10_a_sq[0]}) + 37'({p10_b_sq[34:1], 1'b0, p10_b_sq[0]});
  end

  // EVEN NORMALIZATION OF M2 (p12, p13)

  // Half of the even left shift that brings m2 into [2^35, 2^37)
  logic [4:0] half_m2;

  always_comb begin
    half_m2 = '0;
    for (int k = 0; k < 35; k++) begin
      if (p11_m2[k]) begin
        half_m2 = 5'((36 - k) / 2);
      end
    end
    if (p11_m2[36:35] != 2'b00) begin
      half_m2 = '0;
    end
  end

  logic        p12_valid;
  logic        p12_drop;
  logic [7:0]  p12_pix;
  logic        p12_zero;
  logic [5:0]  p12_z;
  logic        p12_m2_zero;
  logic [4:0]  p12_half;
  logic [36:0] p12_m2;

  // Shift, then round the interpolation fraction to 12 bits
  logic [36:0] m2_norm;
  logic        frac_up;
  logic [12:0] frac_round;

  assign m2_norm    = p12_m2 << {p12_half, 1'b0};
  assign frac_up    = m2_norm[18] & (m2_norm[19] | (|m2_norm[17:0]));
  assign frac_round = {1'b0, m2_norm[30:19]} + 13'(frac_up);

  logic        p13_valid;
  logic        p13_drop;
  logic [7:0]  p13_pix;
  logic        p13_zero;
  logic [5:0]  p13_z;
  logic        p13_m2_zero;
  logic [4:0]  p13_half;
  logic [5:0]  p13_index;  // mn >> 31
  logic [12:0] p13_frac;
  logic [18:0] p13_rc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p12_valid <= 1'b0;
      p13_valid <= 1'b0;
    end else begin
      p12_valid <= p11_valid;
      p13_valid <= p12_valid;
    end
  end

  always_ff @(posedge clk) begin
    p12_drop    <= p11_drop;
    p12_pix     <= p11_pix;
    p12_zero    <= p11_zero;
    p12_z       <= p11_z;
    p12_m2_zero <= p11_m2 == '0;
    p12_half    <= half_m2;
    p12_m2      <= p11_m2;
    p13_drop    <= p12_drop;
    p13_pix     <= p12_pix;
    p13_zero    <= p12_zero;
    p13_z       <= p12_z;
    p13_m2_zero <= p12_m2_zero;
    p13_half    <= p12_half;
    p13_index   <= m2_norm[36:31];
    p13_frac    <= frac_round;
    p13_rc      <= p12_rc;
  end

  // SQUARE ROOT (p14..p16)

  // From index 32 up the base is at least 2^18 and the slope below 4096, so
  // bits 18..17 of the base and 12..11 of the slope follow from index bit 5.
  logic        p14_valid;
  logic        p14_drop;
  logic [7:0]  p14_pix;
  logic        p14_zero;
  logic [5:0]  p14_z;
  logic        p14_m2_zero;
  logic [4:0]  p14_half;
  logic        p14_sqrt_high;  // index >= 32
  logic [16:0] p14_sqrt_base;
  logic [10:0] p14_sqrt_slope;
  logic [12:0] p14_frac;
  logic [18:0] p14_rc;

  logic        p15_valid;
  logic        p15_drop;
  logic [7:0]  p15_pix;
  logic        p15_zero;
  logic [5:0]  p15_z;
  logic        p15_m2_zero;
  logic [4:0]  p15_half;
  logic        p15_sqrt_high;
  logic [16:0] p15_sqrt_base;
  logic [24:0] p15_sqrt_prod;  // slope * frac < 2^25
  logic [18:0] p15_rc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p14_valid <= 1'b0;
      p15_valid <= 1'b0;
    end else begin
      p14_valid <= p13_valid;
      p15_valid <= p14_valid;
    end
  end

  always_ff @(posedge clk) begin
    p14_drop       <= p13_drop;
    p14_pix        <= p13_pix;
    p14_zero       <= p13_zero;
    p14_z          <= p13_z;
    p14_m2_zero    <= p13_m2_zero;
    p14_half       <= p13_half;
    p14_sqrt_high  <= p13_index[5];
    p14_sqrt_base  <= 17'(sqrt_base(p13_index));
    p14_sqrt_slope <= 11'(sqrt_slope(p13_index));
    p14_frac       <= p13_frac;
    p14_rc         <= p13_rc;
    p15_drop       <= p14_drop;
    p15_pix        <= p14_pix;
    p15_zero       <= p14_zero;
    p15_z          <= p14_z;
    p15_m2_zero    <= p14_m2_zero;
    p15_half       <= p14_half;
    p15_sqrt_high  <= p14_sqrt_high;
    p15_sqrt_base  <= p14_sqrt_base;
    p15_sqrt_prod  <= 25'({~p14_sqrt_high, p14_sqrt_high, p14_sqrt_slope} * p14_frac);
    p15_rc         <= p14_rc;
  end

  // Interpolate, then undo half of the normalizing shift with rounding
  logic        sqrt_up;
  logic [18:0] sqrt_value;
  logic [37:0] sqrt_shifted;
  logic        mag_up;
  logic [18:0] mag;

  assign sqrt_up      = p15_sqrt_prod[11] & (p15_sqrt_prod[12] | (|p15_sqrt_prod[10:0]));
  assign sqrt_value   = {p15_sqrt_high, ~p15_sqrt_high, p15_sqrt_base} + {6'b0, p15_sqrt_prod[24:12]} + 19'(sqrt_up);
  assign sqrt_shifted = {sqrt_value, 19'b0} >> p15_half;
  assign mag_up       = sqrt_shifted[18] & (sqrt_shifted[19] | (|sqrt_shifted[17:0]));
  assign mag          = sqrt_shifted[37:19] + 19'(mag_up);

  logic        p16_valid;
  logic        p16_drop;
  logic [7:0]  p16_pix;
  logic        p16_zero;
  logic [5:0]  p16_z;
  logic [18:0] p16_mag;
  logic [18:0] p16_rc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p16_valid <= 1'b0;
    end else begin
      p16_valid <= p15_valid;
    end
  end

  always_ff @(posedge clk) begin
    p16_drop <= p15_drop;
    p16_pix  <= p15_pix;
    p16_zero <= p15_zero;
    p16_z    <= p15_z;
    p16_mag  <= p15_m2_zero ? '0 : mag;
    p16_rc   <= p15_rc;
  end

  // DECORRELATION (p17, p18)

  logic        p17_valid;
  logic        p17_drop;
  logic [7:0]  p17_pix;
  logic        p17_zero;
  logic [5:0]  p17_z;
  logic [36:0] p17_prod;  // mag * rc < 2^37

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p17_valid <= 1'b0;
    end else begin
      p17_valid <= p16_valid;
    end
  end

  always_ff @(posedge clk) begin
    p17_drop <= p16_drop;
    p17_pix  <= p16_pix;
    p17_zero <= p16_zero;
    p17_z    <= p16_z;
    p17_prod <= 37'(p16_mag * p16_rc);
  end

  logic        ratio_up;
  logic [19:0] ratio;
  logic        ratio_over;
  logic [18:0] decorr;
  logic [17:0] d_clamped;

  assign ratio_up   = p17_prod[16] & (p17_prod[17] | (|p17_prod[15:0]));
  assign ratio      = p17_prod[36:17] + 20'(ratio_up);
  assign ratio_over = ratio > 20'h40000;
  assign decorr     = 19'h40000 - ratio[18:0];
  assign d_clamped  = ratio_over ? '0 : (decorr[18] ? 18'h3ffff : decorr[17:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p18_valid <= 1'b0;
    end else begin
      p18_valid <= p17_valid;
    end
  end

  always_ff @(posedge clk) begin
    p18_drop <= p17_drop;
    p18_pix  <= p17_pix;
    p18_zero <= p17_zero;
    p18_z    <= p17_zero ? '0 : p17_z;
    p18_d    <= p17_zero ? '0 : d_clamped;
  end

endmodule
