// Bank rotation and drain queue for the correlation SRAMs.
module cfp_bank_ctrl #(
  parameter int LANES = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       vld_s,
  input  logic       s_frame_odd,
  input  logic       s_frame_first,
  input  logic       grp_start,
  input  logic       grp_end,
  input  logic       grp_abandon,
  input  logic       wr_last,
  input  logic       drain_start,
  input  logic       drain_done,
  output logic [1:0] s_rd_bank,
  output logic [1:0] s_wr_bank,
  output logic       grp_start_ok,
  output logic       end_start_ok,
  output logic       idle_start_ok,
  output logic       q_valid,
  output logic       q_discard,
  output logic [1:0] q_bank,
  output logic       q_complete
);

  // BANK ROTATION
  logic [1:0] rot_p;
  logic [1:0] rot_q;
  logic [1:0] rot_dr;
  logic [1:0] rot_p_next;
  logic [1:0] rot_q_next;
  logic [1:0] rot_dr_next;
  logic       push_real;
  logic       push_discard;

  assign s_wr_bank = s_frame_odd ? rot_q : rot_p;
  assign s_rd_bank = s_frame_odd ? rot_p : rot_q;

  // A lost group after a missing iq_first pushes its discard entry with no
  // sample on the bus, so grp_abandon is taken alone.
  assign push_real = vld_s & grp_end;
  assign push_discard = grp_abandon;

  // The bank that frame N-1 did not write becomes the next P.
  always_comb begin
    rot_p_next = rot_p;
    rot_q_next = rot_q;
    rot_dr_next = rot_dr;
    if (push_real) begin
      rot_p_next = s_frame_odd ? rot_p : rot_q;
      rot_q_next = rot_dr;
      rot_dr_next = s_wr_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_p <= 2'd0;
      rot_q <= 2'd1;
      rot_dr <= 2'd2;
    end else begin
      rot_p <= rot_p_next;
      rot_q <= rot_q_next;
      rot_dr <= rot_dr_next;
    end
  end

  // GROUP TRACKING
  logic in_group;
  logic in_group_next;

  always_comb begin
    in_group_next = in_group;
    if (vld_s & grp_start) begin
      in_group_next = 1'b1;
    end
    if (vld_s & grp_end) begin
      in_group_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_group <= 1'b0;
    end else begin
      in_group <= in_group_next;
    end
  end

  // DRAIN QUEUE
  // Entry 0 is the head. A discard entry is complete from the start.
  logic [1:0] entry_valid;
  logic [1:0] entry_discard;
  logic [1:0] entry_complete;
  logic [1:0] entry_bank [2];
  logic [1:0] entry_valid_next;
  logic [1:0] entry_discard_next;
  logic [1:0] entry_complete_next;
  logic [1:0] entry_bank_next [2];
  logic       run_valid;
  logic       run_discard;
  logic [1:0] run_bank;
  logic       run_valid_next;
  logic       run_discard_next;
  logic [1:0] run_bank_next;
  logic       push;
  logic       push_slot;

  assign push = push_real | push_discard;

  always_comb begin
    entry_valid_next = entry_valid;
    entry_discard_next = entry_discard;
    entry_complete_next = entry_complete | {2{wr_last}};
    entry_bank_next = entry_bank;
    run_valid_next = run_valid;
    run_discard_next = run_discard;
    run_bank_next = run_bank;

    if (drain_done) begin
      run_valid_next = 1'b0;
    end

    if (drain_start) begin
      run_valid_next = entry_valid[0];
      run_discard_next = entry_discard[0];
      run_bank_next = entry_bank[0];
      entry_valid_next[0] = entry_valid[1];
      entry_discard_next[0] = entry_discard[1];
      entry_complete_next[0] = entry_complete_next[1];
      entry_bank_next[0] = entry_bank[1];
      entry_valid_next[1] = 1'b0;
    end

    push_slot = entry_valid_next[0];
    if (push) begin
      entry_valid_next[push_slot] = 1'b1;
      entry_discard_next[push_slot] = push_discard;
      entry_complete_next[push_slot] = push_discard;
      entry_bank_next[push_slot] = s_wr_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_discard <= 2'b00;
      entry_complete <= 2'b00;
      entry_bank[0] <= 2'd0;
      entry_bank[1] <= 2'd0;
      run_valid <= 1'b0;
      run_discard <= 1'b0;
      run_bank <= 2'd0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_discard <= entry_discard_next;
      entry_complete <= entry_complete_next;
      entry_bank[0] <= entry_bank_next[0];
      entry_bank[1] <= entry_bank_next[1];
      run_valid <= run_valid_next;
      run_discard <= run_discard_next;
      run_bank <= run_bank_next;
    end
  end

  assign q_valid = entry_valid[0];
  assign q_discard = entry_discard[0];
  assign q_bank = entry_bank[0];
  assign q_complete = entry_complete[0];

  // GROUP START PERMISSION
  // The permission is registered for each event that the sample bus can show
  // in the next cycle and picked by that event, to keep the drain handshake
  // out of the path into the input buffer. A drain start or end therefore
  // frees a start one cycle later. A start inside a running group also
  // pushes its discard entry, so it needs an empty queue.
  logic [2:0] in_use;
  logic [1:0] waiting;
  logic       ok_none;
  logic       ok_start;
  logic       ok_end_even;
  logic       ok_end_odd;

  always_comb begin
    in_use = 3'b000;
    for (int b = 0; b < 3; b++) begin
      if (entry_valid_next[0] & ~entry_discard_next[0] & (entry_bank_next[0] == 2'(b))) begin
        in_use[b] = 1'b1;
      end
      if (entry_valid_next[1] & ~entry_discard_next[1] & (entry_bank_next[1] == 2'(b))) begin
        in_use[b] = 1'b1;
      end
      if (run_valid_next & ~run_discard_next & (run_bank_next == 2'(b))) begin
        in_use[b] = 1'b1;
      end
    end
  end

  assign waiting = {1'b0, entry_valid_next[0]} + {1'b0, entry_valid_next[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ok_none <= 1'b1;
      ok_start <= 1'b1;
      ok_end_even <= 1'b1;
      ok_end_odd <= 1'b1;
    end else begin
      ok_none <= (waiting + {1'b0, in_group_next} < 2'd2) & ~in_use[rot_p_next] & ~in_use[rot_q_next];
      ok_start <= (waiting == 2'd0) & ~in_use[rot_p_next] & ~in_use[rot_q_next];
      ok_end_even <= (waiting == 2'd0) & ~in_use[rot_q_next] & ~in_use[rot_dr_next];
      ok_end_odd <= (waiting == 2'd0) & ~in_use[rot_p_next] & ~in_use[rot_dr_next];
    end
  end

  // Start right after the running group, whose last frame is on the bus,
  // and start with no group running
  assign end_start_ok = s_frame_odd ? ok_end_odd : ok_end_even;
  assign idle_start_ok = ok_none;

  // A lost group pushes a discard entry like a start inside a group, so it
  // needs the same room. While vld_s is low, s_frame_first marks the beat on
  // offer that would close a lost group, and grp_abandon shows its push.
  logic lost_mark;

  assign lost_mark = ~vld_s & (s_frame_first | grp_abandon);

  always_comb begin
    grp_start_ok = ok_none;
    if (lost_mark) begin
      grp_start_ok = ok_start;
    end
    if (vld_s & grp_start) begin
      grp_start_ok = ok_start & ~grp_abandon;
    end
    if (vld_s & grp_end) begin
      grp_start_ok = s_frame_odd ? ok_end_odd : ok_end_even;
    end
  end

  // The lane count is common to every unit of the input side, but the
  // queue does not need it.
  localparam int unused_lanes = LANES;

endmodule
