module cfp_latency_tb;

  cfp_tb bench ();

  bind cfp cfp_latency_check #(
    .LANES (LANES)
  ) u_latency_check (
    .clk       (clk_core),
    .rst_n     (core_rst_sync_n),
    .d_read    (d_read),
    .d_addr    (d_addr),
    .d_bank    (d_bank),
    .out_valid (out_valid)
  );

  bind cfp_lane cfp_drain_read_check u_drain_read_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .d_read     (d_read),
    .d_addr     (d_addr),
    .d_bank     (d_bank),
    .bank_ce    (bank_ce),
    .bank_we    (wr_hit),
    .bank0_addr (bank_addr[0]),
    .bank1_addr (bank_addr[1]),
    .bank2_addr (bank_addr[2])
  );

endmodule
