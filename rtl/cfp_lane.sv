// Correlation lane: lag-one correlation and power accumulated in three SRAM banks.
module cfp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vld_s,
  input  logic [31:0] s_data,
  input  logic [7:0]  s_addr,
  input  logic        s_frame_first,
  input  logic        s_frame_last,
  input  logic [1:0]  s_rd_bank,
  input  logic [1:0]  s_wr_bank,
  input  logic        d_read,
  input  logic        d_busy,
  input  logic [7:0]  d_addr,
  input  logic [1:0]  d_bank,
  output logic [95:0] p01_word,
  output logic        wr_last
);

  // The write of a word lands SEAM cycles after its read. The last SEAM
  // addresses of a frame go to the seam buffer instead of the bank, because
  // the next frame reads that bank while those writes are still due.
  localparam int SEAM = 6;
  localparam logic [7:0] SEAM_BASE = 8'(256 - SEAM);

  // CLOCK GATES
  logic gclk;
  logic pipe_busy;
  logic vld_in;
  logic vld_req;
  logic vld_rd;
  logic vld_mul;
  logic vld_prod;
  logic vld_sum;
  logic vld_wr;

  assign pipe_busy = vld_s | vld_in | vld_req | vld_rd | vld_mul | vld_prod | vld_sum | vld_wr;

  cfp_clock_gate u_gate_pipe (
    .clk     (clk),
    .en      (pipe_busy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // INPUT REGISTERS
  logic [31:0] in_data;
  logic [7:0]  in_addr;
  logic        in_frame_first;
  logic        in_frame_last;
  logic [1:0]  in_rd_bank;
  logic [1:0]  in_wr_bank;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vld_in <= 1'b0;
    end else begin
      vld_in <= vld_s;
    end
  end

  always_ff @(posedge gclk) begin
    in_data <= s_data;
    in_addr <= s_addr;
    in_frame_first <= s_frame_first;
    in_frame_last <= s_frame_last;
    in_rd_bank <= s_rd_bank;
    in_wr_bank <= s_wr_bank;
  end

  // READ REQUEST
  logic            read_req;
  logic            in_seam;
  logic [2:0]      rd_hit;
  logic [SEAM-1:0] seam_hit;
  logic [31:0]     req_x;
  logic [7:0]      req_addr;
  logic            req_frame_last;
  logic [1:0]      req_wr_bank;
  logic [2:0]      vld_rd_bank;
  logic [SEAM-1:0] vld_rd_seam;

  assign read_req = vld_in & ~in_frame_first;
  assign in_seam = (in_addr >= SEAM_BASE);

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      rd_hit[b] = read_req & ~in_seam & (in_rd_bank == 2'(b));
    end
    for (int k = 0; k < SEAM; k++) begin
      seam_hit[k] = read_req & (in_addr == SEAM_BASE + 8'(k));
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vld_req <= 1'b0;
      vld_rd_bank <= 3'b000;
      vld_rd_seam <= '0;
    end else begin
      vld_req <= vld_in;
      vld_rd_bank <= rd_hit;
      vld_rd_seam <= seam_hit;
    end
  end

  always_ff @(posedge gclk) begin
    req_x <= in_data;
    req_addr <= in_addr;
    req_frame_last <= in_frame_last;
    req_wr_bank <= in_wr_bank;
  end

  // READ DATA
  // Unselected sources are masked to zero, so the first frame starts from an
  // all-zero word and needs no special case in the arithmetic.
  logic [127:0] bank_rdata [3];
  logic [127:0] seam_word [SEAM];
  logic [127:0] read_word;
  logic [31:0]  rd_x;
  logic [7:0]   rd_addr;
  logic         rd_frame_last;
  logic [1:0]   rd_wr_bank;
  logic [127:0] rd_word;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 3; b++) begin
      read_word = read_word | ({128{vld_rd_bank[b]}} & bank_rdata[b]);
    end
    for (int k = 0; k < SEAM; k++) begin
      read_word = read_word | ({128{vld_rd_seam[k]}} & seam_word[k]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vld_rd <= 1'b0;
    end else begin
      vld_rd <= vld_req;
    end
  end

  always_ff @(posedge gclk) begin
    rd_x <= req_x;
    rd_addr <= req_addr;
    rd_frame_last <= req_frame_last;
    rd_wr_bank <= req_wr_bank;
    rd_word <= read_word;
  end

  // NIBBLE PRODUCTS
  // Every 16x16 product is cut into four 16x4 products of its second
  // operand, which are summed in the next stage, to fit the cycle.
  function automatic logic signed [4:0] nibble(input logic [15:0] value, input int k);
    logic signed [4:0] result;
    result = {1'b0, value[4*k +: 4]};
    if (k == 3) begin
      result = {value[15], value[15:12]};
    end
    return result;
  endfunction

  logic signed [15:0] cur_i;
  logic signed [15:0] cur_q;
  logic [15:0]        prev_i;
  logic [15:0]        prev_q;

  assign cur_i = rd_x[15:0];
  assign cur_q = rd_x[31:16];
  assign prev_i = rd_word[15:0];
  assign prev_q = rd_word[31:16];

  logic signed [19:0] mul_ii [4];     // I * Iprev
  logic signed [19:0] mul_qq [4];     // Q * Qprev
  logic signed [19:0] mul_qi [4];     // Q * Iprev
  logic signed [19:0] mul_iq [4];     // I * Qprev
  logic signed [19:0] mul_i2 [4];     // I * I
  logic signed [19:0] mul_q2 [4];     // Q * Q
  logic [31:0]        mul_x;
  logic [7:0]         mul_addr;
  logic               mul_frame_last;
  logic [1:0]         mul_wr_bank;
  logic [95:0]        mul_acc;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vld_mul <= 1'b0;
    end else begin
      vld_mul <= vld_rd;
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      mul_ii[k] <= cur_i * nibble(prev_i, k);
      mul_qq[k] <= cur_q * nibble(prev_q, k);
      mul_qi[k] <= cur_q * nibble(prev_i, k);
      mul_iq[k] <= cur_i * nibble(prev_q, k);
      mul_i2[k] <= cur_i * nibble(rd_x[15:0], k);
      mul_q2[k] <= cur_q * nibble(rd_x[31:16], k);
    end
    mul_x <= rd_x;
    mul_addr <= rd_addr;
    mul_frame_last <= rd_frame_last;
    mul_wr_bank <= rd_wr_bank;
    mul_acc <= rd_word[127:32];
  end

  // PRODUCTS
  function automatic logic [31:0] join_nibbles(input logic signed [19:0] part [4]);
    logic [31:0] result;
    result = {{12{part[0][19]}}, part[0]};
    for (int k = 1; k < 4; k++) begin
      result = result + ({{12{part[k][19]}}, part[k]} << (4 * k));
    end
    return result;
  endfunction

  logic [31:0] prod_ii;
  logic [31:0] prod_qq;
  logic [31:0] prod_qi;
  logic [31:0] prod_iq;
  logic [31:0] prod_i2;
  logic [31:0] prod_q2;
  logic [31:0] prod_x;
  logic [7:0]  prod_addr;
  logic        prod_frame_last;
  logic [1:0]  prod_wr_bank;
  logic [95:0] prod_acc;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vld_prod <= 1'b0;
    end else begin
      vld_prod <= vld_mul;
    end
  end

  always_ff @(posedge gclk) begin
    prod_ii <= join_nibbles(mul_ii);
    prod_qq <= join_nibbles(mul_qq);
    prod_qi <= join_nibbles(mul_qi);
    prod_iq <= join_nibbles(mul_iq);
    prod_i2 <= join_nibbles(mul_i2);
    prod_q2 <= join_nibbles(mul_q2);
    prod_x <= mul_x;
    prod_addr <= mul_addr;
    prod_frame_last <= mul_frame_last;
    prod_wr_bank <= mul_wr_bank;
    prod_acc <= mul_acc;
  end

  // PRODUCT SUMS
  logic [32:0] sum_re;
  logic [32:0] sum_im;
  logic [32:0] sum_pw;
  logic [31:0] sum_x;
  logic [7:0]  sum_addr;
  logic        sum_frame_last;
  logic [1:0]  sum_wr_bank;
  logic [95:0] sum_acc;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vld_sum <= 1'b0;
    end else begin
      vld_sum <= vld_prod;
    end
  end

  always_ff @(posedge gclk) begin
    sum_re <= {prod_ii[31], prod_ii} + {prod_qq[31], prod_qq};
    sum_im <= {prod_qi[31], prod_qi} - {prod_iq[31], prod_iq};
    sum_pw <= {1'b0, prod_i2} + {1'b0, prod_q2};
    sum_x <= prod_x;
    sum_addr <= prod_addr;
    sum_frame_last <= prod_frame_last;
    sum_wr_bank <= prod_wr_bank;
    sum_acc <= prod_acc;
  end

  // ACCUMULATE
  // Round half to even by 3 bits is folded into the accumulator add as a carry in.
  function automatic logic round_up(input logic [3:0] value);
    return value[2] & (value[3] | value[1] | value[0]);
  endfunction

  function automatic logic [31:0] sat_signed(input logic [32:0] value);
    logic [31:0] result;
    result = value[31:0];
    if (value[32] != value[31]) begin
      result = {value[32], {31{~value[32]}}};
    end
    return result;
  endfunction

  logic [32:0]  acc_re;
  logic [32:0]  acc_im;
  logic [32:0]  acc_r0;
  logic [127:0] wr_word;
  logic [7:0]   wr_addr;
  logic         wr_frame_last;
  logic [1:0]   wr_bank;

  assign acc_re = {sum_acc[31], sum_acc[31:0]} + {{3{sum_re[32]}}, sum_re[32:3]} + 33'(round_up(sum_re[3:0]));
  assign acc_im = {sum_acc[63], sum_acc[63:32]} + {{3{sum_im[32]}}, sum_im[32:3]} + 33'(round_up(sum_im[3:0]));
  assign acc_r0 = {1'b0, sum_acc[95:64]} + {3'b000, sum_pw[32:3]} + 33'(round_up(sum_pw[3:0]));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vld_wr <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      vld_wr <= vld_sum;
      wr_last <= vld_sum & sum_frame_last & (sum_addr == 8'd255);
    end
  end

  always_ff @(posedge gclk) begin
    wr_word[31:0] <= sum_x;
    wr_word[63:32] <= sat_signed(acc_re);
    wr_word[95:64] <= sat_signed(acc_im);
    wr_word[127:96] <= acc_r0[32] ? 32'hffff_ffff : acc_r0[31:0];
    wr_addr <= sum_addr;
    wr_frame_last <= sum_frame_last;
    wr_bank <= sum_wr_bank;
  end

  // WRITE STEERING
  logic       seam_write;
  logic       bank_write;
  logic [2:0] wr_hit;

  assign bank_write = vld_wr & (wr_frame_last | (wr_addr < SEAM_BASE));
  assign seam_write = vld_wr & ~wr_frame_last & (wr_addr >= SEAM_BASE);

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      wr_hit[b] = bank_write & (wr_bank == 2'(b));
    end
  end

  // SEAM BUFFER
  for (genvar k = 0; k < SEAM; k++) begin : g_seam
    logic         seam_clk;
    logic [127:0] entry;

    cfp_clock_gate u_gate_seam (
      .clk     (clk),
      .en      ((seam_write & (wr_addr == SEAM_BASE + 8'(k))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (seam_clk)
    );

    always_ff @(posedge seam_clk) begin
      entry <= wr_word;
    end

    assign seam_word[k] = entry;
  end

  // BANK PORTS
  logic [2:0] drain_hit;
  logic [2:0] bank_ce;
  logic [7:0] bank_addr [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      drain_hit[b] = d_read & (d_bank == 2'(b));
      bank_ce[b] = rd_hit[b] | wr_hit[b] | drain_hit[b];
      bank_addr[b] = ({8{rd_hit[b]}} & in_addr) | ({8{wr_hit[b]}} & wr_addr) | ({8{drain_hit[b]}} & d_addr);
    end
  end

  // BANK CLOCK GATES
  // Each bank's clock runs only in the cycles in which the bank is read,
  // written or drained, so the enable is the bank's own chip enable. The
  // SRAM has no reset, so the reset is not ORed in. Scan shift opens every
  // gate.
  logic [2:0] bank_clk;

  for (genvar b = 0; b < 3; b++) begin : g_bank_gate
    cfp_clock_gate u_gate_bank (
      .clk     (clk),
      .en      (bank_ce[b]),
      .scan_en (scan_en),
      .gclk    (bank_clk[b])
    );
  end

  cfp_sram_256x128 u_bank0 (
    .clk   (bank_clk[0]),
    .ce    (bank_ce[0]),
    .we    (wr_hit[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_word),
    .rdata (bank_rdata[0])
  );

  cfp_sram_256x128 u_bank1 (
    .clk   (bank_clk[1]),
    .ce    (bank_ce[1]),
    .we    (wr_hit[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_word),
    .rdata (bank_rdata[1])
  );

  cfp_sram_256x128 u_bank2 (
    .clk   (bank_clk[2]),
    .ce    (bank_ce[2]),
    .we    (wr_hit[2]),
    .addr  (bank_addr[2]),
    .wdata (wr_word),
    .rdata (bank_rdata[2])
  );

  // One access per bank and cycle
  // The registers keep their power-up values until the first edge in reset,
  // so the check starts after it. Only the assertions read reset_seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & reset_seen) begin
      for (int b = 0; b < 3; b++) begin
        assert (!(rd_hit[b] & wr_hit[b]));
        assert (!(rd_hit[b] & drain_hit[b]));
        assert (!(wr_hit[b] & drain_hit[b]));
      end
    end
  end

  // DRAIN READ
  // The drain word runs on a clock of its own, open from the drain read of
  // this lane until the word behind it is cleared (d_busy), and during reset.
  // vld_drain_bank stays on the free clock, so that the layout's fanout
  // clones of it load the same next state as the original. Gated clones
  // would hold their own values, which the RTL comparison cannot pair.
  logic        drain_clk;
  logic [2:0]  vld_drain_bank;
  logic [95:0] drain_word;

  cfp_clock_gate u_gate_drain (
    .clk     (clk),
    .en      (d_busy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vld_drain_bank <= 3'b000;
    end else begin
      vld_drain_bank <= drain_hit;
    end
  end

  always_comb begin
    drain_word = '0;
    for (int b = 0; b < 3; b++) begin
      drain_word = drain_word | ({96{vld_drain_bank[b]}} & bank_rdata[b][127:32]);
    end
  end

  always_ff @(posedge drain_clk) begin
    p01_word <= drain_word;
  end

endmodule
