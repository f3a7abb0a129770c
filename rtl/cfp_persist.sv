// History FIFO, persistence and B-mode blend at the end of the back end.
module cfp_persist (
  input  logic        clk,
  input  logic        clk_be,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hb_valid,
  input  logic [17:0] hb_data,
  input  logic        claim,
  input  logic        p27_valid,
  input  logic        p27_drop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  p27_pix,  // the pixel index is not needed past the sigma filter
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  p27_f,
  input  logic [7:0]  persist_alpha,
  input  logic [9:0]  blend_thr,
  input  logic [7:0]  blend_weight,
  output logic        hb_ready,
  output logic        hist_ok,
  output logic        underrun_set,
  output logic        p31_valid,
  output logic [9:0]  p31_hist,
  output logic [9:0]  p31_disp
);

  localparam int DEPTH = 64;

  // INPUT REGISTER
  // The port goes straight into flops, and the FIFO works from the beat held
  // here one cycle later.
  logic        taken;
  logic        in_valid;
  logic [17:0] in_data;

  assign taken = hb_valid & hb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= hb_data;
  end

  // HISTORY FIFO CONTROL
  // The fill level, the empty flag and a zero flag of owed are kept in
  // registers, so the pointers and the wide counters stay out of the paths
  // that decide a write, a read or hb_ready.

  logic [5:0]         wr_ptr;
  logic [5:0]         rd_ptr;
  logic [6:0]         stored;      // entries held, 0 to 64
  logic               empty;
  logic [10:0]        owed;        // late values still to be dropped
  logic               owed_none;
  logic signed [11:0] hist_avail;  // pushed minus claimed, negative during a burst

  logic       push;
  logic       pop;
  logic       underrun;
  logic       push_drop;
  logic       write;
  logic       read;
  logic       ready_next;
  logic [6:0] stored_next;
  logic [10:0] owed_next;
  logic signed [11:0] hist_avail_next;

  assign push     = in_valid;
  assign pop      = p27_valid;
  assign underrun = pop & empty;
  assign read     = pop & ~empty;

  // A value pushed on the cycle of an underrun is the one that token missed,
  // so it is dropped at once and owed is left unchanged.
  assign push_drop = push & (~owed_none | underrun);
  assign write     = push & ~push_drop;

  assign stored_next = stored + 7'(write) - 7'(read);
  assign owed_next   = owed + 11'(underrun) - 11'(push_drop);
  // Dropped values count as pushed, so hist_avail trails the true supply by
  // owed and errs on the safe side for the drain.
  always_comb begin
    unique case ({push, claim})
      2'b10: hist_avail_next = hist_avail + 12'sd1;
      2'b01: hist_avail_next = hist_avail - 12'sd1;
      default: hist_avail_next = hist_avail;
    endcase
  end

  // The compare with 32 is made on the registered count and picked by the
  // change, to keep the sum out of the path from claim.
  logic supply_ok;

  always_comb begin
    unique case ({push, claim})
      2'b10: supply_ok = hist_avail >= 12'sd31;
      2'b01: supply_ok = hist_avail >= 12'sd33;
      default: supply_ok = hist_avail >= 12'sd32;
    endcase
  end

  // A beat taken at the port is written one cycle later, so hb_ready stays
  // high only while the entries after this edge leave room for the beat taken
  // in this cycle, if one was, and one more.
  always_comb begin
    unique case ({write, taken})
      2'b00: ready_next = read | (stored <= 7'd63);
      2'b11: ready_next = read ? (stored <= 7'd62) : (stored <= 7'd61);
      default: ready_next = read ? (stored <= 7'd63) : (stored <= 7'd62);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr       <= 6'd0;
      rd_ptr       <= 6'd0;
      stored       <= 7'd0;
      empty        <= 1'b1;
      owed         <= 11'd0;
      owed_none    <= 1'b1;
      hist_avail   <= 12'sd0;
      hist_ok      <= 1'b0;
      hb_ready     <= 1'b0;
      underrun_set <= 1'b0;
    end else begin
      wr_ptr       <= wr_ptr + 6'(write);
      rd_ptr       <= rd_ptr + 6'(read);
      stored       <= stored_next;
      empty        <= stored_next == 7'd0;
      owed         <= owed_next;
      owed_none    <= owed_next == 11'd0;
      hist_avail   <= hist_avail_next;
      hist_ok      <= supply_ok;
      hb_ready     <= ready_next;
      underrun_set <= underrun;
    end
  end

  // HISTORY FIFO STORAGE

  logic [17:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [17:0] value;

    cfp_clock_gate u_gate (
      .clk     (clk),
      .en      (write && (wr_ptr == 6'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // PERSISTENCE

  logic        p28_valid;
  logic        p28_drop;
  logic [9:0]  p28_f;
  logic [9:0]  p28_hist;
  logic [7:0]  p28_bmode;
  logic [17:0] p28_new_part;  // alpha * F

  logic [17:0] head;

  assign head = empty ? 18'd0 : entry[rd_ptr];

  always_ff @(posedge clk_be) begin
    p28_drop     <= p27_drop;
    p28_f        <= p27_f;
    p28_hist     <= head[9:0];
    p28_bmode    <= head[17:10];
    p28_new_part <= 18'(persist_alpha) * 18'(p27_f);
  end

  logic        p29_valid;
  logic        p29_drop;
  logic [9:0]  p29_hist_base;   // Pn before its rounding increment
  logic        p29_hist_up;
  logic [7:0]  p29_bmode;
  logic [17:0] p29_bmode_part;  // (256 - w) * 4b

  logic [17:0] persist_sum;
  logic        keep_new;

  // The weights 256 - alpha and 256 - w are folded into the sums as
  // 256 * v - weight * v to keep a 9-bit subtract off the multiplier inputs.
  assign persist_sum = p28_new_part + {p28_hist, 8'd0} - 18'(persist_alpha) * 18'(p28_hist);
  assign keep_new    = p28_f >= p28_hist;

  // The rounding increment of Pn is added in the next stage, where it also
  // enters the blend product as one more term.
  always_ff @(posedge clk_be) begin
    p29_drop       <= p28_drop;
    p29_hist_base  <= keep_new ? p28_f : persist_sum[17:8];
    p29_hist_up    <= ~keep_new & persist_sum[7] & ((persist_sum[6:0] != 7'd0) | persist_sum[8]);
    p29_bmode      <= p28_bmode;
    p29_bmode_part <= {p28_bmode, 10'd0} - 18'(blend_weight) * 18'({p28_bmode, 2'd0});
  end

  // BLEND

  logic        p30_valid;
  logic        p30_drop;
  logic [9:0]  p30_hist;
  logic [7:0]  p30_bmode;
  logic        p30_below;
  logic [17:0] p30_low;   // w[3:0] * Pn + (256 - w) * 4b
  logic [13:0] p30_high;  // w[7:4] * Pn base, weight 16

  logic [9:0]  hist;
  logic [7:0]  hist_up_weight;

  assign hist           = p29_hist_base + 10'(p29_hist_up);
  assign hist_up_weight = p29_hist_up ? blend_weight : 8'd0;

  // The blend product is split in two halves that are summed in p31.
  always_ff @(posedge clk_be) begin
    p30_drop  <= p29_drop;
    p30_hist  <= hist;
    p30_bmode <= p29_bmode;
    p30_below <= hist < blend_thr;
    p30_low   <= 18'(blend_weight[3:0]) * 18'(p29_hist_base) + 18'(hist_up_weight) + p29_bmode_part;
    p30_high  <= 14'(blend_weight[7:4]) * 14'(p29_hist_base);
  end

  logic [17:0] blend_sum;
  logic        blend_up;
  logic [9:0]  blend_round;

  assign blend_sum   = p30_low + {p30_high, 4'd0};
  assign blend_up    = blend_sum[7] & ((blend_sum[6:0] != 7'd0) | blend_sum[8]);
  assign blend_round = blend_sum[17:8] + 10'(blend_up);

  always_ff @(posedge clk_be) begin
    p31_hist <= p30_hist;
    p31_disp <= p30_below ? {p30_bmode, 2'd0} : blend_round;
  end

  // VALID PIPELINE

  always_ff @(posedge clk_be) begin
    if (!rst_n) begin
      p28_valid <= 1'b0;
      p29_valid <= 1'b0;
      p30_valid <= 1'b0;
      p31_valid <= 1'b0;
    end else begin
      p28_valid <= p27_valid;
      p29_valid <= p28_valid;
      p30_valid <= p29_valid;
      p31_valid <= p30_valid & ~p30_drop;
    end
  end

endmodule
