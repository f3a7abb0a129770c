module cfp_history_fifo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 6;
  localparam int FIFO_DEPTH = 64;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int READY_WAIT_CYCLES = 4;       // from the release to the first high hb_ready
  localparam int FULL_CYCLES = 20;            // beats offered to a full FIFO
  localparam real RING_PERIOD_NS = 20.0;
  localparam int PRINTED_ERRORS = 40;

  // CLOCKS
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  real period_ns = 0.68;
  real half_period_ns = 0.34;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68;
    half_period_ns = period_ns / 2.0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(half_period_ns);
      /* verilator lint_on ZERODLY */
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.13;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DUT
  logic                core_rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic                iq_valid = 1'b0;
  logic                iq_first = 1'b0;
  logic [32*LANES-1:0] iq_data = '0;
  wire                 iq_ready;
  logic                hb_valid = 1'b0;
  logic [17:0]         hb_data = '0;
  wire                 hb_ready;
  wire                 out_valid;
  wire [19:0]          out_data;
  logic                ring_in = 1'b0;
  logic                ring_load = 1'b0;
  wire                 ring_out;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [16:0]         scan_in = '0;
  wire [16:0]          scan_out;

  cfp dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .iq_valid   (iq_valid),
    .iq_first   (iq_first),
    .iq_data    (iq_data),
    .iq_ready   (iq_ready),
    .hb_valid   (hb_valid),
    .hb_data    (hb_data),
    .hb_ready   (hb_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_load  (ring_load),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REPORTING
  int    errors = 0;
  int    cases_run = 0;
  int    cases_failed = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  // ONE CASE
  // No group is sent, so no drain runs and nothing leaves the FIFO. A core
  // reset empties it. Then `first_beats` beats are offered back to back, hb_valid
  // stays low for `pause` cycles, and beats are offered again until the FIFO
  // is full and for FULL_CYCLES cycles after. With `bubbles` set, every
  // other cycle of the first run has hb_valid low. Inputs change and outputs
  // are read at the falling edge, so each read holds for the whole cycle.
  task automatic run_case(input int first_beats, input int pause, input bit bubbles);
    int taken = 0;
    int waited = 0;
    int offered_full = 0;
    int misses = errors;
    int phase = 0;              // 0 first run, 1 pause, 2 filling
    int phase_cycles = 0;
    bit offer;
    string label;

    label = $sformatf("%0d beats, pause %0d", first_beats, pause);
    if (bubbles)
      label = {label, ", bubbles in the first run"};
    cases_run++;

    @(negedge clk_core);
    hb_valid = 1'b0;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    core_rst_n = 1'b1;

    while (hb_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > READY_WAIT_CYCLES) begin
        fail($sformatf("%s: hb_ready still low %0d cycles after core reset", label, waited));
        cases_failed++;
        return;
      end
    end

    // The FIFO is full exactly when 64 beats have been taken.
    while (offered_full < FULL_CYCLES) begin
      if ($isunknown(hb_ready))
        fail($sformatf("%s: hb_ready unknown after %0d beats", label, taken));
      else if (hb_ready !== 1'(taken < FIFO_DEPTH))
        fail($sformatf("%s: hb_ready %b with %0d beats taken", label, hb_ready, taken));

      if (phase == 0 && taken == first_beats) begin
        phase = 1;
        phase_cycles = 0;
      end
      if (phase == 1 && phase_cycles == pause)
        phase = 2;

      case (phase)
        0: offer = !bubbles || phase_cycles % 2 == 0;
        1: offer = 1'b0;
        default: offer = 1'b1;
      endcase
      phase_cycles++;

      hb_valid = offer;
      hb_data = 18'(cycle);
      if (offer && taken >= FIFO_DEPTH)
        offered_full++;
      if (offer && hb_ready === 1'b1)
        taken++;
      @(negedge clk_core);
    end
    hb_valid = 1'b0;

    if (errors != misses)
      cases_failed++;
  endtask

  // CASES
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "histfull";
    if (test_name != "histfull") begin
      $display("BENCH FAIL (unknown test %s)", test_name);
      $finish;
    end

    repeat (4) @(negedge clk_core);
    ring_rst_n = 1'b1;

    run_case(63, 5, 1'b0);
    run_case(63, 6, 1'b0);
    run_case(63, 17, 1'b0);
    run_case(63, 44, 1'b0);
    run_case(63, 45, 1'b0);
    run_case(62, 20, 1'b0);
    run_case(61, 20, 1'b0);
    run_case(60, 20, 1'b0);
    run_case(64, 0, 1'b0);
    run_case(1, 45, 1'b0);
    run_case(63, 7, 1'b1);
    run_case(62, 9, 1'b1);

    $display("histfull: %0d cases, %0d failed", cases_run, cases_failed);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
