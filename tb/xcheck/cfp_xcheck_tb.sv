module cfp_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 6;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 4000;
  localparam int SEGMENT_BITS = 69;
  localparam int SETTLE_RING_CYCLES = 64;

  // CLOCKS
  // Same waveforms as the cfp bench, with ring_clk edges off the clk_core edges
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;

  always #0.34 clk_core = ~clk_core;

  initial begin
    #3.13;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // DUT
  logic                core_rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic                ring_in = 1'b0;
  logic                ring_load = 1'b0;
  wire                 iq_ready;
  wire                 hb_ready;
  wire                 out_valid;
  wire [19:0]          out_data;
  wire                 ring_out;
  wire [16:0]          scan_out;

  cfp dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .iq_valid   (1'b0),
    .iq_first   (1'b0),
    .iq_data    ('0),
    .iq_ready   (iq_ready),
    .hb_valid   (1'b0),
    .hb_data    ('0),
    .hb_ready   (hb_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_load  (ring_load),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // MONITORS
  int    core_edges = 0;             // clk_core edges since the core reset release
  int    ring_edges = 0;             // ring_clk edges since the ring reset release
  int    core_checked = 0;
  int    ring_checked = 0;
  int    errors = 0;
  string first_error = "";

  initial
    $timeformat(-9, 3, " ns", 0);

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 5)
      $display("X %0t: %s", $realtime, message);
  endtask

  always @(posedge clk_core)
    if (core_rst_n)
      core_edges++;

  always @(posedge ring_clk)
    if (ring_rst_n)
      ring_edges++;

  always @(negedge clk_core) begin
    if (core_rst_n && core_edges >= 2) begin
      core_checked++;
      if ($isunknown({iq_ready, hb_ready, out_valid}))
        fail($sformatf("iq_ready %b hb_ready %b out_valid %b, %0d clk_core edges after release",
                       iq_ready, hb_ready, out_valid, core_edges));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_edges >= 2) begin
      ring_checked++;
      if ($isunknown(ring_out))
        fail($sformatf("ring_out %b, %0d ring_clk edges after release", ring_out, ring_edges));
    end
  end

  // START STATE
  // The check means nothing if the simulator starts registers at a known
  // value, so a few are required to be unknown before the first clock edge.
  initial begin
    #0.1;
    if (!$isunknown({dut.p35_valid, dut.u_drain.mode, dut.u_cfg_ring.ack})) begin
      $display("xcheck: FAIL, registers did not start unknown");
      $finish;
    end
  end

  // RESETS
  // Both resets are asserted at time zero and each is released after its
  // minimum length, counted in edges of its own clock.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n = 1'b1;
  end

  initial begin : main
    logic [SEGMENT_BITS-1:0] segment;

    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // Ring load of a plain segment
    segment = {10'd0, 59'h0_0123_4567_89ab_cdef};
    @(negedge ring_clk);
    for (int i = 0; i < SEGMENT_BITS; i++) begin
      ring_in = segment[i];
      @(negedge ring_clk);
    end
    ring_in = 1'b0;
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);

    if (core_checked == 0 || ring_checked == 0)
      fail("no cycle was checked");
    if (iq_ready !== 1'b1)
      fail($sformatf("iq_ready %b after the ring load, so the configuration never reached the core", iq_ready));
    if (errors == 0)
      $display("xcheck: PASS, iq_ready, hb_ready and out_valid known in %0d clk_core cycles, ring_out in %0d ring_clk cycles",
               core_checked, ring_checked);
    else
      $display("xcheck: FAIL, %0d unknown samples, first: %s", errors, first_error);
    $finish;
  end

endmodule
