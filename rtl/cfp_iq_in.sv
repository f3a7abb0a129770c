// IQ input buffer, group framing and sample counters.
module cfp_iq_in #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  iq_valid,
  input  logic                  iq_first,
  input  logic [32*LANES-1:0]   iq_data,
  input  logic                  cfg_ready,
  input  logic [4:0]            ens_len,
  input  logic                  grp_start_ok,
  output logic                  iq_ready,
  output logic                  vld_s,
  output logic [32*LANES-1:0]   s_data,
  output logic [7:0]            s_addr,
  output logic                  s_frame_first,
  output logic                  s_frame_last,
  output logic                  s_frame_odd,
  output logic                  grp_start,
  output logic                  grp_end,
  output logic                  grp_abandon,
  output logic                  mismatch_set
);

  // SKID BUFFER
  logic                head_valid;
  logic                head_first;
  logic [32*LANES-1:0] head_data;
  logic                skid_valid;
  logic                skid_first;
  logic [32*LANES-1:0] skid_data;
  logic                in_fire;
  logic                take;
  logic                head_load;
  logic                skid_valid_next;

  assign in_fire = iq_valid & iq_ready;
  assign head_load = ~head_valid | take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_load) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      iq_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      iq_ready <= cfg_ready & ~skid_valid_next;
    end
  end

  // Data registers hold their value when idle, so they need no reset.
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid) begin
        head_first <= skid_first;
        head_data <= skid_data;
      end else begin
        head_first <= iq_first;
        head_data <= iq_data;
      end
    end
    if (~head_load & in_fire) begin
      skid_first <= iq_first;
      skid_data <= iq_data;
    end
  end

  // GROUP FRAMING
  logic       running;        // inside a group
  logic       hunting;        // discarding until iq_first
  logic [3:0] fidx_frame;
  logic [4:0] fidx_len;
  logic [3:0] frame_next;
  logic [7:0] addr_next;
  logic       start;
  logic       accept;
  logic       last_next;
  logic       end_next;

  assign start = head_valid & head_first;
  assign take = head_valid & (~head_first | grp_start_ok);
  assign accept = take & (head_first | running);

  always_comb begin
    if (start) begin
      addr_next = 8'd0;
      frame_next = 4'd0;
      last_next = 1'b0;
    end else begin
      addr_next = s_addr + 8'd1;
      frame_next = fidx_frame;
      if (s_addr == 8'd255) begin
        frame_next = fidx_frame + 4'd1;
      end
      last_next = ({1'b0, frame_next} == fidx_len - 5'd1);
    end
  end

  assign end_next = ~start & last_next & (addr_next == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      hunting <= 1'b1;
      vld_s <= 1'b0;
      grp_start <= 1'b0;
      grp_end <= 1'b0;
      grp_abandon <= 1'b0;
      mismatch_set <= 1'b0;
      fidx_frame <= 4'd0;
      fidx_len <= 5'd8;
      s_addr <= 8'd0;
      s_frame_first <= 1'b0;
      s_frame_last <= 1'b0;
      s_frame_odd <= 1'b0;
    end else begin
      vld_s <= accept;
      grp_start <= take & start;
      grp_end <= accept & end_next;
      grp_abandon <= take & start & running;
      mismatch_set <= take & ((start & running) | (~head_first & ~running & ~hunting));

      if (take & start) begin
        running <= 1'b1;
        hunting <= 1'b0;
        fidx_len <= ens_len;
      end else if (accept & end_next) begin
        running <= 1'b0;
      end else if (take & ~running) begin
        hunting <= 1'b1;
      end

      if (accept) begin
        fidx_frame <= frame_next;
        s_addr <= addr_next;
        s_frame_first <= (frame_next == 4'd0);
        s_frame_last <= last_next;
        s_frame_odd <= frame_next[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s_data <= head_data;
    end
  end

endmodule
