module cfp_handshake_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 6;
  localparam int PIXELS = LANES * 256;
  localparam int POOL_FRAMES = 16;
  localparam int POOL_WORDS = 6 * POOL_FRAMES * 256;
  localparam int MAX_ENTRIES = 48;
  localparam int MAX_GROUPS = 2;               // groups sent between two core resets
  localparam int SEGMENT_BITS = 69;
  localparam int CHECK_PIXELS = 64;            // pixels of lane 0 checked per phase
  localparam int LOADED_PIXELS = 256;          // pixels of lane 0 checked after a fetch reset
  localparam int PHASES = 240;                 // clk_core steps after the fetch, eight ring cycles
  localparam int STALE_OFFSETS = 177;          // clk_core steps after a load, one round trip
  localparam int AROUND_EDGES = 2;             // load edges up to two ring cycles either side of the core reset
  localparam int AROUND_STEPS = 16;            // core reset steps within a ring cycle
  localparam int AROUND_LEADS = 6;             // ring edges from the fetch to the shift, one round trip
  localparam int RHYTHM_EDGES = 20;
  localparam int CORE_MIN_CYCLES = 8;
  localparam int CORE_RESET_RING_CYCLES = 4;
  localparam int RING_MIN_CYCLES = 4;
  localparam int RING_EXIT_EDGES = 3;          // the ring leaves reset on the third or fourth edge
  localparam int ANCHOR_RING_CYCLES = 6;
  localparam int TRANSFER_RING_CYCLES = 8;     // from a load to the pending copy
  localparam int RESET_TRANSFER_RING_CYCLES = 10; // from the later of a load and a core release
  localparam int FETCH_RING_CYCLES = 10;       // ring reset offsets of the fetch reset run
  localparam real RING_PERIOD_NS = 20.0;
  localparam longint WATCHDOG_CYCLES = 5000;
  localparam longint MAX_CYCLES = 2000000;
  localparam longint AROUND_MAX_CYCLES = 5000000; // loadaround, 480 cases of about 7,500 cycles
  localparam int PRINTED_ERRORS = 60;

  // Entries of the reset case's vectors, all with ensembles of eight. The fetchreset vectors hold
  // the two programmed configurations alone, each with the defaults as its alternative.
  localparam int DEFAULT_ENTRY = 6;
  localparam int FIRST_ENTRY = 1;
  localparam int SECOND_ENTRY = 7;
  localparam int FETCH_FIRST_ENTRY = 0;
  localparam int FETCH_SECOND_ENTRY = 1;
  localparam int AROUND_FIRST_ENTRY = 0;
  localparam int AROUND_SECOND_ENTRY = 1;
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
  logic [19:0]  alt_mem [MAX_ENTRIES * PIXELS];
  int           entry_count = 0;
  int           first_entry = FIRST_ENTRY;
  int           second_entry = SECOND_ENTRY;

  // BENCH STATE
  int           errors = 0;
  bit           live = 1'b0;                   // power-up reset has acted
  longint       last_progress = 0;
  longint       core_release_cycle = 0;
  realtime      core_down_ns = 0;
  realtime      core_up_ns = 0;
  int           reset_cycles = 0;
  int           held_entry = DEFAULT_ENTRY;    // configuration in the shadow

  // groups sent since the last core reset, in the order of their pixels
  int           plan_entry [MAX_GROUPS];
  int           plan_mismatches [MAX_GROUPS];
  int           plan_alt_mismatches [MAX_GROUPS];
  int           plan_count = 0;
  int           plan_index = 0;
  int           plan_pixel = 0;
  int           generation = 0;
  bit           stray_output = 1'b0;

  int           phases_checked = 0;
  int           lost_loads = 0;
  string        lost_phases = "";

  // first fetch after the last core release
  bit           fetch_seen = 1'b0;
  longint       fetch_cycles = 0;
  bit           fetch_in_ring_reset = 1'b0;

  // shadow stability
  int           captures = 0;
  int           unstable_captures = 0;

  int           offsets_checked = 0;
  int           on_defaults = 0;
  int           on_programmed = 0;
  int           offsets_failed = 0;
  string        outcome_runs = "";
  string        failed_offsets = "";

  int           cases_checked = 0;
  int           late_loads = 0;
  int           first_new = 0;
  int           first_old = 0;
  int           rhythm_cases = 0;
  string        late_cases = "";
  int           loads_before_release = 0;
  int           older_firsts = 0;
  string        older_cases = "";
  int           pending_checked = 0;
  int           slow_pending = 0;
  int           slow_before_release = 0;
  realtime      worst_pending_ns = 0;
  string        worst_pending_case = "";
  string        slow_cases = "";

  // REPORTING
  task automatic finish_run();
