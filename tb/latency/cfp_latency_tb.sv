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

endmodule
