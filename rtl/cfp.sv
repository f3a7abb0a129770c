// Blood-flow decorrelation processor, top level.
module cfp #(
  parameter int LANES = 6
) (
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                iq_valid,
  input  logic                iq_first,
  input  logic [32*LANES-1:0] iq_data,
  output logic                iq_ready,
  input  logic                hb_valid,
  input  logic [17:0]         hb_data,
  output logic                hb_ready,
  output logic                out_valid,
  output logic [19:0]         out_data,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in,
  input  logic                ring_load,
  output logic                ring_out,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [16:0]         scan_in,
  output logic [16:0]         scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic core_port_enable;  // synchronizer output, ahead of the test bypass
  logic ring_rst_sync_n;
  logic ring_synced_n;     // synchronizer output, ahead of the test bypass

  cfp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n),
    .synced_n  (core_port_enable)
  );

  cfp_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n),
    .synced_n  (ring_synced_n)
  );

  // CONFIGURATION
  logic        req;
  logic        ack;
  logic [1:0]  status;
  logic [58:0] shadow;
  logic        shadow_valid;
  logic        shadow_valid_core;
  logic        cfg_ready;
  logic        first_held;
  logic [4:0]  ens_len;
  logic [5:0]  noise_floor;
  logic [11:0] knee_step;
  logic [9:0]  sigma_thr;
  logic [7:0]  persist_alpha;
  logic [9:0]  blend_thr;
  logic [7:0]  blend_weight;
  logic        underrun_set;
  logic        mismatch_set;

  cfp_cfg_ring u_cfg_ring (
    .clk          (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_load    (ring_load),
    .req          (req),
    .status       (status),
    .ring_out     (ring_out),
    .shadow       (shadow),
    .shadow_valid (shadow_valid),
    .ack          (ack)
  );

  // The ring's registers clear only on the second ring_clk edge of a ring
  // reset, but the synchronizer output falls at once. Masking the valid flag
  // with it keeps a core that leaves reset in between from taking the old
  // shadow. The mask is open in test mode, where the reset bypasses the
  // synchronizer, so that the core's sample depends on scan registers alone.
  assign shadow_valid_core = shadow_valid & (ring_synced_n | test_mode);

  // INPUT AND BANKS
  logic                iq_ready_q;
  logic                vld_s;
  logic [32*LANES-1:0] s_data;
  logic [7:0]          s_addr;
  logic                s_frame_first;
  logic                s_frame_last;
  logic                s_frame_odd;
  logic                grp_start;
  logic                grp_end;
  logic                grp_abandon;
  logic                grp_start_ok;
  logic                end_start_ok;
  logic                idle_start_ok;
  logic [1:0]          s_rd_bank;
  logic [1:0]          s_wr_bank;
  logic                wr_last;
  logic                drain_start;
  logic                drain_done;
  logic                q_valid;
  logic                q_discard;
  logic [1:0]          q_bank;
  logic                q_complete;

  cfp_iq_in #(
    .LANES (LANES)
  ) u_iq_in (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .iq_valid      (iq_valid),
    .iq_first      (iq_first),
    .iq_data       (iq_data),
    .cfg_ready     (cfg_ready),
    .ens_len       (ens_len),
    .grp_start_ok  (grp_start_ok),
    .end_start_ok  (end_start_ok),
    .idle_start_ok (idle_start_ok),
    .iq_ready      (iq_ready_q),
    .first_held    (first_held),
    .vld_s         (vld_s),
    .s_data        (s_data),
    .s_addr        (s_addr),
    .s_frame_first (s_frame_first),
    .s_frame_last  (s_frame_last),
    .s_frame_odd   (s_frame_odd),
    .grp_start     (grp_start),
    .grp_end       (grp_end),
    .grp_abandon   (grp_abandon),
    .mismatch_set  (mismatch_set)
  );

  cfp_bank_ctrl #(
    .LANES (LANES)
  ) u_bank_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .vld_s         (vld_s),
    .s_frame_odd   (s_frame_odd),
    .s_frame_first (s_frame_first),
    .grp_start     (grp_start),
    .grp_end       (grp_end),
    .grp_abandon   (grp_abandon),
    .wr_last       (wr_last),
    .drain_start   (drain_start),
    .drain_done    (drain_done),
    .s_rd_bank     (s_rd_bank),
    .s_wr_bank     (s_wr_bank),
    .grp_start_ok  (grp_start_ok),
    .end_start_ok  (end_start_ok),
    .idle_start_ok (idle_start_ok),
    .q_valid       (q_valid),
    .q_discard     (q_discard),
    .q_bank        (q_bank),
    .q_complete    (q_complete)
  );

  cfp_cfg_core u_cfg_core (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .ack           (ack),
    .shadow        (shadow),
    .shadow_valid  (shadow_valid_core),
    .first_held    (first_held),
    .grp_start     (grp_start),
    .grp_end       (grp_end),
    .grp_abandon   (grp_abandon),
    .drain_start   (drain_start),
    .underrun_set  (underrun_set),
    .mismatch_set  (mismatch_set),
    .req           (req),
    .status        (status),
    .cfg_ready     (cfg_ready),
    .ens_len       (ens_len),
    .noise_floor   (noise_floor),
    .knee_step     (knee_step),
    .sigma_thr     (sigma_thr),
    .persist_alpha (persist_alpha),
    .blend_thr     (blend_thr),
    .blend_weight  (blend_weight)
  );

  // LANES
  logic [LANES-1:0]    d_read;
  logic [LANES-1:0]    d_busy;
  logic [7:0]          d_addr;
  logic [1:0]          d_bank;
  logic [96*LANES-1:0] p01_word;
  logic [LANES-1:0]    lane_wr_last;
  logic [LANES-2:0]    wr_last_unused;

  // Every lane writes its last word in the same cycle, so lane 0 alone
  // reports it.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cfp_lane u_lane (
      .clk           (clk_core),
      .rst_n         (core_rst_sync_n),
      .scan_en       (scan_en),
      .vld_s         (vld_s),
      .s_data        (s_data[32*l +: 32]),
      .s_addr        (s_addr),
      .s_frame_first (s_frame_first),
      .s_frame_last  (s_frame_last),
      .s_rd_bank     (s_rd_bank),
      .s_wr_bank     (s_wr_bank),
      .d_read        (d_read[l]),
      .d_busy        (d_busy[l]),
      .d_addr        (d_addr),
      .d_bank        (d_bank),
      .p01_word      (p01_word[96*l +: 96]),
      .wr_last       (lane_wr_last[l])
    );
  end

  assign wr_last = lane_wr_last[0];
  assign wr_last_unused = lane_wr_last[LANES-1:1];

  // DRAIN
  logic        hist_ok;
  logic        claim;
  logic        be_busy;
  logic        p03_valid;
  logic        p03_drop;
  logic [7:0]  p03_pix;
  logic [31:0] p03_re;
  logic [31:0] p03_im;
  logic [31:0] p03_r0;

  cfp_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk         (clk_core),
    .rst_n       (core_rst_sync_n),
    .q_valid     (q_valid),
    .q_discard   (q_discard),
    .q_bank      (q_bank),
    .q_complete  (q_complete),
    .hist_ok     (hist_ok),
    .p01_word    (p01_word),
    .drain_start (drain_start),
    .drain_done  (drain_done),
    .d_read      (d_read),
    .d_busy      (d_busy),
    .d_addr      (d_addr),
    .d_bank      (d_bank),
    .claim       (claim),
    .be_busy     (be_busy),
    .p03_valid   (p03_valid),
    .p03_drop    (p03_drop),
    .p03_pix     (p03_pix),
    .p03_re      (p03_re),
    .p03_im      (p03_im),
    .p03_r0      (p03_r0)
  );

  // BACK END
  // The back end runs on its own gated clock while tokens are in flight.
  logic be_clk;

  cfp_clock_gate u_be_gate (
    .clk     (clk_core),
    .en      (be_busy | ~core_rst_sync_n),
    .scan_en (scan_en),
    .gclk    (be_clk)
  );

  logic        p18_valid;
  logic        p18_drop;
  logic [7:0]  p18_pix;
  logic [17:0] p18_d;
  logic [5:0]  p18_z;
  logic        p18_zero;

  cfp_norm u_norm (
    .clk       (be_clk),
    .rst_n     (core_rst_sync_n),
    .p03_valid (p03_valid),
    .p03_drop  (p03_drop),
    .p03_pix   (p03_pix),
    .p03_re    (p03_re),
    .p03_im    (p03_im),
    .p03_r0    (p03_r0),
    .p18_valid (p18_valid),
    .p18_drop  (p18_drop),
    .p18_pix   (p18_pix),
    .p18_d     (p18_d),
    .p18_z     (p18_z),
    .p18_zero  (p18_zero)
  );

  logic       p22_valid;
  logic       p22_drop;
  logic [7:0] p22_pix;
  logic [9:0] p22_c;

  cfp_contrast u_contrast (
    .clk         (be_clk),
    .rst_n       (core_rst_sync_n),
    .p18_valid   (p18_valid),
    .p18_drop    (p18_drop),
    .p18_pix     (p18_pix),
    .p18_d       (p18_d),
    .p18_z       (p18_z),
    .p18_zero    (p18_zero),
    .noise_floor (noise_floor),
    .knee_step   (knee_step),
    .p22_valid   (p22_valid),
    .p22_drop    (p22_drop),
    .p22_pix     (p22_pix),
    .p22_c       (p22_c)
  );

  logic       p27_valid;
  logic       p27_drop;
  logic [7:0] p27_pix;
  logic [9:0] p27_f;

  cfp_sigma u_sigma (
    .clk       (be_clk),
    .rst_n     (core_rst_sync_n),
    .p22_valid (p22_valid),
    .p22_drop  (p22_drop),
    .p22_pix   (p22_pix),
    .p22_c     (p22_c),
    .sigma_thr (sigma_thr),
    .p27_valid (p27_valid),
    .p27_drop  (p27_drop),
    .p27_pix   (p27_pix),
    .p27_f     (p27_f)
  );

  logic       hb_ready_q;
  logic       p31_valid;
  logic [9:0] p31_hist;
  logic [9:0] p31_disp;

  cfp_persist u_persist (
    .clk           (clk_core),
    .clk_be        (be_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .hb_valid      (hb_valid),
    .hb_data       (hb_data),
    .claim         (claim),
    .p27_valid     (p27_valid),
    .p27_drop      (p27_drop),
    .p27_pix       (p27_pix),
    .p27_f         (p27_f),
    .persist_alpha (persist_alpha),
    .blend_thr     (blend_thr),
    .blend_weight  (blend_weight),
    .hb_ready      (hb_ready_q),
    .hist_ok       (hist_ok),
    .underrun_set  (underrun_set),
    .p31_valid     (p31_valid),
    .p31_hist      (p31_hist),
    .p31_disp      (p31_disp)
  );

  // OUTPUT PAD
  logic        p32_valid;
  logic [19:0] p32_data;
  logic        p33_valid;
  logic [19:0] p33_data;
  logic        p34_valid;
  logic [19:0] p34_data;
  logic        p35_valid;
  logic [19:0] p35_data;

  always_ff @(posedge be_clk) begin
    if (!core_rst_sync_n) begin
      p32_valid <= 1'b0;
      p32_data <= '0;
      p33_valid <= 1'b0;
      p33_data <= '0;
      p34_valid <= 1'b0;
      p34_data <= '0;
      p35_valid <= 1'b0;
      p35_data <= '0;
    end else begin
      p32_valid <= p31_valid;
      p32_data <= {p31_hist, p31_disp};
      p33_valid <= p32_valid;
      p33_data <= p32_data;
      p34_valid <= p33_valid;
      p34_data <= p33_data;
      p35_valid <= p34_valid;
      p35_data <= p34_data;
    end
  end

  // PORTS
  // The synchronizer's own output forces the ready and valid outputs low
  // without waiting for a clock edge. It is taken ahead of the test bypass, so
  // the reset net's large buffer tree stays off these port paths.
  assign iq_ready = iq_ready_q & core_port_enable;
  assign hb_ready = hb_ready_q & core_port_enable;
  assign out_valid = p35_valid & core_port_enable;
  assign out_data = p35_data;

  // Scan stitching replaces the tie-off and connects scan_in.
  logic scan_unused;

  assign scan_out = '0;
  assign scan_unused = &{1'b0, scan_in};

endmodule