`ifdef CFP_PROBES
    $display("stability: %0d captures, %0d violations", captures, unstable_captures);
`else
    $display("stability: not checked, the bench was built without CFP_PROBES");
`endif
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
    if (e == DEFAULT_ENTRY && test_name != "fetchreset")
      return "the defaults";
    else if (e == first_entry)
      return "the first programmed configuration";
    else
      return "the second programmed configuration";
  endfunction

  // OUTPUT MONITOR
  // Every pixel is also compared with the alternative, which only the fetchreset run uses
  always @(negedge clk_core)
    if (live && core_rst_n && out_valid === 1'b1) begin
      last_progress = cycle;
      if (plan_index >= plan_count) begin
        if (!stray_output)
          fail($sformatf("out_data %05x with no group sent since the core reset", out_data));
        stray_output = 1'b1;
      end else begin
        if (out_data !== out_mem[plan_entry[plan_index] * PIXELS + plan_pixel]) begin
          if (plan_mismatches[plan_index] == 0 && errors < PRINTED_ERRORS && test_name != "fetchreset"
              && !(test_name == "loadaround" && plan_index == 0))
            $display("  group on %s: lane %0d pixel %0d out_data %05x, expected %05x",
                     entry_name(plan_entry[plan_index]), plan_pixel / 256, plan_pixel % 256, out_data,
                     out_mem[plan_entry[plan_index] * PIXELS + plan_pixel]);
          plan_mismatches[plan_index]++;
        end
        if (out_data !== alt_mem[plan_entry[plan_index] * PIXELS + plan_pixel])
          plan_alt_mismatches[plan_index]++;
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

  // SHADOW STABILITY
  // The probes read the RTL's hierarchy, so they are built only with CFP_PROBES. Sign-off also
  // builds this bench on a flattened netlist, where the port checks alone run.
`ifdef CFP_PROBES
  // The core samples shadow_valid into shadow_take at the edge that leaves WAIT_ACK and loads the
  // shadow into its pending copy at the edge that leaves CAPTURE. The shadow and the flag must hold
  // from three clk_core cycles before the first of these edges to the second. The core's state is
  // read at the falling edge, so the rising edge sees the values it acts on.
  localparam logic [1:0] CORE_WAIT_ACK = 2'd1;
  localparam logic [1:0] CORE_CAPTURE = 2'd2;
  localparam int STABLE_LEAD_CYCLES = 3;

  logic [1:0]   core_state_seen = '0;
  logic         core_ack_seen = 1'b0;
  logic         core_live_seen = 1'b0;
  realtime      edge_ns [STABLE_LEAD_CYCLES];
  bit           window_open = 1'b0;
  realtime      window_start_ns = 0;
  realtime      sample_ns = 0;
  realtime      change_ns = -1.0;
  string        change_note = "";

  always @(negedge clk_core) begin
    core_state_seen = dut.u_cfg_core.state;
    core_ack_seen = dut.u_cfg_core.ack_sync;
    core_live_seen = dut.u_cfg_core.rst_n;
  end

  always @(dut.u_cfg_ring.shadow or dut.u_cfg_ring.shadow_valid)
    if (live) begin
      change_ns = $realtime;
      change_note = $sformatf("shadow %015x shadow_valid %b", dut.u_cfg_ring.shadow, dut.u_cfg_ring.shadow_valid);
    end

  always @(posedge clk_core) begin
    if (!core_live_seen) begin
      window_open = 1'b0;
    end else if (core_state_seen == CORE_WAIT_ACK && core_ack_seen) begin
      window_open = 1'b1;
      window_start_ns = edge_ns[STABLE_LEAD_CYCLES - 1];
      sample_ns = $realtime;
    end else if (window_open && core_state_seen == CORE_CAPTURE) begin
      window_open = 1'b0;
      if (live) begin
        captures++;
        if (change_ns > window_start_ns) begin
          unstable_captures++;
          fail($sformatf("stability: %s %0d: %s at %0.3f ns, %0.3f ns from the sample edge (window %0.3f to %0.3f ns)",
                         test_name == "handshake" ? "phase" : test_name == "loadaround" ? "case" : "offset",
                         test_name == "fetchreset" ? offsets_checked
                         : test_name == "loadaround" ? cases_checked : phases_checked, change_note, change_ns,
                         change_ns - sample_ns, window_start_ns, $realtime));
        end
      end
    end
    for (int i = STABLE_LEAD_CYCLES - 1; i > 0; i--)
      edge_ns[i] = edge_ns[i - 1];
    edge_ns[0] = $realtime;
  end

  // PENDING COPY
  // Every time at which the core's pending copy takes the value that the loadaround run loaded
  logic [58:0]  pending_watch = '0;
  realtime      pending_taken_ns [$];

  always @(dut.u_cfg_core.pending)
    if (live && test_name == "loadaround" && dut.u_cfg_core.pending === pending_watch)
      pending_taken_ns.push_back($realtime);
