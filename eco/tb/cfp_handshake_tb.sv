module cfp_handshake_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 6;
  localparam int PIXELS = LANES * 256;
  localparam int POOL_FRAMES = 16;
  localparam int POOL_WORDS = 6 * POOL_FRAMES * 256;
  localparam int MAX_ENTRIES = 48;
  localparam int SEGMENT_BITS = 69;
  localparam int CHECK_PIXELS = 64;            // pixels of lane 0 checked per phase
  localparam int PHASES = 240;                 // clk_core steps after the fetch, eight ring cycles
  localparam int CORE_MIN_CYCLES = 8;
  localparam int RING_MIN_CYCLES = 4;
  localparam int RING_EXIT_EDGES = 3;          // the ring leaves reset on the third or fourth edge
  localparam int ANCHOR_RING_CYCLES = 6;
  localparam int TRANSFER_RING_CYCLES = 8;     // from a load to the pending copy
  localparam real RING_PERIOD_NS = 20.0;
  localparam longint WATCHDOG_CYCLES = 5000;
  localparam longint MAX_CYCLES = 2000000;
  localparam int PRINTED_ERRORS = 60;

  // Entries of the reset case's vectors, all with ensembles of eight
  localparam int DEFAULT_ENTRY = 6;
  localparam int FIRST_ENTRY = 1;
  localparam int SECOND_ENTRY = 7;
  localparam logic [58:0] DEFAULT_SEGMENT = {8'd192, 10'd96, 8'd64, 10'd64, 12'd1024, 6'd16, 5'd8};

  // schedule word, as model/gen_cases.py writes it
  typedef struct packed {
    logic [1:0]  spare;
    logic        lone;
    logic        held;
    logic        history;
    logic [3:0]  event_kind;
    logic [3:0]  arg;
    logic [3:0]  hist;
    logic [3:0]  kind;
    logic [11:0] cut;
    logic [3:0]  pool;
    logic [4:0]  frames;
    logic [58:0] alt;
    logic [58:0] cfg;
  } entry_t;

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

  // Same phase as the release bench, which keeps ring_clk edges off clk_core edges at 680 ps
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

  // VECTORS
  string        test_name = "";
  int           core_reset_cycles = 0;
  logic [191:0] iq_pool [POOL_WORDS];
  logic [159:0] schedule_words [MAX_ENTRIES + 1];
  entry_t       schedule [MAX_ENTRIES];
  logic [17:0]  hist_mem [MAX_ENTRIES * PIXELS];
  logic [19:0]  out_mem [MAX_ENTRIES * PIXELS];
  int           entry_count = 0;

  // BENCH STATE
  int           errors = 0;
  bit           live = 1'b0;                   // power-up reset has acted
  longint       last_progress = 0;
  longint       core_release_cycle = 0;
  int           reset_cycles = 0;
  int           held_entry = DEFAULT_ENTRY;    // configuration in the shadow

  // the one group sent after the last core reset
  int           group_entry = 0;
  int           group_count = 0;
  int           group_pixel = 0;
  int           group_mismatches = 0;
  int           generation = 0;
  bit           stray_output = 1'b0;

  int           phases_checked = 0;
  int           lost_loads = 0;
  string        lost_phases = "";

  // REPORTING
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic string entry_name(input int e);
    if (e == DEFAULT_ENTRY)
      return "the defaults";
    else if (e == FIRST_ENTRY)
      return "the first programmed configuration";
    else
      return "the second programmed configuration";
  endfunction

  // OUTPUT MONITOR
  always @(negedge clk_core)
    if (live && core_rst_n && out_valid === 1'b1) begin
      last_progress = cycle;
      if (group_count == 0 || group_pixel >= PIXELS) begin
        if (!stray_output)
          fail($sformatf("out_data %05x with no group sent since the core reset", out_data));
        stray_output = 1'b1;
      end else begin
        if (out_data !== out_mem[group_entry * PIXELS + group_pixel]) begin
          if (group_mismatches == 0 && errors < PRINTED_ERRORS)
            $display("  group on %s: lane %0d pixel %0d out_data %05x, expected %05x", entry_name(group_entry),
                     group_pixel / 256, group_pixel % 256, out_data, out_mem[group_entry * PIXELS + group_pixel]);
          group_mismatches++;
        end
        group_pixel++;
      end
    end

  // PORTS IN CORE RESET
  always @(negedge core_rst_n)
    if (live) begin
      #0.001;
      if (iq_ready !== 1'b0 || hb_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("iq_ready %b hb_ready %b out_valid %b at core reset assertion", iq_ready, hb_ready,
                       out_valid));
    end

  always @(negedge clk_core) begin
    if (!core_rst_n) begin
      reset_cycles++;
      if (live && reset_cycles >= 2 && (iq_ready !== 1'b0 || hb_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("iq_ready %b hb_ready %b out_valid %b during core reset", iq_ready, hb_ready, out_valid));
    end else begin
      reset_cycles = 0;
      if (live && $isunknown({iq_ready, hb_ready, out_valid}))
        fail($sformatf("unknown control output: iq_ready %b hb_ready %b out_valid %b", iq_ready, hb_ready,
                       out_valid));
      if (live && cycle - core_release_cycle < 2 && (iq_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("iq_ready %b out_valid %b on the first edge after core reset", iq_ready, out_valid));
    end
  end

  // WATCHDOG
  always @(negedge clk_core) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles (phase %0d, pixel %0d)", WATCHDOG_CYCLES,
                     phases_checked, group_pixel));
      $display("iq_valid %b iq_ready %b hb_valid %b hb_ready %b core_rst_n %b ring_rst_n %b", iq_valid, iq_ready,
               hb_valid, hb_ready, core_rst_n, ring_rst_n);
      finish_run();
    end
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

  // HISTORY DRIVER
  // The history stream restarts at every core reset with the group sent after it
  initial begin : history_driver
    automatic int seen = 0;
    automatic int k = 0;
    automatic bit go = 1'b0;

    forever begin
      @(negedge clk_core);
      if (seen != generation) begin
        seen = generation;
        k = 0;
        go = 1'b0;
      end else if (go) begin
        last_progress = cycle;
        k++;
      end
      if (group_count != 0 && k < PIXELS) begin
        hb_valid = 1'b1;
        hb_data = hist_mem[group_entry * PIXELS + k];
      end else begin
        hb_valid = 1'b0;
      end
      go = hb_valid && hb_ready === 1'b1;
    end
  end

  // IQ DRIVER
  // Called at a clk_core falling edge; returns at the one after the last beat is taken
  task automatic send_group(input int e);
    int base = int'(schedule[e].pool) * POOL_FRAMES * 256;
    int samples = int'(schedule[e].frames) * 256;
    int s = 0;
    bit go;

    while (s < samples) begin
      iq_valid = 1'b1;
      iq_first = s == 0;
      iq_data = iq_pool[base + s];
      go = iq_ready === 1'b1;
      @(negedge clk_core);
      if (go) begin
        last_progress = cycle;
        if (s == 0) begin
          group_entry = e;
          group_mismatches = 0;
          group_count++;
        end
        s++;
      end
    end
    iq_valid = 1'b0;
    iq_first = 1'b0;
  endtask

  task automatic wait_pixels(input int count);
    while (group_pixel < count)
      @(negedge clk_core);
  endtask

  task automatic wait_fetch();
    while (iq_ready !== 1'b1)
      @(negedge clk_core);
  endtask

  // RING ACCESS
  // Called at a ring_clk falling edge
  task automatic ring_shift(input int e);
    logic [68:0] word;
    word = {10'd0, schedule[e].cfg};
    for (int i = 0; i < SEGMENT_BITS; i++) begin
      ring_in = word[i];
      @(negedge ring_clk);
      last_progress = cycle;
    end
    ring_in = 1'b0;
  endtask

  task automatic ring_pulse();
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
    repeat (TRANSFER_RING_CYCLES) @(negedge ring_clk);
  endtask

  // RESETS
  task automatic core_down();
    core_rst_n = 1'b0;
    group_count = 0;
    group_pixel = 0;
    stray_output = 1'b0;
    generation++;
  endtask

  task automatic core_up();
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    last_progress = cycle;
  endtask

  // Low for exactly the given number of clk_core cycles
  task automatic core_reset(input int length);
    @(negedge clk_core);
    core_down();
    repeat (length) @(posedge clk_core);
    @(negedge clk_core);
    core_up();
  endtask

  // Held well over the four ring cycles that return the handshake to idle, and released just
  // after a ring_clk edge, so the fetch that follows takes the same cycles every time
  task automatic anchored_core_reset();
    @(negedge clk_core);
    core_down();
    repeat (ANCHOR_RING_CYCLES) @(negedge ring_clk);
    @(negedge clk_core);
    core_up();
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (RING_MIN_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_EXIT_EDGES) @(negedge ring_clk);
  endtask

  // LOAD AND CHECK
  // The load goes in at least eight ring cycles before the group's first beat, so the group
  // must run on it
  task automatic load_and_check(input int e);
    @(negedge ring_clk);
    ring_shift(e);
    ring_pulse();
    @(negedge clk_core);
    send_group(e);
    wait_pixels(CHECK_PIXELS);
  endtask

  function automatic int other_entry(input int e);
    return e == FIRST_ENTRY ? SECOND_ENTRY : FIRST_ENTRY;
  endfunction

  // PHASE
  task automatic phase_case(input int phase);
    int next_entry = other_entry(held_entry);

    anchored_core_reset();
    wait_fetch();
    repeat (phase) @(negedge clk_core);
    core_reset(core_reset_cycles);
    load_and_check(next_entry);

    // A lost load stays staged and enters the shadow at the next long core reset
    held_entry = next_entry;
    phases_checked++;
    if (group_mismatches != 0) begin
      lost_loads++;
      lost_phases = {lost_phases, $sformatf(" %0d", phase)};
      fail($sformatf("phase %0d: load of %s lost, %0d of %0d pixels differ", phase, entry_name(next_entry),
                     group_mismatches, CHECK_PIXELS));
    end else begin
      $display("phase %0d: pass", phase);
    end
  endtask

  // MAIN
  initial begin : main
    automatic string folder = "tests/cases/";

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    $readmemh({folder, "iq_pool.hex"}, iq_pool);
    $readmemh({folder, "reset_sched.hex"}, schedule_words);
    entry_count = int'(schedule_words[0]);
    if (test_name != "handshake" || core_reset_cycles < CORE_MIN_CYCLES || entry_count <= SECOND_ENTRY
        || entry_count > MAX_ENTRIES) begin
      fail($sformatf("no run '%s' with core reset %0d, or no reset schedule", test_name, core_reset_cycles));
      finish_run();
      disable main;
    end
    for (int e = 0; e < entry_count; e++)
      schedule[e] = schedule_words[e + 1];
    $readmemh({folder, "reset_hist.hex"}, hist_mem, 0, entry_count * PIXELS - 1);
    $readmemh({folder, "reset_out.hex"}, out_mem, 0, entry_count * PIXELS - 1);

    if (schedule[DEFAULT_ENTRY].cfg !== DEFAULT_SEGMENT || schedule[FIRST_ENTRY].cfg === DEFAULT_SEGMENT
        || schedule[SECOND_ENTRY].cfg === DEFAULT_SEGMENT || schedule[FIRST_ENTRY].cfg === schedule[SECOND_ENTRY].cfg
        || schedule[FIRST_ENTRY].frames != 8 || schedule[SECOND_ENTRY].frames != 8) begin
      fail("reset vectors do not hold the expected configurations");
      finish_run();
      disable main;
    end

    $display("test %s: core reset of %0d cycles (%0.2f ring cycles) at %0d phases, 0 to %0d cycles after a fetch",
             test_name, core_reset_cycles, core_reset_cycles * period_ns / RING_PERIOD_NS, PHASES, PHASES - 1);

    // POWER-UP
    // Both resets from time zero, the core released after the ring, then a first load
    repeat (2) @(posedge clk_core);
    live = 1'b1;
    ring_reset();
    @(negedge clk_core);
    core_up();
    load_and_check(FIRST_ENTRY);
    held_entry = FIRST_ENTRY;
    if (group_mismatches != 0)
      fail($sformatf("power-up: first load lost, %0d of %0d pixels differ", group_mismatches, CHECK_PIXELS));
    else
      $display("power-up: pass");

    // SWEEP
    for (int phase = 0; phase < PHASES; phase++)
      phase_case(phase);

    $display("handshake: %0d phases, %0d lost loads", phases_checked, lost_loads);
    if (lost_phases != "")
      $display("lost:%s", lost_phases);
    finish_run();
  end

endmodule
