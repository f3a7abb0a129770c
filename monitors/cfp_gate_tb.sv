// Bench wrapper that binds the clock-gate monitor into every lane.
module cfp_gate_tb;

  cfp_tb bench ();

  bind cfp_lane cfp_gate_check u_gate_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .d_busy         (d_busy),
    .drain_hit      (drain_hit),
    .vld_drain_bank (vld_drain_bank),
    .drain_word     (drain_word),
    .p01_word       (p01_word),
    .bank_ce        (bank_ce),
    .bank_clk       (bank_clk),
    .vld_wr         (vld_wr),
    .wr_frame_last  (wr_frame_last),
    .wr_addr        (wr_addr),
    .seam_base      (SEAM_BASE),
    .seam_clk       ({g_seam[5].seam_clk, g_seam[4].seam_clk, g_seam[3].seam_clk,
                      g_seam[2].seam_clk, g_seam[1].seam_clk, g_seam[0].seam_clk})
  );

endmodule
