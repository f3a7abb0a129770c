module cfp_reset_order_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 6;
  localparam int PIXELS = LANES * 256;
  localparam int POOL_FRAMES = 16;
  localparam int POOL_WORDS = 6 * POOL_FRAMES * 256;
  localparam int MAX_ENTRIES = 48;
  localparam int MAX_GROUPS = 4;               // groups sent between two core resets
  localparam int SEGMENT_BITS = 69;
  localparam int CHECK_PIXELS = 256;           // pixels of the last group checked before the next case
  localparam int CORE_MIN_CYCLES = 8;
  localparam int RING_MIN_CYCLES = 4;
  localparam int RING_EXIT_EDGES = 3;          // the ring leaves reset on the third or fourth edge
  localparam int TRANSFER_RING_CYCLES = 8;     // from a load to the pending copy
  localparam int ROUND_TRIP_RING_CYCLES = 5;
  localparam real RING_PERIOD_NS = 20.0;
  localparam longint WATCHDOG_CYCLES = 5000;
  localparam longint MAX_CYCLES = 1500000;
  localparam int PRINTED_ERRORS = 60;

  // Entries of the reset case's vectors: one group on the defaults and two on programmed
  // configurations, all with ensembles of eight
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
  int           seed = 1;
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
  int           held_entry = DEFAULT_ENTRY;    // configuration in the shadow and the core
  bit           ring_ready = 1'b0;             // ring domain out of reset
  realtime      ring_fall_ns = 0.0;
  realtime      clearing_ns = 0.0;             // second ring_clk edge after the ring pin fell
  realtime      ring_release_ns = 0.0;
  realtime      core_release_ns = 0.0;
  bit           fetch_seen = 1'b0;
  bit           fetch_in_ring_reset = 1'b0;
  bit           ready_before = 1'b0;

  // groups sent since the last core reset, in the order of their pixels
  int           plan_entry [MAX_GROUPS];
  int           plan_mismatches [MAX_GROUPS];
  int           plan_count = 0;
  int           plan_index = 0;
  int           plan_pixel = 0;
  int           generation = 0;
  bit           stray_output = 1'b0;

  int           offsets_checked = 0;
  int           offsets_failed = 0;
  int           others_checked = 0;
  int           others_failed = 0;
  int           early_fetches = 0;
  string        failed_cases = "";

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
      if (plan_index >= plan_count) begin
        if (!stray_output)
          fail($sformatf("out_data %05x with no group sent since the core reset", out_data));
        stray_output = 1'b1;
      end else begin
        if (out_data !== out_mem[plan_entry[plan_index] * PIXELS + plan_pixel]) begin
          if (plan_mismatches[plan_index] == 0 && errors < PRINTED_ERRORS)
            $display("  group %0d on %s: lane %0d pixel %0d out_data %05x, expected %05x", plan_index,
                     entry_name(plan_entry[plan_index]), plan_pixel / 256, plan_pixel % 256, out_data,
                     out_mem[plan_entry[plan_index] * PIXELS + plan_pixel]);
          plan_mismatches[plan_index]++;
        end
        plan_pixel++;
        if (plan_pixel == PIXELS) begin
          plan_index++;
          plan_pixel = 0;
        end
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
      fail($sformatf("watchdog: no progress for %0d cycles (group %0d of %0d, pixel %0d)", WATCHDOG_CYCLES,
                     plan_index, plan_count, plan_pixel));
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
  // The history stream restarts at every core reset with the first group sent after it
  initial begin : history_driver
    automatic int seen = 0;
    automatic int slot = 0;
    automatic int k = 0;
    automatic bit go = 1'b0;

    forever begin
      @(negedge clk_core);
      if (seen != generation) begin
        seen = generation;
        slot = 0;
        k = 0;
        go = 1'b0;
      end else if (go) begin
        last_progress = cycle;
        k++;
        if (k == PIXELS) begin
          slot++;
          k = 0;
        end
      end
      if (slot < plan_count) begin
        hb_valid = 1'b1;
        hb_data = hist_mem[plan_entry[slot] * PIXELS + k];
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
          if (plan_count == MAX_GROUPS) begin
            fail("too many groups between core resets");
            finish_run();
          end
          plan_entry[plan_count] = e;
          plan_mismatches[plan_count] = 0;
          plan_count++;
        end
        s++;
      end
    end
    iq_valid = 1'b0;
    iq_first = 1'b0;
  endtask

  task automatic wait_pixels(input int group, input int count);
    while (plan_index < group || (plan_index == group && plan_pixel < count))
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
    plan_count = 0;
    plan_index = 0;
    plan_pixel = 0;
    stray_output = 1'b0;
    generation++;
  endtask

  task automatic core_up();
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_ns = $realtime;
    last_progress = cycle;
    fetch_seen = 1'b0;
    fetch_in_ring_reset = 1'b0;
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    core_down();
    repeat (CORE_MIN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    core_up();
  endtask

  // Held over four ring cycles, so the handshake is idle, and released just after a ring_clk edge,
  // so the fetch that follows takes the same cycles every time
  task automatic anchored_core_reset();
    @(negedge clk_core);
    core_down();
    repeat (4) @(negedge ring_clk);
    @(negedge clk_core);
    core_up();
  endtask

  // Asserted at any time for the minimum length, released at a ring_clk falling edge
  task automatic ring_reset();
    ring_rst_n = 1'b0;
    ring_ready = 1'b0;
    ring_fall_ns = $realtime;
    @(posedge ring_clk);
    @(posedge ring_clk);
    clearing_ns = $realtime;
    repeat (RING_MIN_CYCLES - 2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_ns = $realtime;
    repeat (RING_EXIT_EDGES) @(negedge ring_clk);
    ring_ready = 1'b1;
  endtask

  // First fetch after each core release, and whether the ring pin was still low
  always @(negedge clk_core) begin
    if (live && core_rst_n && iq_ready === 1'b1 && !ready_before && !fetch_seen) begin
      fetch_seen = 1'b1;
      fetch_in_ring_reset = !ring_rst_n;
    end
    ready_before = iq_ready === 1'b1;
  end

  // CASE STEPS
  function automatic int other_entry(input int e);
    return e == FIRST_ENTRY ? SECOND_ENTRY : FIRST_ENTRY;
  endfunction

  // The first group after the resets is checked against expected_entry. A load of the other
  // programmed configuration follows its first beat, and the group after that load runs on it.
  task automatic group_then_load(input int expected_entry);
    int next_entry = other_entry(held_entry);
    fork
      begin
        @(negedge clk_core);
        send_group(expected_entry);
      end
      begin
        wait (ring_ready);
        ring_shift(next_entry);
        while (plan_count == 0)
          @(negedge ring_clk);
        ring_pulse();
      end
    join
    held_entry = next_entry;
    @(negedge clk_core);
    send_group(next_entry);
    wait_pixels(1, CHECK_PIXELS);
  endtask

  task automatic close_case(input bit offset_case, input string tag, input string label);
    string verdict = "";
    if (offset_case)
      offsets_checked++;
    else
      others_checked++;
    for (int g = 0; g < plan_count; g++)
      if (plan_mismatches[g] != 0)
        verdict = {verdict, $sformatf(" group %0d on %s: %0d pixels differ;", g, entry_name(plan_entry[g]),
                                      plan_mismatches[g])};
    if (fetch_in_ring_reset)
      early_fetches++;
    if (verdict != "") begin
      if (offset_case)
        offsets_failed++;
      else
        others_failed++;
      failed_cases = {failed_cases, " ", tag};
      fail($sformatf("%s:%s", label, verdict));
    end else if (fetch_in_ring_reset) begin
      $display("pass %s, fetched with ring_rst_n low", label);
    end else begin
      $display("pass %s", label);
    end
  endtask

  // CASES
  // Both resets overlap. The first is asserted phase cycles after the core's fetch completes
  // (in the cycle of the fetch the acknowledge is still high), the second one cycle later. The
  // core is released offset cycles after the ring pin falls, before or after the ring.
  task automatic overlap_case(input bit core_first, input int phase, input int offset);
    string order;
    string release_point;
    real clearing_cycles;

    anchored_core_reset();
    wait_fetch();
    repeat (phase) @(negedge clk_core);
    if (core_first) begin
      core_down();
      @(negedge clk_core);
    end
    fork
      ring_reset();
      begin
        if (!core_first) begin
          @(negedge clk_core);
          core_down();
          repeat (offset - 1) @(negedge clk_core);
        end else begin
          repeat (offset) @(negedge clk_core);
        end
        core_up();
      end
    join
    group_then_load(DEFAULT_ENTRY);

    order = "ring";
    if (core_first)
      order = "core";
    clearing_cycles = (core_release_ns - clearing_ns) / period_ns;
    if (clearing_cycles < 0.0)
      release_point = $sformatf("%0.1f cycles before", -clearing_cycles);
    else
      release_point = $sformatf("%0.1f cycles after", clearing_cycles);
    if (core_release_ns < ring_release_ns)
      release_point = {release_point, " the clearing edge, before the ring"};
    else
      release_point = {release_point, " the clearing edge, after the ring"};
    close_case(1'b1, core_first ? $sformatf("%0d", offset) : $sformatf("%0d", phase),
               $sformatf("%s first at %0d, core released at %0d (%s)", order, phase, offset, release_point));
  endtask

  // Both resets overlap and the load comes after the ring's release but before the core's, so
  // the first group runs on the loaded value
  task automatic load_in_core_reset_case(input bit core_first);
    int next_entry = other_entry(held_entry);
    anchored_core_reset();
    wait_fetch();
    if (core_first) begin
      core_down();
      @(negedge clk_core);
    end
    fork
      ring_reset();
      if (!core_first) begin
        @(negedge clk_core);
        core_down();
      end
    join
    @(negedge ring_clk);
    ring_shift(next_entry);
    ring_pulse();
    @(negedge clk_core);
    core_up();
    held_entry = next_entry;
    send_group(next_entry);
    wait_pixels(0, CHECK_PIXELS);
    if (core_first)
      close_case(1'b0, "load-core-first", "core first, load before the core's release");
    else
      close_case(1'b0, "load-ring-first", "ring first, load before the core's release");
  endtask

  // The ring reset alone keeps the core's configuration
  task automatic ring_alone_case();
    anchored_core_reset();
    wait_fetch();
    @(negedge clk_core);
    ring_reset();
    group_then_load(held_entry);
    close_case(1'b0, "ring-alone", "ring reset alone");
  endtask

  // A core reset after the ring's release takes a load made after the ring reset, or the defaults
  task automatic ring_then_core_case(input bit load);
    int next_entry = other_entry(held_entry);
    anchored_core_reset();
    wait_fetch();
    @(negedge clk_core);
    ring_reset();
    if (load) begin
      @(negedge ring_clk);
      ring_shift(next_entry);
      ring_pulse();
    end
    core_reset();
    if (load) begin
      held_entry = next_entry;
      send_group(next_entry);
      wait_pixels(0, CHECK_PIXELS);
    end else begin
      group_then_load(DEFAULT_ENTRY);
    end
    if (load)
      close_case(1'b0, "ring-load-core", "core reset after the ring's release and a load");
    else
      close_case(1'b0, "ring-core", "core reset after the ring's release");
  endtask

  // MAIN
  initial begin : main
    automatic string folder = "tests/cases/";
    automatic int round_trip_cycles;
    automatic bit core_first;
    automatic int first_offset;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $readmemh({folder, "iq_pool.hex"}, iq_pool);
    $readmemh({folder, "reset_sched.hex"}, schedule_words);
    entry_count = int'(schedule_words[0]);
    if (test_name != "resetorder" || (seed != 1 && seed != 2) || entry_count <= SECOND_ENTRY
        || entry_count > MAX_ENTRIES) begin
      fail($sformatf("no run '%s' seed %0d, or no reset schedule", test_name, seed));
      finish_run();
    end
    for (int e = 0; e < entry_count; e++)
      schedule[e] = schedule_words[e + 1];
    $readmemh({folder, "reset_hist.hex"}, hist_mem, 0, entry_count * PIXELS - 1);
    $readmemh({folder, "reset_out.hex"}, out_mem, 0, entry_count * PIXELS - 1);

    // the three configurations must differ and the first must be the defaults
    if (schedule[DEFAULT_ENTRY].cfg !== DEFAULT_SEGMENT || schedule[FIRST_ENTRY].cfg === DEFAULT_SEGMENT
        || schedule[SECOND_ENTRY].cfg === DEFAULT_SEGMENT || schedule[FIRST_ENTRY].cfg === schedule[SECOND_ENTRY].cfg
        || schedule[DEFAULT_ENTRY].frames != 8 || schedule[FIRST_ENTRY].frames != 8
        || schedule[SECOND_ENTRY].frames != 8) begin
      fail("reset vectors do not hold the expected configurations");
      finish_run();
    end

    // Offsets cover one round trip of the handshake. The first run moves the core's release across
    // the ring's clearing edge, the second moves the assertion across the handshake in steps of two.
    round_trip_cycles = int'($ceil(ROUND_TRIP_RING_CYCLES * RING_PERIOD_NS / period_ns));
    core_first = seed == 1;
    first_offset = core_first ? CORE_MIN_CYCLES - 1 : CORE_MIN_CYCLES + 1;
    if (core_first)
      $display("test %s seed %0d: core reset first, core released %0d to %0d cycles after the ring pin falls",
               test_name, seed, first_offset, first_offset + round_trip_cycles - 1);
    else
      $display("test %s seed %0d: ring reset first, 0 to %0d cycles after a fetch, core released %0d cycles after it",
               test_name, seed, round_trip_cycles - 1, first_offset);

    // POWER-UP
    // Both resets from time zero, the core released with the ring, then the defaults
    // until a first load
    repeat (2) @(posedge clk_core);
    live = 1'b1;
    fork
      ring_reset();
      begin
        wait (ring_rst_n);
        @(negedge clk_core);
        core_up();
      end
    join
    group_then_load(DEFAULT_ENTRY);
    close_case(1'b0, "power-up", "power-up");

    // SWEEP
    if (core_first)
      for (int offset = first_offset; offset < first_offset + round_trip_cycles; offset++)
        overlap_case(1'b1, 0, offset);
    else
      for (int phase = 0; phase < round_trip_cycles; phase += 2)
        overlap_case(1'b0, phase, first_offset);

    // OTHER ORDERS
    if (!core_first) begin
      load_in_core_reset_case(1'b1);
      load_in_core_reset_case(1'b0);
      ring_alone_case();
      ring_then_core_case(1'b0);
      ring_then_core_case(1'b1);
    end

    $display("reset order: %0d offsets checked, %0d failed; other cases: %0d checked, %0d failed", offsets_checked,
             offsets_failed, others_checked, others_failed);
    if (failed_cases != "")
      $display("failed:%s", failed_cases);
    $display("fetches completed with ring_rst_n low: %0d", early_fetches);
    finish_run();
  end

endmodule
