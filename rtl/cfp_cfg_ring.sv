// Configuration ring segment, staging and shadow on the ring clock.
module cfp_cfg_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_load,
  input  logic        req,
  input  logic [1:0]  status,
  output logic        ring_out,
  output logic [58:0] shadow,
  output logic        shadow_valid,
  output logic        ack
);

  logic [68:0] segment;
  logic [58:0] staging;
  logic        staged;
  logic [7:0]  load_count;
  logic [1:0]  status_held;       // {mismatch, underrun} from the core
  logic        req_sync;
  logic        shadow_load;
  logic        staging_clk;
  logic        shadow_clk;

  // REQUEST CROSSING
  cfp_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // SEGMENT
  // The load edge writes the status fields in place and does not shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment <= '0;
    end else if (ring_load) begin
      segment[68:61] <= load_count + 8'd1;
      segment[60:59] <= status_held;
    end else begin
      segment <= {ring_in, segment[68:1]};
    end
  end

  assign ring_out = segment[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (ring_load) begin
      load_count <= load_count + 8'd1;
    end
  end

  // STAGING
  cfp_clock_gate u_staging_gate (
    .clk     (clk),
    .en      (ring_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= segment[58:0];
    end
  end

  // A load that arrives while the shadow is frozen stays staged until the
  // handshake is idle again, so the value present at the pulse is applied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (ring_load) begin
      staged <= 1'b1;
    end else if (shadow_load) begin
      staged <= 1'b0;
    end
  end

  // SHADOW
  // The shadow loads on any edge that follows one with the request low. The
  // core samples it within a few clk_core cycles of a rising acknowledge,
  // and the shadow changes no earlier than one ring_clk cycle after that
  // rise. The acknowledge is left out because a short core reset can leave
  // request and acknowledge high on alternate edges.
  assign shadow_load = staged & ~req_sync & rst_n;

  // The shadow has no reset and its gate enable leaves out the reset on
  // purpose. A ring reset must keep the last configuration, which the core
  // may still be capturing, and clears only shadow_valid.
  cfp_clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (shadow_load),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= staging;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (shadow_load) begin
      shadow_valid <= 1'b1;
    end
  end

  // HANDSHAKE
  // The core holds its status while req is high, so it is captured only then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_held <= '0;
    end else if (req_sync) begin
      status_held <= status;
    end
  end

endmodule