`endif

  // WATCHDOG
  always @(negedge clk_core) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles (phase %0d, offset %0d, group %0d of %0d, pixel %0d)",
                     WATCHDOG_CYCLES, phases_checked, offsets_checked, plan_index, plan_count, plan_pixel));
      $display("iq_valid %b iq_ready %b hb_valid %b hb_ready %b core_rst_n %b ring_rst_n %b", iq_valid, iq_ready,
               hb_valid, hb_ready, core_rst_n, ring_rst_n);
      finish_run();
    end
    if (cycle > (test_name == "loadaround" ? AROUND_MAX_CYCLES : MAX_CYCLES)) begin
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
          plan_alt_mismatches[plan_count] = 0;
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
    core_down_ns = $realtime;
    plan_count = 0;
    plan_index = 0;
    plan_pixel = 0;
    stray_output = 1'b0;
    generation++;
  endtask

  task automatic core_up();
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_up_ns = $realtime;
    last_progress = cycle;
    fetch_seen = 1'b0;
    fetch_in_ring_reset = 1'b0;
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

  // Held from just after a ring_clk falling edge to just after the fourth one. One more clk_core
  // cycle is added when that comes out a few picoseconds short of four ring cycles.
  task automatic four_ring_core_reset();
    realtime down_ns;

    @(negedge ring_clk);
    @(negedge clk_core);
    core_down();
    down_ns = $realtime;
    repeat (CORE_RESET_RING_CYCLES) @(negedge ring_clk);
    @(negedge clk_core);
    if ($realtime - down_ns < CORE_RESET_RING_CYCLES * RING_PERIOD_NS)
      @(negedge clk_core);
    core_up();
  endtask

  // Low for at least four ring cycles from any instant, released at a ring_clk falling edge
  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #(RING_MIN_CYCLES * RING_PERIOD_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_EXIT_EDGES) @(negedge ring_clk);
  endtask

  // First fetch after each core release, and whether the ring pin was still low
  always @(negedge clk_core)
    if (live && core_rst_n && iq_ready === 1'b1 && !fetch_seen) begin
      fetch_seen = 1'b1;
      fetch_cycles = cycle - core_release_cycle;
      fetch_in_ring_reset = !ring_rst_n;
    end

  // LOAD AND CHECK
  // The load goes in at least eight ring cycles before the group's first beat, so the group
  // must run on it
  task automatic load_and_check(input int e);
    @(negedge ring_clk);
    ring_shift(e);
    ring_pulse();
    @(negedge clk_core);
    send_group(e);
    wait_pixels(0, CHECK_PIXELS);
  endtask

  function automatic int other_entry(input int e);
    return e == first_entry ? second_entry : first_entry;
  endfunction

  // The pending copy holds the ensemble length clamped to 8 to 16
  function automatic logic [58:0] pending_value(input logic [58:0] segment);
    logic [4:0] length = segment[4:0] < 5'd8 ? 5'd8 : segment[4:0] > 5'd16 ? 5'd16 : segment[4:0];
    return {segment[58:5], length};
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
    if (plan_mismatches[0] != 0) begin
      lost_loads++;
      lost_phases = {lost_phases, $sformatf(" %0d", phase)};
      fail($sformatf("phase %0d: load of %s lost, %0d of %0d pixels differ", phase, entry_name(next_entry),
                     plan_mismatches[0], CHECK_PIXELS));
    end else begin
      $display("phase %0d: pass", phase);
    end
  endtask

  // STALE ACKNOWLEDGE
  // After an anchored fetch the handshake repeats every six ring edges, so the load below is
  // taken at the fifth edge of a round trip, while the ring holds the acknowledge. The staged
  // value enters the shadow at the edge that drops it. A core reset offset cycles after the
  // load comes out, at some offsets, while the core still sees that acknowledge high.
  task automatic stale_ack_case(input int offset);
    int next_entry = other_entry(held_entry);

    // The shift starts one ring edge after the release and the load follows it at edge 71
    anchored_core_reset();
    @(negedge ring_clk);
    ring_shift(next_entry);
`ifdef CFP_PROBES
    if (dut.u_cfg_ring.ack !== 1'b1 || dut.u_cfg_ring.req_sync !== 1'b1) begin
      fail($sformatf("offset %0d: ack %b req_sync %b at the load, which must come under the acknowledge", offset,
                     dut.u_cfg_ring.ack, dut.u_cfg_ring.req_sync));
      finish_run();
    end
