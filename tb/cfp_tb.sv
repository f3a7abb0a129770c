module cfp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 6;
  localparam int PIXELS = LANES * 256;
  localparam int POOL_FRAMES = 16;
  localparam int POOL_WORDS = 6 * POOL_FRAMES * 256;
  localparam int MAX_ENTRIES = 48;
  localparam int SEGMENT_BITS = 69;
  localparam longint WATCHDOG_CYCLES = 30000;
  localparam longint MAX_CYCLES = 3000000;
  localparam longint FETCH_MIN_CYCLES = 4;
  localparam int FETCH_MAX_RING_CYCLES = 24;
  // A transfer needs at most two handshakes of two synchronizer crossings each way, about 12 ring
  // cycles, so a load is taken as pending in the core after 32
  localparam int SETTLE_RING_CYCLES = 32;
  localparam int DRAIN_TRIGGER = 700 - 35;    // output index seen when pixel 700 is read
  localparam int HOLD_PAUSE_CYCLES = 8;
  localparam int SWEEP_PIXELS = 256;          // output checked after each reset of a sweep
  localparam int CORE_SWEEP_CYCLES = 170;     // clk_core cycles from an anchored release to the next request
  localparam int RING_SWEEP_CYCLES = 10;      // ring cycles from that first fetch past the next round trip

  // schedule kinds and events, as model/gen_cases.py writes them
  localparam int KIND_CHECKED = 0;
  localparam int KIND_ABANDONED = 1;
  localparam int KIND_MISSING = 2;
  localparam int KIND_EITHER = 3;
  localparam int KIND_UNDERRUN = 4;
  localparam int KIND_CUT = 5;
  localparam int KIND_LONG = 6;
  localparam int HIST_FULL = 0;
  localparam int HIST_GAPS = 1;
  localparam int HIST_CHUNKS = 2;
  localparam int HIST_STARVED = 3;
  localparam int HIST_SLOW = 4;
  localparam int SLOW_GAP_CYCLES = 1200;
  localparam int LONE_GAP_CYCLES = 8;
  localparam int EVENT_LOAD = 1;
  localparam int EVENT_SWEEP_CORE = 2;
  localparam int EVENT_SWEEP_RING = 3;
  localparam int EVENT_LOAD_SHIFT = 4;

  typedef struct packed {
    logic [1:0]  spare;
    logic        lone;                        // last beat alone after a bubble
    logic        held;                        // first beat waits for the drain of the group two before
    logic        history;                     // takes LANES x 256 history beats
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

  // At 680 ps this phase keeps ring_clk edges off every clk_core edge, so no simulator has to order
  // two clock edges of one time step
  initial begin
    #3.13;
    forever begin
      #10.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DUT
  logic                   core_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   iq_valid = 1'b0;
  logic                   iq_first = 1'b0;
  logic [32*LANES-1:0]    iq_data = '0;
  wire                    iq_ready;
  logic                   hb_valid = 1'b0;
  logic [17:0]            hb_data = '0;
  wire                    hb_ready;
  wire                    out_valid;
  wire [19:0]             out_data;
  logic                   ring_in = 1'b0;
  logic                   ring_load = 1'b0;
  wire                    ring_out;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [16:0]            scan_in = '0;
  wire [16:0]             scan_out;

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
  logic [19:0]  alt_mem [MAX_ENTRIES * PIXELS];
  int           entry_count = 0;

  // BENCH STATE
  int           errors = 0;
  bit           live = 1'b0;                  // power-up reset has acted
  bit           ring_live = 1'b0;
  int           reset_cycles = 0;
  longint       release_cycle = 0;
  longint       last_progress = 0;
  int unsigned  iq_random = 1;
  int unsigned  hb_random = 1;
  bit           iq_gaps = 1'b0;
  bit           iq_abort = 1'b0;
  bit           iq_full_rate = 1'b0;          // no wait at group starts once the stream runs

  int           mon_entry = 0;
  int           mon_pixel = 0;
  bit           match_main = 1'b1;
  bit           match_alt = 1'b1;
  int           zero_history_pixels = 0;
  int           alt_groups = 0;
  bit           entry_started [MAX_ENTRIES];
  bit           entry_done [MAX_ENTRIES];
  bit           load_done [MAX_ENTRIES];
  longint       first_accept [MAX_ENTRIES];
  bit           first_waited [MAX_ENTRIES];   // first beat offered while iq_ready was low
  longint       first_pixel [MAX_ENTRIES];    // cycles in which a group's first and last pixel left
  longint       last_pixel [MAX_ENTRIES];

  int           hold_entry = -1;              // beat that the block is expected to hold
  int           hold_index = 0;
  int           hold_pause = 0;
  bit           hold_boundary = 1'b0;         // offered in place of the last beat of a group
  longint       hold_taken = 0;
  bit           hold_behind = 1'b0;
  longint       hold_release = 0;

  int           hb_generation = 0;
  int           hb_restart_entry = 0;
  int           hb_position_entry = 0;

  logic [68:0]  segment_model = '0;
  logic [68:0]  segment_known = '1;
  logic [58:0]  loaded_cfg = '0;
  int           load_count = 0;
  int           ring_hold = 0;
  bit           fetch_blocked = 1'b0;
  bit           fetched = 1'b0;               // iq_ready seen high since the last core reset
  int           expect_mismatch = 0;          // -1 when not known
  int           expect_underrun = 0;

  initial begin
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      entry_started[e] = 1'b0;
      entry_done[e] = 1'b0;
      load_done[e] = 1'b0;
      first_accept[e] = 0;
      first_waited[e] = 1'b0;
      first_pixel[e] = 0;
      last_pixel[e] = 0;
      schedule[e] = '0;
    end
  end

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
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 12)
      finish_run();
  endtask

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic int kind_of(input int e);
    return int'(schedule[e].kind);
  endfunction

  function automatic int next_output_entry(input int from);
    int e = from;
    while (e < entry_count && (kind_of(e) == KIND_ABANDONED || kind_of(e) == KIND_MISSING))
      e++;
    return e;
  endfunction

  // OUTPUT MONITOR
  task automatic check_output();
    int index;
    logic [19:0] expected;
    logic [19:0] alternative;
    int kind;

    if (mon_entry >= entry_count) begin
      fail($sformatf("output %05x beyond the schedule", out_data));
      return;
    end
    index = mon_entry * PIXELS + mon_pixel;
    expected = out_mem[index];
    alternative = alt_mem[index];
    kind = int'(schedule[mon_entry].kind);

    if (kind == KIND_UNDERRUN) begin
      if (out_data != expected) begin
        if (out_data == alternative)
          zero_history_pixels++;
        else
          fail($sformatf("group %0d lane %0d pixel %0d: out_data %05x, expected %05x or %05x without history",
                         mon_entry, mon_pixel / 256, mon_pixel % 256, out_data, expected, alternative));
      end
    end else if (kind == KIND_EITHER) begin
      if (out_data != expected)
        match_main = 1'b0;
      if (out_data != alternative)
        match_alt = 1'b0;
      if (!match_main && !match_alt)
        fail($sformatf("group %0d lane %0d pixel %0d: out_data %05x matches neither configuration (%05x, %05x)",
                       mon_entry, mon_pixel / 256, mon_pixel % 256, out_data, expected, alternative));
    end else if (out_data != expected) begin
      fail($sformatf("group %0d lane %0d pixel %0d: out_data %05x, expected %05x",
                     mon_entry, mon_pixel / 256, mon_pixel % 256, out_data, expected));
    end

    if (mon_pixel == 0)
      first_pixel[mon_entry] = cycle;
    if (mon_pixel == PIXELS - 1)
      last_pixel[mon_entry] = cycle;
    mon_pixel++;
    if (mon_pixel == PIXELS) begin
      if (kind == KIND_EITHER && !match_main)
        alt_groups++;
      entry_done[mon_entry] = 1'b1;
      if (mon_entry + 2 < entry_count && schedule[mon_entry + 2].held && !entry_started[mon_entry + 2])
        fail($sformatf("group %0d not started before the last pixel of group %0d left", mon_entry + 2, mon_entry));
      mon_entry = next_output_entry(mon_entry + 1);
      mon_pixel = 0;
      match_main = 1'b1;
      match_alt = 1'b1;
    end
  endtask

  // The ports fall with the reset itself, not at the next clock edge
  always @(negedge core_rst_n)
    if (live) begin
      #0.001;
      if (iq_ready !== 1'b0 || hb_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("iq_ready %b hb_ready %b out_valid %b at core reset assertion", iq_ready, hb_ready, out_valid));
    end

  always @(negedge clk_core) begin
    if (!core_rst_n) begin
      reset_cycles++;
      if (live && reset_cycles >= 2 && (iq_ready !== 1'b0 || hb_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("iq_ready %b hb_ready %b out_valid %b during core reset", iq_ready, hb_ready, out_valid));
    end else if (live) begin
      reset_cycles = 0;
      if ($isunknown({iq_ready, hb_ready, out_valid}))
        fail($sformatf("unknown control output: iq_ready %b hb_ready %b out_valid %b", iq_ready, hb_ready, out_valid));
      if (cycle - release_cycle < 2 && (iq_ready !== 1'b0 || hb_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("iq_ready %b hb_ready %b out_valid %b on the first edge after core reset",
                       iq_ready, hb_ready, out_valid));
      // A transfer cut by the core reset can leave ack high, so a fetch may end within a few cycles
      if (iq_ready === 1'b1 && cycle - release_cycle < FETCH_MIN_CYCLES)
        fail($sformatf("iq_ready %0d cycles after core reset, before a configuration fetch", cycle - release_cycle));
      if (iq_ready === 1'b1 && fetch_blocked)
        fail("iq_ready while the ring domain is in reset after a core reset");
      if (iq_ready === 1'b1) begin
        fetched = 1'b1;
      end else if (!fetched && !fetch_blocked
                   && real'(cycle - release_cycle) * period_ns > FETCH_MAX_RING_CYCLES * 20.0) begin
        fail($sformatf("iq_ready still low %0d cycles after core reset", cycle - release_cycle));
        fetched = 1'b1;
      end
      if (out_valid === 1'b1) begin
        last_progress = cycle;
        if ($isunknown(out_data))
          fail($sformatf("unknown out_data %05x", out_data));
        else
          check_output();
      end
    end
  end

  // RING MODEL
  // The segment shifts on every ring_clk edge except a load edge. The reset synchronizer holds
  // the ring domain in reset for three edges after ring_rst_n rises.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment_model = '0;
      segment_known = '1;
      load_count = 0;
      ring_hold = 3;
    end else if (ring_hold > 0) begin
      ring_hold--;
    end else if (ring_load) begin
      load_count++;
      segment_model[68:61] = load_count[7:0];
      segment_model[60] = expect_mismatch == 1;
      segment_model[59] = expect_underrun == 1;
      segment_known[68:61] = '1;
      segment_known[60] = expect_mismatch >= 0;
      segment_known[59] = expect_underrun >= 0;
    end else begin
      segment_model = {ring_in, segment_model[68:1]};
      segment_known = {1'b1, segment_known[68:1]};
    end
  end

  always @(negedge ring_clk)
    if (ring_live && ring_rst_n) begin
      if ($isunknown(ring_out))
        fail("unknown ring_out");
      else if (segment_known[0] && ring_out !== segment_model[0])
        fail($sformatf("ring_out %b, expected %b (segment bits %b, load count %0d)",
                       ring_out, segment_model[0], segment_model, load_count));
    end

  // HELD FIRST BEAT
  // Sampled on the rising edge, so that iq_valid and iq_ready are those of the cycle that the edge ends.
  // Cycles count from the one in which the held beat was taken.
  always @(posedge clk_core)
    if (hold_taken != 0 && hold_release == 0 && cycle > hold_taken) begin
      if (hold_behind || hold_boundary) begin
        if (iq_ready === 1'b1)
          hold_release = cycle;
      end else begin
        if (iq_ready !== 1'((cycle - hold_taken) % 2)) begin
          fail($sformatf("iq_ready %b in cycle %0d after a held first beat (group %0d), none taken behind it",
                         iq_ready, cycle - hold_taken, hold_entry));
          hold_release = -1;
        end else if (iq_valid && iq_ready === 1'b1)
          hold_behind = 1'b1;
      end
    end

  // WATCHDOG
  always @(negedge clk_core) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles (next output: group %0d pixel %0d)",
                     WATCHDOG_CYCLES, mon_entry, mon_pixel));
      $display("iq_valid %b iq_ready %b hb_valid %b hb_ready %b, history at group %0d",
               iq_valid, iq_ready, hb_valid, hb_ready, hb_position_entry);
      finish_run();
    end
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

  // HISTORY DRIVER
  function automatic int history_gap(input int e, input int k);
    int gap = 0;
    int unsigned draw;
    hb_random = xorshift(hb_random);
    draw = hb_random;
    case (int'(schedule[e].hist))
      HIST_GAPS: begin
        if (draw % 16 == 0)
          gap = 1 + (draw >> 8) % 2;
        if ((k % 256 >= 252 || k % 256 < 4) && (draw >> 12) % 4 == 0)
          gap += 1 + (draw >> 16) % 2;
      end
      HIST_CHUNKS:
        if (k % 256 == 0)
          gap = 200 + (draw >> 4) % 1300;
      HIST_STARVED:
        gap = 3;
      HIST_SLOW:
        if (k % 256 == 0)
          gap = SLOW_GAP_CYCLES;
      default:
        gap = 0;
    endcase
    return gap;
  endfunction

  initial begin : history_driver
    automatic int seen = 0;
    automatic int e = 0;
    automatic int k = 0;
    automatic int gap = 0;
    automatic bit go = 1'b0;
    automatic bit fresh = 1'b1;

    forever begin
      @(negedge clk_core);
      if (seen != hb_generation) begin
        seen = hb_generation;
        e = hb_restart_entry;
        k = 0;
        go = 1'b0;
        fresh = 1'b1;
      end else if (go) begin
        last_progress = cycle;
        k++;
        if (k == PIXELS) begin
          e++;
          k = 0;
        end
        fresh = 1'b1;
      end
      while (e < entry_count && !schedule[e].history)
        e++;
      hb_position_entry = e;
      if (e >= entry_count) begin
        hb_valid = 1'b0;
        go = 1'b0;
      end else begin
        if (fresh) begin
          gap = history_gap(e, k);
          fresh = 1'b0;
        end
        if (gap > 0) begin
          gap--;
          hb_valid = 1'b0;
        end else begin
          hb_valid = 1'b1;
          hb_data = hist_mem[e * PIXELS + k];
        end
        go = hb_valid && hb_ready === 1'b1;
      end
    end
  end

  // IQ DRIVER
  function automatic int iq_gap(input int s);
    int gap = 0;
    int unsigned draw;
    if (!iq_gaps)
      return 0;
    iq_random = xorshift(iq_random);
    draw = iq_random;
    if (draw % 8 == 0)
      gap = 1 + (draw >> 8) % 3;
    if ((s % 256 >= 252 || s % 256 < 4) && (draw >> 12) % 3 == 0)
      gap += 1 + (draw >> 16) % 2;
    return gap;
  endfunction

  // Called at a clk_core falling edge; returns at one after the last sample is taken
  task automatic send_samples(input int e, input int count, input bit mark_first);
    int s = 0;
    int gap;
    bit go;
    int base = int'(schedule[e].pool) * POOL_FRAMES * 256;

    gap = iq_gap(0);
    while (s < count && !iq_abort) begin
      if (gap > 0) begin
        gap--;
        iq_valid = 1'b0;
        iq_first = 1'b0;
      end else begin
        iq_valid = 1'b1;
        iq_first = mark_first && s == 0;
        iq_data = iq_pool[base + s];
      end
      go = iq_valid && iq_ready === 1'b1;
      if (s == 0 && iq_valid && !go)
        first_waited[e] = 1'b1;
      if (iq_full_rate && iq_valid && !go && (e > 0 || s > 0))
        fail($sformatf("group %0d beat %0d: iq_ready low with full-rate history", e, s));
      @(negedge clk_core);
      if (go) begin
        last_progress = cycle;
        if (e == hold_entry && s == hold_index)
          hold_taken = cycle - 1;
        if (s == 0) begin
          first_accept[e] = cycle;
          entry_started[e] = 1'b1;
          // the drain of the group two before still owns a bank of this group's pair
          if (schedule[e].held && !first_waited[e])
            fail($sformatf("group %0d: first beat taken at once, next output group %0d pixel %0d",
                           e, mon_entry, mon_pixel));
        end
        s++;
        gap = iq_gap(s);
        if (schedule[e].lone && s == count - 1)
          gap = LONE_GAP_CYCLES;
        if (e == hold_entry && s == hold_index + 1)
          gap = hold_pause;
      end
    end
    iq_valid = 1'b0;
    iq_first = 1'b0;
  endtask

  // Beats without iq_first that belong to no group of the schedule
  task automatic send_junk(input int count);
    int s = 0;
    bit go;
    while (s < count) begin
      iq_valid = 1'b1;
      iq_first = 1'b0;
      iq_data = iq_pool[(s * 37 + 1000) % POOL_WORDS];
      go = iq_ready === 1'b1;
      @(negedge clk_core);
      if (go) begin
        last_progress = cycle;
        s++;
      end
    end
    iq_valid = 1'b0;
  endtask

  task automatic send_entry(input int e);
    int samples = int'(schedule[e].frames) * 256;
    case (int'(schedule[e].kind))
      KIND_ABANDONED:
        send_samples(e, int'(schedule[e].cut), 1'b1);
      KIND_MISSING:
        send_samples(e, schedule[e].cut != 0 ? int'(schedule[e].cut) : samples, 1'b0);
      KIND_LONG:
        send_samples(e, samples + int'(schedule[e].cut), 1'b1);
      default:
        send_samples(e, samples, 1'b1);
    endcase
  endtask

  task automatic wait_outputs(input int through);
    while (mon_entry <= through && mon_entry < entry_count)
      @(negedge clk_core);
  endtask

  // RESETS
  // A core reset cuts every group in flight, and history restarts with the group that begins next
  task automatic begin_core_reset(input int next_entry);
    for (int e = mon_entry; e < next_entry && e < entry_count; e++)
      if (!entry_done[e] && entry_started[e] && kind_of(e) != KIND_CUT
          && kind_of(e) != KIND_ABANDONED && kind_of(e) != KIND_MISSING)
        fail($sformatf("core reset cut group %0d, which the schedule checks in full", e));
    mon_entry = next_output_entry(next_entry);
    mon_pixel = 0;
    match_main = 1'b1;
    match_alt = 1'b1;
    hb_restart_entry = next_entry;
    hb_generation++;
  endtask

  task automatic end_core_reset();
    core_rst_n = 1'b1;
    release_cycle = cycle;
    last_progress = cycle;
    fetched = 1'b0;
  endtask

  task automatic core_reset(input int next_entry);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    begin_core_reset(next_entry);
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    end_core_reset();
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // the ring domain leaves reset three edges after the pin
    repeat (3) @(negedge ring_clk);
  endtask

  // The core is released with the ring. Released earlier, it could finish a fetch on the ring's old
  // acknowledge before the ring flops clear, and take the old shadow.
  task automatic both_reset(input int next_entry);
    @(negedge clk_core);
    fetch_blocked = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    begin_core_reset(next_entry);
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk_core);
    end_core_reset();
    @(negedge ring_clk);
    fetch_blocked = 1'b0;
    repeat (2) @(negedge ring_clk);
    @(negedge clk_core);
  endtask

  // Groups from next_entry on are sent again after the reset
  task automatic forget(input int next_entry);
    for (int e = next_entry; e < entry_count; e++) begin
      entry_started[e] = 1'b0;
      entry_done[e] = 1'b0;
      first_waited[e] = 1'b0;
    end
  endtask

  task automatic replay(input int next_entry);
    forget(next_entry);
    core_reset(next_entry);
  endtask

  // Held over four ring cycles, so the handshake is idle at the release, and released just after a
  // ring_clk edge, so the transfer that follows takes the same cycles every time
  task automatic anchored_core_reset(input int next_entry);
    forget(next_entry);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    begin_core_reset(next_entry);
    repeat (4) @(negedge ring_clk);
    @(negedge clk_core);
    end_core_reset();
  endtask

  task automatic wait_fetch();
    while (iq_ready !== 1'b1)
      @(negedge clk_core);
  endtask

  task automatic wait_pixels(input int e, input int count);
    while (mon_entry < e || (mon_entry == e && mon_pixel < count))
      @(negedge clk_core);
  endtask

  // RING ACCESS
  // Shifts a segment in, the previous one coming out at ring_out, and optionally loads it
  task automatic ring_access(input logic [58:0] cfg, input bit load);
    logic [68:0] word;
    word = {10'd0, cfg};
    for (int i = 0; i < SEGMENT_BITS; i++) begin
      ring_in = word[i];
      ring_load = 1'b0;
      @(negedge ring_clk);
    end
    ring_in = 1'b0;
    if (load) begin
      ring_load = 1'b1;
      @(negedge ring_clk);
      ring_load = 1'b0;
      loaded_cfg = cfg;
    end
  endtask

  task automatic settle();
    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
  endtask

  task automatic load_config(input logic [58:0] cfg);
    @(negedge ring_clk);
    ring_access(cfg, 1'b1);
    settle();
  endtask

  // A load in a given ring cycle, then the next segment shifted in straight after the pulse
  task automatic load_then_shift(input int e);
    @(negedge ring_clk);
    repeat (int'(schedule[e].arg)) @(negedge ring_clk);
    ring_access(schedule[e].cfg, 1'b1);
    ring_access(schedule[e].alt, 1'b0);
    settle();
  endtask

  // The load writes the sticky flags into the segment and the second pass shifts them out
  task automatic read_status(input int mismatch, input int underrun);
    settle();
    expect_mismatch = mismatch;
    expect_underrun = underrun;
    @(negedge ring_clk);
    ring_access(loaded_cfg, 1'b1);
    ring_access(loaded_cfg, 1'b0);
    @(negedge clk_core);
  endtask

  // Each load starts once the group before has taken its first sample
  task automatic run_loads();
    for (int e = 0; e < entry_count; e++) begin
      if (int'(schedule[e].event_kind) == EVENT_LOAD) begin
        if (e > 0)
          wait (entry_started[e - 1]);
        load_config(schedule[e].cfg);
      end else if (int'(schedule[e].event_kind) == EVENT_LOAD_SHIFT) begin
        wait (entry_started[e - 1]);
        load_then_shift(e);
      end
      load_done[e] = 1'b1;
    end
  endtask

  task automatic wait_load(input int e);
    while (!load_done[e])
      @(negedge clk_core);
  endtask

  // HELD BEAT CHECKS
  task automatic expect_hold(input int e, input int index, input int pause, input bit boundary);
    hold_entry = e;
    hold_index = index;
    hold_pause = pause;
    hold_boundary = boundary;
    hold_taken = 0;
    hold_behind = 1'b0;
    hold_release = 0;
  endtask

  task automatic check_release(input longint expected, input string anchor);
    if (hold_taken == 0)
      fail($sformatf("group %0d: beat %0d never taken", hold_entry, hold_index));
    else if (hold_release >= 0 && hold_release != expected)
      fail($sformatf("group %0d: iq_ready high again %0d cycles after the held beat, expected %0d (%s)",
                     hold_entry, hold_release - hold_taken, expected - hold_taken, anchor));
    hold_entry = -1;
    hold_taken = 0;
  endtask

  // TESTS
  task automatic run_stream();
    fork
      run_loads();
      for (int e = 0; e < entry_count; e++) begin
        wait_load(e);
        send_entry(e);
      end
    join
  endtask

  task automatic run_underrun();
    load_config(schedule[0].cfg);
    @(negedge clk_core);
    send_entry(0);
    wait_outputs(0);
    read_status(0, 0);

    // Which pixels see an empty FIFO depends on timing, so each pixel of a starved group may carry
    // zero history. The flag must stick and groups fed at full rate afterwards are exact.
    expect_underrun = -1;
    for (int e = 1; e < entry_count; e++)
      send_entry(e);
    wait_outputs(entry_count - 1);
    read_status(0, 1);
    if (zero_history_pixels == 0)
      fail("starved history produced no underrun");
    $display("underrun pixels %0d", zero_history_pixels);
  endtask

  task automatic run_first();
    load_config(schedule[0].cfg);
    @(negedge clk_core);
    send_entry(0);
    wait_outputs(0);
    read_status(0, 0);

    expect_mismatch = -1;
    for (int e = 1; e <= 3; e++)
      send_entry(e);
    wait_outputs(3);
    read_status(1, 0);

    core_reset(4);
    read_status(0, 0);

    // a missing iq_first is judged only after a complete group, not after a reset
    send_entry(4);
    expect_mismatch = -1;
    send_entry(5);
    send_entry(6);
    wait_outputs(6);
    read_status(1, 0);

    send_entry(7);
    send_entry(8);
    wait_outputs(8);
    read_status(1, 0);

    // An early iq_first adds the group it abandons to the drain queue, so it is held while group 1
    // still waits there behind the drain of group 0. A pause after the held beat shows the one free
    // place behind it.
    replay(0);
    read_status(0, 0);
    expect_mismatch = -1;
    expect_hold(3, 0, HOLD_PAUSE_CYCLES, 1'b0);
    for (int e = 0; e <= 3; e++)
      send_entry(e);
    wait_outputs(3);
    check_release(last_pixel[0] + 4, "four cycles after the last pixel of group 0");
    read_status(1, 0);

    // the same iq_first in place of the last beat of a group, while slow history keeps group 0 draining
    replay(0);
    read_status(0, 0);
    schedule[0].hist = 4'(HIST_SLOW);
    schedule[2].cut = 12'(8 * 256 - 1);
    expect_mismatch = -1;
    expect_hold(3, 0, 0, 1'b1);
    for (int e = 0; e <= 3; e++)
      send_entry(e);
    wait_outputs(3);
    check_release(last_pixel[0] + 4, "four cycles after the last pixel of group 0");
    read_status(1, 0);
    schedule[0].hist = 4'(HIST_FULL);
    schedule[2].cut = 12'd17;

    // the closing beat of a lost group, while group 6 waits behind the slow discard drain of group 5
    replay(4);
    read_status(0, 0);
    schedule[5].hist = 4'(HIST_SLOW);
    send_entry(4);
    expect_mismatch = -1;
    send_entry(5);
    send_entry(6);
    expect_hold(7, 8 * 256 - 1, 0, 1'b0);
    send_samples(7, 8 * 256, 1'b0);
    repeat (HOLD_PAUSE_CYCLES) @(negedge clk_core);
    send_entry(8);
    wait_outputs(8);
    check_release(first_pixel[6] - 36, "36 cycles before the first pixel of group 6");
    read_status(1, 0);

    // an iq_first in place of the last beat while the complete group 6 waits, released a cycle later
    replay(4);
    read_status(0, 0);
    send_entry(4);
    expect_mismatch = -1;
    send_entry(5);
    send_entry(6);
    expect_hold(8, 0, 0, 1'b1);
    send_entry(7);
    send_entry(8);
    wait_outputs(8);
    check_release(first_pixel[6] - 35, "35 cycles before the first pixel of group 6");
    read_status(1, 0);
    schedule[5].hist = 4'(HIST_FULL);

    // surplus frames of a longer group are discarded without history
    core_reset(9);
    read_status(0, 0);
    send_entry(9);
    send_entry(10);
    wait_outputs(10);
    read_status(1, 0);

    // a lost group followed by a partial count
    core_reset(11);
    read_status(0, 0);
    send_entry(11);
    send_entry(12);
    send_entry(13);
    wait_outputs(13);
    read_status(1, 0);

    // An odd ensemble moves bank 1 into the next pair, so the group cut after it leaves a discard
    // entry on bank 1. That drain reads nothing, while the next group writes the same bank.
    core_reset(14);
    read_status(0, 0);
    load_config(schedule[14].cfg);
    @(negedge clk_core);
    send_entry(14);
    send_entry(15);
    send_entry(16);
    wait_outputs(16);
    read_status(1, 0);
  endtask

  task automatic run_drainreset();
    load_config(schedule[0].cfg);
    @(negedge clk_core);
    send_entry(0);
    send_entry(1);
    fork
      send_entry(2);
      begin
        wait (mon_entry == 1 && mon_pixel >= DRAIN_TRIGGER);
        iq_abort = 1'b1;
      end
    join
    if (entry_done[1] || !entry_started[2])
      fail("drain reset missed its point");

    // A mid-group beat is held over the reset. It and the beats after it are discarded without
    // an error until iq_first, and history restarts with that group.
    iq_valid = 1'b1;
    iq_first = 1'b0;
    iq_data = iq_pool[int'(schedule[2].pool) * POOL_FRAMES * 256 + 3 * 256 + 17];
    core_reset(3);
    iq_abort = 1'b0;
    send_junk(300);
    send_entry(3);
    wait_outputs(3);
    read_status(0, 0);

    // A core reset in each clk_core cycle of the first round trip after a release. The core fetches
    // the programmed configuration again, whether the reset cut the request or the acknowledge.
    schedule[3].kind = 4'(KIND_CUT);
    for (int cycles = 0; cycles < CORE_SWEEP_CYCLES; cycles++) begin
      anchored_core_reset(3);
      repeat (cycles) @(negedge clk_core);
      core_reset(3);
      send_entry(3);
      wait_pixels(3, SWEEP_PIXELS);
    end

    // first group offered at release runs on the programmed configuration
    core_reset(4);
    send_entry(4);
    wait_outputs(4);
  endtask

  task automatic run_reset();
    // power-up without a ring load runs on the defaults
    send_entry(0);
    wait_outputs(0);
    load_config(schedule[1].cfg);
    @(negedge clk_core);
    send_entry(1);

    // core reset in the middle of group 2, junk samples before the next iq_first
    send_samples(2, 7 * 256 + 100, 1'b1);
    wait_outputs(1);
    expect_mismatch = -1;
    core_reset(3);
    send_samples(3, 300, 1'b0);

    // ring reset while group 3 streams, loaded from the first ring cycle after release
    fork
      send_entry(3);
      begin
        wait (entry_started[3]);
        repeat (20) @(negedge ring_clk);
        ring_reset();
        ring_access(schedule[4].cfg, 1'b1);
        ring_access(schedule[4].cfg, 1'b0);
        settle();
        load_done[4] = 1'b1;
      end
    join
    wait_load(4);
    @(negedge clk_core);
    send_entry(4);
    wait_outputs(4);

    // core reset alone, group offered in the first cycle after release
    core_reset(5);
    send_entry(5);
    wait_outputs(5);

    // both resets together bring back the defaults
    both_reset(6);
    send_entry(6);
    wait_outputs(6);

    // ring resets after an even and an odd number of loads
    for (int e = 7; e <= 10; e++) begin
      if (e >= 9) begin
        @(negedge ring_clk);
        ring_access(loaded_cfg, 1'b0);
        @(negedge ring_clk);
        ring_reset();
      end
      load_config(schedule[e].cfg);
      @(negedge clk_core);
      send_entry(e);
      wait_outputs(e);
    end

    // A ring reset in each ring cycle from the end of a fetch to the end of the next round trip. The core
    // keeps the configuration it has, and the segment is loaded again while the group runs.
    schedule[7].kind = 4'(KIND_CUT);
    load_config(schedule[7].cfg);
    for (int cycles = 0; cycles < RING_SWEEP_CYCLES; cycles++) begin
      anchored_core_reset(7);
      wait_fetch();
      @(negedge ring_clk);
      repeat (cycles) @(negedge ring_clk);
      ring_reset();
      fork
        begin
          @(negedge clk_core);
          send_entry(7);
          wait_pixels(7, SWEEP_PIXELS);
        end
        begin
          ring_access(schedule[7].cfg, 1'b1);
          settle();
        end
      join
    end

    // both resets together in the same ring cycles
    schedule[6].kind = 4'(KIND_CUT);
    for (int cycles = 0; cycles < RING_SWEEP_CYCLES; cycles++) begin
      anchored_core_reset(6);
      wait_fetch();
      @(negedge ring_clk);
      repeat (cycles) @(negedge ring_clk);
      both_reset(6);
      fork
        begin
          send_entry(6);
          wait_pixels(6, SWEEP_PIXELS);
        end
        begin
          ring_access(schedule[7].cfg, 1'b1);
          settle();
        end
      join
    end

    // a reset in each ring cycle after a load: the group then runs on the old or the new configuration
    for (int e = 11; e < entry_count; e++) begin
      load_config(schedule[e].alt);
      @(negedge ring_clk);
      ring_access(schedule[e].cfg, 1'b1);
      repeat (int'(schedule[e].arg)) @(negedge ring_clk);
      if (int'(schedule[e].event_kind) == EVENT_SWEEP_RING)
        ring_reset();
      else
        core_reset(e);
      @(negedge clk_core);
      send_entry(e);
      wait_outputs(e);
    end
    $display("groups on the configuration before the reset: %0d", alt_groups);
  endtask

  // FIGURE
  task automatic report_frame_cycles();
    longint span;
    int groups;
    longint frames;
    span = first_accept[entry_count - 1] - first_accept[1];
    groups = entry_count - 2;
    frames = groups * int'(schedule[1].frames);
    if (span % frames == 0)
      $display("FIGURE frame_cycles %0d", span / frames);
    else
      $display("FIGURE frame_cycles %0.3f", real'(span) / real'(frames));
  endtask

  // MAIN
  initial begin : main
    automatic string folder = "tests/cases/";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    iq_random = xorshift(32'h9e3779b9 ^ seed);
    hb_random = xorshift(32'h7f4a7c15 ^ (seed * 3));

    $readmemh({folder, "iq_pool.hex"}, iq_pool);
    $readmemh({folder, test_name, "_sched.hex"}, schedule_words);
    entry_count = int'(schedule_words[0]);
    if (test_name == "" || entry_count < 1 || entry_count > MAX_ENTRIES) begin
      fail($sformatf("no schedule for test '%s'", test_name));
      finish_run();
    end
    for (int e = 0; e < entry_count; e++)
      schedule[e] = schedule_words[e + 1];
    $readmemh({folder, test_name, "_hist.hex"}, hist_mem, 0, entry_count * PIXELS - 1);
    $readmemh({folder, test_name, "_out.hex"}, out_mem, 0, entry_count * PIXELS - 1);
    for (int i = 0; i < entry_count * PIXELS; i++)
      alt_mem[i] = '0;
    if (test_name == "reset" || test_name == "underrun")
      $readmemh({folder, test_name, "_alt.hex"}, alt_mem, 0, entry_count * PIXELS - 1);
    mon_entry = next_output_entry(0);
    iq_gaps = test_name == "parity" || test_name == "gaps";
    // Ensembles of 8 against 6 lanes with history at full rate leave the drain 512 cycles of margin
    iq_full_rate = test_name == "workload";
    $display("test %s seed %0d: %0d groups", test_name, seed, entry_count);

    // POWER-UP
    // Both resets from time zero for the ring's minimum, the core released with the ring
    repeat (2) @(posedge clk_core);
    live = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_live = 1'b1;
    @(negedge clk_core);
    end_core_reset();
    repeat (3) @(negedge ring_clk);
    @(negedge clk_core);

    case (test_name)
      "workload", "parity", "gaps", "config", "fullscale":
        run_stream();
      "underrun":
        run_underrun();
      "first":
        run_first();
      "drainreset":
        run_drainreset();
      "reset":
        run_reset();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase

    // drain and stay quiet
    wait_outputs(entry_count - 1);
    repeat (300) @(negedge clk_core);
    if (mon_entry < entry_count)
      fail($sformatf("missing outputs from group %0d pixel %0d", mon_entry, mon_pixel));
    if (hb_position_entry < entry_count)
      fail($sformatf("history of group %0d not taken", hb_position_entry));
    if (test_name == "config" || test_name == "gaps" || test_name == "fullscale" || test_name == "parity")
      read_status(0, 0);
    if (test_name == "workload")
      report_frame_cycles();
    finish_run();
  end

endmodule
