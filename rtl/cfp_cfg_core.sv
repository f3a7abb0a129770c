// Configuration transfer, group configuration queue and status flags on the core clock.
module cfp_cfg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ack,
  input  logic [58:0] shadow,
  input  logic        shadow_valid,
  input  logic        first_held,
  input  logic        grp_start,
  input  logic        grp_end,
  input  logic        grp_abandon,
  input  logic        drain_start,
  input  logic        underrun_set,
  input  logic        mismatch_set,
  output logic        req,
  output logic [1:0]  status,
  output logic        cfg_ready,
  output logic [4:0]  ens_len,
  output logic [5:0]  noise_floor,
  output logic [11:0] knee_step,
  output logic [9:0]  sigma_thr,
  output logic [7:0]  persist_alpha,
  output logic [9:0]  blend_thr,
  output logic [7:0]  blend_weight
);

  // Field order as in the ring segment, ens_len in the low bits
  localparam logic [58:0] CFG_DEFAULT = {
    8'd192,   // blend_weight
    10'd96,   // blend_thr
    8'd64,    // persist_alpha
    10'd64,   // sigma_thr
    12'd1024, // knee_step
    6'd16,    // noise_floor
    5'd8      // ens_len
  };

  localparam logic [53:0] SET_DEFAULT = CFG_DEFAULT[58:5];

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    CAPTURE,
    WAIT_RELEASE
  } xfer_state_t;

  xfer_state_t state;
  logic        ack_sync;
  logic        ack_fresh;
  logic        shadow_take;
  logic        underrun_flag;
  logic        mismatch_flag;

  logic [58:0] pending;
  logic [58:0] start_cfg;         // pending as seen by the beat at the port
  logic        start_stale;
  logic        start_load;
  logic [4:0]  shadow_ens_len;
  logic [53:0] group_set;
  logic [53:0] queue_head;
  logic [53:0] queue_tail;
  logic [1:0]  queue_count;
  logic [53:0] be_active;

  logic        pending_load;
  logic        queue_push;
  logic        queue_pop;
  logic        head_load;
  logic        tail_load;

  logic        pending_clk;
  logic        start_clk;
  logic        group_clk;
  logic        head_clk;
  logic        tail_clk;
  logic        active_clk;

  // ACKNOWLEDGE CROSSING
  cfp_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // TRANSFER HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      status <= '0;
      shadow_take <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      case (state)
        // After a core reset the acknowledge of an earlier request can
        // still be high, so a new request waits for it to fall.
        IDLE: begin
          status <= {mismatch_flag, underrun_flag};
          if (!ack_sync) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        // Until the ring has seen the request low since the core's reset,
        // an acknowledge can belong to a request from before the reset, with
        // the shadow frozen since then. The core takes nothing from it: it
        // drops the request and asks again once the acknowledge has fallen.
        WAIT_ACK: begin
          if (ack_sync) begin
            shadow_take <= shadow_valid;
            if (ack_fresh) begin
              state <= CAPTURE;
            end else begin
              req <= 1'b0;
              state <= IDLE;
            end
          end
        end
        CAPTURE: begin
          req <= 1'b0;
          cfg_ready <= 1'b1;
          state <= WAIT_RELEASE;
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // FRESH ACKNOWLEDGE
  // The acknowledge can only fall once the ring has seen the request low, and
  // the core raises no request while it sees the acknowledge high. So once
  // the acknowledge has been seen high with the request low, every later
  // acknowledge answers a request that the ring saw rise after the reset,
  // with the shadow loaded on the ring edges that saw the request low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_fresh <= 1'b0;
    end else if (ack_sync & ~req) begin
      ack_fresh <= 1'b1;
    end
  end

  // STICKY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_flag <= 1'b0;
      mismatch_flag <= 1'b0;
    end else begin
      underrun_flag <= underrun_flag | underrun_set;
      mismatch_flag <= mismatch_flag | mismatch_set;
    end
  end

  // PENDING CONFIGURATION
  // shadow_valid is registered into shadow_take before it steers the capture,
  // so that a ring reset during the transfer gives every bit the same decision.
  assign pending_load = (state == CAPTURE) & shadow_take;

  always_comb begin
    if (shadow[4:0] < 5'd8) begin
      shadow_ens_len = 5'd8;
    end else if (shadow[4:0] > 5'd16) begin
      shadow_ens_len = 5'd16;
    end else begin
      shadow_ens_len = shadow[4:0];
    end
  end

  cfp_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (pending_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending <= CFG_DEFAULT;
    end else begin
      pending <= {shadow[58:5], shadow_ens_len};
    end
  end

  // START COPY
  // A first beat takes the value pending in the cycle it crossed the port,
  // but is framed one or more cycles later. The copy follows pending one edge
  // late and stands still while a first beat waits, so a load in between
  // applies only to the groups after it.
  assign start_load = start_stale & ~first_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_stale <= 1'b0;
    end else if (pending_load) begin
      start_stale <= 1'b1;
    end else if (start_load) begin
      start_stale <= 1'b0;
    end
  end

  cfp_clock_gate u_start_gate (
    .clk     (clk),
    .en      (start_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      start_cfg <= CFG_DEFAULT;
    end else begin
      start_cfg <= pending;
    end
  end

  assign ens_len = start_cfg[4:0];

  // GROUP SET
  cfp_clock_gate u_group_gate (
    .clk     (clk),
    .en      (grp_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      group_set <= SET_DEFAULT;
    end else begin
      group_set <= start_cfg[58:5];
    end
  end

  // SET QUEUE
  // Entries follow the drain queue one for one, which never holds more than two.
  assign queue_push = grp_end | grp_abandon;
  assign queue_pop = drain_start & (queue_count != 2'd0);
  assign head_load = (queue_push & (queue_count == 2'd0))
                   | (queue_push & queue_pop & (queue_count == 2'd1))
                   | (queue_pop & (queue_count == 2'd2));
  assign tail_load = queue_push & (queue_pop ? (queue_count == 2'd2) : (queue_count == 2'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (queue_push & !queue_pop & (queue_count != 2'd2)) begin
      queue_count <= queue_count + 2'd1;
    end else if (queue_pop & !queue_push) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  cfp_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      queue_head <= SET_DEFAULT;
    end else if (queue_count == 2'd2) begin
      queue_head <= queue_tail;
    end else begin
      queue_head <= group_set;
    end
  end

  cfp_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      queue_tail <= SET_DEFAULT;
    end else begin
      queue_tail <= group_set;
    end
  end

  // BACK-END SET
  cfp_clock_gate u_active_gate (
    .clk     (clk),
    .en      (queue_pop | ~rst_n),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      be_active <= SET_DEFAULT;
    end else begin
      be_active <= queue_head;
    end
  end

  assign noise_floor = be_active[5:0];
  assign knee_step = be_active[17:6];
  assign sigma_thr = be_active[27:18];
  assign persist_alpha = be_active[35:28];
  assign blend_thr = be_active[45:36];
  assign blend_weight = be_active[53:46];

endmodule