`endif
    fork
      ring_pulse();
      begin
        repeat (offset) @(negedge clk_core);
        core_reset(core_reset_cycles);
      end
    join
    @(negedge clk_core);
    send_group(next_entry);
    wait_pixels(0, CHECK_PIXELS);

    held_entry = next_entry;
    phases_checked++;
    if (plan_mismatches[0] != 0) begin
      lost_loads++;
      lost_phases = {lost_phases, $sformatf(" %0d", offset)};
      fail($sformatf("offset %0d: load of %s lost, %0d of %0d pixels differ", offset, entry_name(next_entry),
                     plan_mismatches[0], CHECK_PIXELS));
    end else begin
      $display("offset %0d: pass", offset);
    end
  endtask

  // FETCH RESET
  // The ring reset falls offset cycles after the release of a four ring cycle core reset, while or after
  // the core makes its first transfer. The first group runs on the shadow or on the defaults. The
  // other configuration is loaded once the ring is out of reset and the first group has started,
  // and the group after it must run on that load.
  task automatic fetch_reset_case(input int offset, output string outcome);
    int shadow_entry = held_entry;
    int next_entry = other_entry(held_entry);
    string label;
    string fetch_note;

    four_ring_core_reset();
    fork
      send_group(shadow_entry);
      begin
        repeat (offset) @(negedge clk_core);
        ring_reset();
        ring_shift(next_entry);
        while (plan_count == 0)
          @(negedge ring_clk);
        ring_pulse();
      end
    join
    held_entry = next_entry;
    @(negedge clk_core);
    send_group(next_entry);
    wait_pixels(1, LOADED_PIXELS);

    offsets_checked++;
    label = $sformatf("offset %0d (%0.2f ns, %0.2f ring cycles)", offset, offset * period_ns,
                      offset * period_ns / RING_PERIOD_NS);
    fetch_note = $sformatf("fetch %0d cycles after the release", fetch_cycles);
    if (fetch_in_ring_reset)
      fetch_note = {fetch_note, " with ring_rst_n low"};
    if (plan_mismatches[0] == 0)
      outcome = "programmed";
    else if (plan_alt_mismatches[0] == 0)
      outcome = "defaults";
    else
      outcome = "failed";
    if (outcome != "failed" && plan_mismatches[1] != 0)
      outcome = "failed";

    if (outcome == "failed") begin
      offsets_failed++;
      failed_offsets = {failed_offsets, $sformatf(" %0d", offset)};
      fail($sformatf("%s: first group %0d pixels off %s and %0d off the defaults, next group %0d of %0d off %s, %s",
                     label, plan_mismatches[0], entry_name(shadow_entry), plan_alt_mismatches[0],
                     plan_mismatches[1], LOADED_PIXELS, entry_name(next_entry), fetch_note));
    end else begin
      if (outcome == "defaults")
        on_defaults++;
      else
        on_programmed++;
      $display("%s: first group on %s, load applied, %s", label,
               outcome == "defaults" ? "the defaults" : entry_name(shadow_entry), fetch_note);
    end
  endtask

  // LOADS AROUND A CORE RESET
  // The load edge falls edge_offset ring cycles from the core reset's assertion, moved by step
  // sixteenths of a ring cycle from half a cycle before to half a cycle after. The shift starts
  // lead ring edges after an anchored fetch, which sets where the handshake's round trip stands at
  // the load. The first group after the reset must run on the load if the load edge came before
  // the release, and may run on either configuration otherwise. The second starts at least ten
  // ring cycles after the later of the load edge and the release, and must run on the load. With
  // the probes, the load must also reach the pending copy within those ten ring cycles.
  task automatic load_around_case(input int lead, input int edge_offset, input int step);
    int next_entry = other_entry(held_entry);
    realtime load_ns;
    realtime reset_delay_ns;
    realtime ready_ns;
    int first_mismatches;
    int first_alt_mismatches;
    int second_mismatches;
    int second_alt_mismatches;
    string label;
    string first_outcome;
    bit ack_before;
    int ack_highs;
    int ack_pairs;
    realtime anchor_ns;
    realtime pending_ns;

    // The segment shifts on every edge without ring_load, so the load follows the shift at once
    // and the core reset is timed from the start of the shift.
    anchored_core_reset();
    wait_fetch();
`ifdef CFP_PROBES
    pending_watch = pending_value(schedule[next_entry].cfg);
    pending_taken_ns.delete();
