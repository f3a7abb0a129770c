// IQ input register, skid buffer, group framing and sample counters.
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
  input  logic                  end_start_ok,
  input  logic                  idle_start_ok,
  output logic                  iq_ready,
  output logic                  first_held,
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

  // INPUT REGISTER
  // The port goes straight into flops that load every cycle, to keep the
  // late port arrival away from any enable.
  logic                in_valid;
  logic                in_first;
  logic [32*LANES-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= iq_valid & iq_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= iq_first;
    in_data <= iq_data;
  end

  // SKID BUFFER
  // Two entries, because iq_ready reacts to a held beat one cycle late and
  // the input register cannot hold. The oldest beat is presented to the
  // framing logic, from entry 0 or else from the input register.
  logic                skid_first [2];
  logic [32*LANES-1:0] skid_data [2];
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic                skid_empty;
  logic                head_valid;
  logic                head_first;
  logic [32*LANES-1:0] head_data;
  logic                take;
  logic                first_blocked;

  assign skid_empty = (skid_count == 2'd0);
  assign head_valid = ~skid_empty | in_valid;
  assign head_first = skid_empty ? in_first : skid_first[0];
  assign head_data = skid_empty ? in_data : skid_data[0];
  assign skid_count_next = skid_count + 2'(in_valid) - 2'(take);

  // A beat offered while iq_ready is high reaches the buffer one cycle after
  // the ready decision, so ready is raised only if that beat and the next one
  // still fit when nothing is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      iq_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      iq_ready <= cfg_ready & ~first_blocked & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~iq_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (take | skid_empty) begin
      if (skid_count == 2'd2) begin
        skid_first[0] <= skid_first[1];
        skid_data[0] <= skid_data[1];
      end else begin
        skid_first[0] <= in_first;
        skid_data[0] <= in_data;
      end
    end
    if (take | (skid_count != 2'd2)) begin
      skid_first[1] <= in_first;
      skid_data[1] <= in_data;
    end
  end

  // GROUP FRAMING
  logic       hunting;        // after reset, discarding until iq_first
  logic       running;        // inside a group
  logic       missing;        // iq_first missing, counting lost groups
  logic       expecting;      // the next beat must carry iq_first
  logic [3:0] fidx_frame;
  logic [4:0] fidx_len;
  logic [3:0] frame_next;
  logic [7:0] addr_next;
  logic       start;
  logic       closing;
  logic       accept;
  logic       last_next;
  logic       end_next;

  assign expecting = ~hunting & ~running & ~missing;

  // LOST GROUP COUNT
  // Beats discarded after a missing iq_first are counted in groups of the
  // length pending when the discard began. The beat that completes one
  // pushes a discard entry, so it needs the same room as a group start.
  logic [3:0]  lost_frames;     // N - 1 of the lost groups
  logic [11:0] lost_left;       // beats before the closing one
  logic        lost_due;        // the next discarded beat closes a group
  logic        missing_next;
  logic        lost_due_next;

  assign start = head_valid & head_first;
  assign closing = head_valid & ~head_first & missing & lost_due;
  assign take = head_valid & (~(head_first | closing) | grp_start_ok);
  assign accept = take & (head_first | running);

  // The count moves on every beat taken outside a group. Its next value does
  // not depend on the beat, which keeps take on the enable alone, and a
  // value left by a start is reloaded when a discard begins.
  logic [11:0] lost_left_load;
  logic        lost_step;

  assign lost_step = take & ~running;

  always_comb begin
    lost_left_load = lost_left - 12'd1;
    lost_due_next = (lost_left == 12'd1);
    if (expecting) begin
      lost_left_load = {4'(ens_len - 5'd1), 8'hfe};
      lost_due_next = 1'b0;
    end else if (lost_due) begin
      lost_left_load = {lost_frames, 8'hff};
      lost_due_next = 1'b0;
    end
  end

  always_comb begin
    missing_next = missing;
    if (take & start) begin
      missing_next = 1'b0;
    end else if (take & expecting) begin
      missing_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing <= 1'b0;
      lost_left <= 12'd0;
      lost_due <= 1'b0;
      lost_frames <= 4'd7;
    end else begin
      missing <= missing_next;
      if (lost_step) begin
        lost_left <= lost_left_load;
        lost_due <= lost_due_next;
      end
      if (take & expecting & ~start) begin
        lost_frames <= 4'(ens_len - 5'd1);
      end
    end
  end

  // SAMPLE COUNTERS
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

  // FIRST BEAT IN FLIGHT
  // Set from the input register rather than from the skid buffer, to keep
  // the buffer count off the configuration path.
  logic first_wait;

  assign first_held = (in_valid & in_first) | first_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_wait <= 1'b0;
    end else begin
      first_wait <= first_held & ~(take & start);
    end
  end

  // FIRST BEAT HOLD
  // The first beat of the next group must wait at the port while its start
  // is not allowed. Ready is decided before the framing has seen the beat in
  // the input register, so it falls as soon as the beat on offer could follow
  // the last beat of the running group. The skid buffer is empty by then,
  // because beats inside a group are never held and ready stays low until the
  // buffer has drained.
  logic end_near;

  assign end_near = s_frame_last & ((s_addr >= 8'd254) | ((s_addr == 8'd253) & in_valid));
  logic next_start_ok;

  assign next_start_ok = grp_end ? end_start_ok : idle_start_ok;
  assign first_blocked = running ? (end_near & ~end_start_ok) : (expecting & ~next_start_ok);

  // Written out by case, so the start permission enters at the last gate.
  // A beat inside a group is never held, because no discard count runs then.
  logic running_next;

  assign running_next = start ? (running | grp_start_ok) : (running & ~(head_valid & end_next));

  // While vld_s is low, s_frame_first tells the queue that the beat on offer
  // would close a lost group. The lanes ignore it then.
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
      grp_abandon <= take & ((start & running) | closing);
      mismatch_set <= take & ((start & running) | (~head_first & expecting));

      running <= running_next;
      if (take & start) begin
        hunting <= 1'b0;
        fidx_len <= ens_len;
      end

      if (accept) begin
        fidx_frame <= frame_next;
        s_addr <= addr_next;
        s_frame_last <= last_next;
        s_frame_odd <= frame_next[0];
      end

      if (accept) begin
        s_frame_first <= (frame_next == 4'd0);
      end else begin
        s_frame_first <= missing_next & (lost_step ? lost_due_next : lost_due);
      end
    end
  end

  // The lanes read s_data only with vld_s, so it loads every cycle and keeps
  // the acceptance decision off its 192 enables.
  always_ff @(posedge clk) begin
    s_data <= head_data;
  end

endmodule
