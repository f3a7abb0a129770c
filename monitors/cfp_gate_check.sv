// Lane monitor: a closed clock gate must hide no register change.
module cfp_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        d_busy,
  input logic [2:0]  drain_hit,
  input logic [2:0]  vld_drain_bank,
  input logic [95:0] drain_word,
  input logic [95:0] p01_word,
  input logic [2:0]  bank_ce,
  input logic [2:0]  bank_clk,
  input logic        vld_wr,
  input logic        wr_frame_last,
  input logic [7:0]  wr_addr,
  input logic [7:0]  seam_base,
  input logic [5:0]  seam_clk
);

  longint closed = 0;
  longint opened = 0;
  longint misses = 0;
  longint bank_edges = 0;
  longint bank_misses = 0;
  longint seam_edges = 0;
  longint seam_last = 0;
  longint seam_misses = 0;

  // DRAIN REGISTERS
  // Sampled ahead of the edge: with the gate closed, the values the free
  // clock would load must equal those already held.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0) begin
      if (d_busy === 1'b1) begin
        opened++;
      end else begin
        closed++;
        if (drain_hit !== vld_drain_bank || drain_word !== p01_word) begin
          misses++;
          if (misses <= 5)
            $display("GATE MISS %m: drain gate closed at %0t, vld_drain_bank %b would become %b, p01_word %h would become %h",
                     $time, vld_drain_bank, drain_hit, p01_word, drain_word);
        end
      end
    end
  end

  // BANK CLOCKS
  // Each bank's gated clock must pulse exactly when its chip enable is high.
  for (genvar b = 0; b < 3; b++) begin : g_bank
    always @(posedge clk) begin
      logic enable;
      logic check;

      enable = bank_ce[b];
      check = rst_n === 1'b1 && scan_en === 1'b0;
      #1ps;
      if (check) begin
        if (bank_clk[b] !== enable) begin
          bank_misses++;
          if (bank_misses <= 5)
            $display("GATE MISS %m: bank %0d clock %b with chip enable %b at %0t", b, bank_clk[b], enable, $time);
        end else if (enable === 1'b1) begin
          bank_edges++;
        end
      end
    end
  end

  // SEAM CLOCKS
  // An entry's clock must pulse exactly when the write stage holds a valid
  // word at the entry's address from a frame other than a group's last. The
  // last frame writes only the banks, and an extra pulse there is invisible
  // at the ports because the next group's first frame rewrites every entry
  // before its second frame reads one.
  always @(posedge clk) begin
    logic [5:0] expected;
    logic [7:0] address;
    logic       last_word;
    logic       check;

    for (int k = 0; k < 6; k++) begin
      expected[k] = vld_wr === 1'b1 && wr_frame_last === 1'b0 && wr_addr === seam_base + 8'(k);
    end
    address = wr_addr;
    last_word = vld_wr === 1'b1 && wr_frame_last === 1'b1 && (wr_addr >= seam_base) === 1'b1;
    check = rst_n === 1'b1 && scan_en === 1'b0;
    #1ps;
    if (check) begin
      if (seam_clk !== expected) begin
        seam_misses++;
        if (seam_misses <= 5)
          $display("GATE MISS %m: seam clocks %b, expected %b, write address %0d%s at %0t",
                   seam_clk, expected, address, last_word ? " in a last frame" : "", $time);
      end else begin
        seam_edges += $countones(expected);
        if (last_word) begin
          seam_last++;
        end
      end
    end
  end

  final begin
    $display("gates %m: drain gate open %0d, closed %0d, misses %0d; bank edges %0d, misses %0d; seam edges %0d, last-frame words %0d, misses %0d",
             opened, closed, misses, bank_edges, bank_misses, seam_edges, seam_last, seam_misses);
  end

endmodule