`endif
    repeat (lead + 1) @(negedge ring_clk);
    reset_delay_ns = (SEGMENT_BITS + 1 - edge_offset) * RING_PERIOD_NS - step * RING_PERIOD_NS / AROUND_STEPS;
    fork
      begin
        ring_shift(next_entry);
        ring_load = 1'b1;
        @(posedge ring_clk);
        load_ns = $realtime;
        @(negedge ring_clk);
        ring_load = 1'b0;
      end
      begin
        #(reset_delay_ns);
        core_reset(core_reset_cycles);
        send_group(next_entry);
      end
    join

    anchor_ns = load_ns > core_up_ns ? load_ns : core_up_ns;
    ready_ns = anchor_ns + RESET_TRANSFER_RING_CYCLES * RING_PERIOD_NS;
    while ($realtime < ready_ns)
      @(negedge clk_core);
    send_group(next_entry);
    wait_pixels(1, LOADED_PIXELS);
    first_mismatches = plan_mismatches[0];
    first_alt_mismatches = plan_alt_mismatches[0];
    second_mismatches = plan_mismatches[1];
    second_alt_mismatches = plan_alt_mismatches[1];

    // Two-edge rhythm, read well after the reset
    ack_highs = 0;
    ack_pairs = 0;
`ifdef CFP_PROBES
    ack_before = 1'b0;
    repeat (RHYTHM_EDGES) begin
      @(negedge ring_clk);
      if (dut.u_cfg_ring.ack === 1'b1) begin
        ack_highs++;
        if (ack_before)
          ack_pairs++;
      end
      ack_before = dut.u_cfg_ring.ack === 1'b1;
    end
    if (ack_highs > 0 && ack_pairs == 0)
      rhythm_cases++;
`endif

    held_entry = next_entry;
    cases_checked++;
    label = $sformatf("case %0d (lead %0d, load %0.2f ring cycles after the core reset)", cases_checked, lead,
                      (load_ns - core_down_ns) / RING_PERIOD_NS);
    if (first_mismatches == 0)
      first_outcome = "new";
    else if (first_alt_mismatches == 0)
      first_outcome = "old";
    else
      first_outcome = "neither";

    if (first_outcome == "new")
      first_new++;
    else if (first_outcome == "old")
      first_old++;
    else
      fail($sformatf("%s: first group %0d of %0d pixels off the load and %0d off the configuration before it",
                     label, first_mismatches, PIXELS, first_alt_mismatches));

    // A load at a ring edge before the release must reach the first group
    if (load_ns < core_up_ns) begin
      loads_before_release++;
      if (first_outcome == "old") begin
        older_firsts++;
        older_cases = {older_cases, $sformatf(" %0d", cases_checked)};
        fail($sformatf("%s: load %0.2f ring cycles before the release, first group on the configuration before it",
                       label, (core_up_ns - load_ns) / RING_PERIOD_NS));
      end
    end

`ifdef CFP_PROBES
    pending_ns = -1.0;
    foreach (pending_taken_ns[i])
      if (pending_ns < 0 && pending_taken_ns[i] >= anchor_ns)
        pending_ns = pending_taken_ns[i];
    pending_checked++;
    if (pending_ns < 0) begin
      slow_pending++;
      slow_cases = {slow_cases, $sformatf(" %0d", cases_checked)};
      fail($sformatf("%s: load never reached the pending copy after the release", label));
    end else begin
      if (pending_ns - anchor_ns > worst_pending_ns) begin
        worst_pending_ns = pending_ns - anchor_ns;
        worst_pending_case = label;
      end
      if (pending_ns - anchor_ns > RESET_TRANSFER_RING_CYCLES * RING_PERIOD_NS) begin
        slow_pending++;
        if (load_ns < core_up_ns)
          slow_before_release++;
        slow_cases = {slow_cases, $sformatf(" %0d", cases_checked)};
        fail($sformatf("%s: load reached the pending copy %0.2f ring cycles after the later of its edge and the release",
                       label, (pending_ns - anchor_ns) / RING_PERIOD_NS));
      end
    end
`endif

    if (second_mismatches != 0) begin
      late_loads++;
      late_cases = {late_cases, $sformatf(" %0d", cases_checked)};
      fail($sformatf("%s: load of %s late, second group %0d of %0d pixels differ, %0d off the configuration before it",
                     label, entry_name(next_entry), second_mismatches, LOADED_PIXELS, second_alt_mismatches));
    end else begin
      $display("%s: first group on the %s configuration, load applied", label, first_outcome);
    end
  endtask

  // MAIN
  initial begin : main
    automatic string folder = "tests/cases/";
    automatic string case_folder = "tests/cases/";
    automatic bit fetch_run;
    automatic bit around_run;
    automatic int offsets;
    automatic string outcome;
    automatic string last_outcome = "";
    automatic int run_start = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("cases=%s", case_folder));
    fetch_run = test_name == "fetchreset";
    around_run = test_name == "loadaround";
    if (fetch_run) begin
      first_entry = FETCH_FIRST_ENTRY;
      second_entry = FETCH_SECOND_ENTRY;
    end else if (around_run) begin
      first_entry = AROUND_FIRST_ENTRY;
      second_entry = AROUND_SECOND_ENTRY;
    end
    $readmemh({folder, "iq_pool.hex"}, iq_pool);
    $readmemh({case_folder, fetch_run ? "fetchreset" : around_run ? "loadaround" : "reset", "_sched.hex"},
              schedule_words);
    entry_count = int'(schedule_words[0]);
    if (!(fetch_run || ((test_name == "handshake" || test_name == "staleack" || around_run)
                        && core_reset_cycles >= CORE_MIN_CYCLES))
        || entry_count <= second_entry || entry_count > MAX_ENTRIES) begin
      fail($sformatf("no run '%s' with core reset %0d, or no schedule in %s", test_name, core_reset_cycles,
                     case_folder));
      finish_run();
      disable main;
    end
    for (int e = 0; e < entry_count; e++)
      schedule[e] = schedule_words[e + 1];
    if (fetch_run) begin
      $readmemh({case_folder, "fetchreset_hist.hex"}, hist_mem, 0, entry_count * PIXELS - 1);
      $readmemh({case_folder, "fetchreset_out.hex"}, out_mem, 0, entry_count * PIXELS - 1);
      $readmemh({case_folder, "fetchreset_alt.hex"}, alt_mem, 0, entry_count * PIXELS - 1);
    end else if (around_run) begin
      $readmemh({case_folder, "loadaround_hist.hex"}, hist_mem, 0, entry_count * PIXELS - 1);
      $readmemh({case_folder, "loadaround_out.hex"}, out_mem, 0, entry_count * PIXELS - 1);
      $readmemh({case_folder, "loadaround_alt.hex"}, alt_mem, 0, entry_count * PIXELS - 1);
    end else begin
      $readmemh({case_folder, "reset_hist.hex"}, hist_mem, 0, entry_count * PIXELS - 1);
      $readmemh({case_folder, "reset_out.hex"}, out_mem, 0, entry_count * PIXELS - 1);
    end

    if ((!fetch_run && !around_run && schedule[DEFAULT_ENTRY].cfg !== DEFAULT_SEGMENT)
        || (around_run && schedule[first_entry].alt !== schedule[second_entry].cfg)
        || (around_run && schedule[second_entry].alt !== schedule[first_entry].cfg)
        || (fetch_run && schedule[first_entry].alt !== DEFAULT_SEGMENT)
        || (fetch_run && schedule[second_entry].alt !== DEFAULT_SEGMENT)
        || schedule[first_entry].cfg === DEFAULT_SEGMENT || schedule[second_entry].cfg === DEFAULT_SEGMENT
        || schedule[first_entry].cfg === schedule[second_entry].cfg
        || schedule[first_entry].frames != 8 || schedule[second_entry].frames != 8) begin
      fail("vectors do not hold the expected configurations");
      finish_run();
      disable main;
    end

    // Offsets up to the ring reset's own minimum length after the release. The fetch reset run
    // goes on to ten ring cycles, past the second round trip that a core reset can take.
    offsets = int'($floor((fetch_run ? FETCH_RING_CYCLES : RING_MIN_CYCLES) * RING_PERIOD_NS / period_ns)) + 1;
    if (fetch_run)
      $display("test %s: ring reset 0 to %0d cycles after the release of a %0d ring cycle core reset",
               test_name, offsets - 1, CORE_RESET_RING_CYCLES);
    else if (around_run)
      $display("test %s: core reset of %0d cycles (%0.2f ring cycles), load edges %0d to %0d ring cycles from it at %0d steps, %0d leads",
               test_name, core_reset_cycles, core_reset_cycles * period_ns / RING_PERIOD_NS, -AROUND_EDGES,
               AROUND_EDGES, AROUND_STEPS, AROUND_LEADS);
    else if (test_name == "staleack")
      $display("test %s: core reset of %0d cycles 0 to %0d cycles after a load under the acknowledge",
               test_name, core_reset_cycles, STALE_OFFSETS - 1);
    else
      $display("test %s: core reset of %0d cycles (%0.2f ring cycles) at %0d phases, 0 to %0d cycles after a fetch",
               test_name, core_reset_cycles, core_reset_cycles * period_ns / RING_PERIOD_NS, PHASES, PHASES - 1);

    // POWER-UP
    // Both resets from time zero, the core released after the ring, then a first load
    repeat (2) @(posedge clk_core);
    live = 1'b1;
    ring_reset();
    @(negedge clk_core);
    core_up();
    load_and_check(first_entry);
    held_entry = first_entry;
    if (plan_mismatches[0] != 0)
      fail($sformatf("power-up: first load lost, %0d of %0d pixels differ", plan_mismatches[0], CHECK_PIXELS));
    else
      $display("power-up: pass");

    // FETCH RESET SWEEP
    if (fetch_run) begin
      for (int offset = 0; offset < offsets; offset++) begin
        fetch_reset_case(offset, outcome);
        if (outcome != last_outcome) begin
          if (last_outcome != "")
            outcome_runs = {outcome_runs, $sformatf(" %s %0d to %0d,", last_outcome, run_start, offset - 1)};
          last_outcome = outcome;
          run_start = offset;
        end
      end
      outcome_runs = {outcome_runs, $sformatf(" %s %0d to %0d", last_outcome, run_start, offsets - 1)};
      $display("outcomes:%s", outcome_runs);
      if (failed_offsets != "")
        $display("failed:%s", failed_offsets);
      $display("fetch reset: %0d offsets, %0d on the defaults, %0d programmed, %0d failed", offsets_checked,
               on_defaults, on_programmed, offsets_failed);
      finish_run();
      disable main;
    end

    // LOADS AROUND A CORE RESET
    if (around_run) begin
      for (int lead = 0; lead < AROUND_LEADS; lead++)
        for (int edge_offset = -AROUND_EDGES; edge_offset <= AROUND_EDGES; edge_offset++)
          for (int step = 0; step < AROUND_STEPS; step++)
            load_around_case(lead, edge_offset, step);
      $display("loadaround: %0d cases, %0d late loads, first group: %0d new, %0d old", cases_checked, late_loads,
               first_new, first_old);
      if (late_cases != "")
        $display("late:%s", late_cases);
      $display("strict: %0d loads before the release, %0d first groups on the configuration before the load",
               loads_before_release, older_firsts);
      if (older_cases != "")
        $display("older:%s", older_cases);
`ifdef CFP_PROBES
      $display("pending: %0d loads, %0d later than %0d ring cycles (%0d before the release), worst %0.2f ring cycles (%s)",
               pending_checked, slow_pending, RESET_TRANSFER_RING_CYCLES, slow_before_release,
               worst_pending_ns / RING_PERIOD_NS, worst_pending_case);
      if (slow_cases != "")
        $display("slow:%s", slow_cases);
      $display("rhythm: %0d of %0d cases", rhythm_cases, cases_checked);
`endif
      finish_run();
      disable main;
    end

    // STALE ACKNOWLEDGE SWEEP
    if (test_name == "staleack") begin
      for (int offset = 0; offset < STALE_OFFSETS; offset++)
        stale_ack_case(offset);
      $display("staleack: %0d offsets, %0d lost loads", phases_checked, lost_loads);
      if (lost_phases != "")
        $display("lost:%s", lost_phases);
      finish_run();
      disable main;
    end

    // SWEEP
    for (int phase = 0; phase < PHASES; phase++)
      phase_case(phase);

    $display("handshake: %0d phases, %0d lost loads", phases_checked, lost_loads);
    if (lost_phases != "")
      $display("lost:%s", lost_phases);
    finish_run();
  end

endmodule
