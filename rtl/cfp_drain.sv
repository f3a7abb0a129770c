// Drain sequencer: reads finished banks lane by lane into the back end.
module cfp_drain #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 q_valid,
  input  logic                 q_discard,
  input  logic [1:0]           q_bank,
  input  logic                 q_complete,
  input  logic                 hist_ok,
  input  logic [96*LANES-1:0]  p01_word,
  output logic                 drain_start,
  output logic                 drain_done,
  output logic [LANES-1:0]     d_read,
  output logic [LANES-1:0]     d_busy,
  output logic [7:0]           d_addr,
  output logic [1:0]           d_bank,
  output logic                 claim,
  output logic                 be_busy,
  output logic                 p03_valid,
  output logic                 p03_drop,
  output logic [7:0]           p03_pix,
  output logic [31:0]          p03_re,
  output logic [31:0]          p03_im,
  output logic [31:0]          p03_r0
);

  // The last token reaches the output register 36 edges after its issue,
  // and one more edge clears the output valid behind it.
  localparam logic [5:0] FLIGHT = 6'd37;
  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT,
    BURST
  } mode_t;

  // SEQUENCER
  // ARM spends one cycle after each burst so that hist_ok already counts
  // the claim of the burst's last token.
  mode_t      mode;
  logic [2:0] lane;
  logic       entry_discard;
  logic       drop;
  logic [5:0] flight;
  logic       flight_idle;

  assign flight_idle = (flight == 6'd0);
  assign be_busy = (mode != IDLE) | ~flight_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      lane <= 3'd0;
      entry_discard <= 1'b0;
      flight <= 6'd0;
      drain_start <= 1'b0;
      drain_done <= 1'b0;
      d_read <= '0;
      d_addr <= 8'd0;
      d_bank <= 2'd0;
      claim <= 1'b0;
      drop <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      drain_done <= 1'b0;
      d_read <= '0;
      claim <= 1'b0;
      if (!flight_idle) begin
        flight <= flight - 6'd1;
      end

      case (mode)
        IDLE: begin
          if (q_valid & (q_discard | q_complete) & flight_idle) begin
            drain_start <= 1'b1;
            entry_discard <= q_discard;
            d_bank <= q_bank;
            lane <= 3'd0;
            mode <= ARM;
          end
        end

        ARM: begin
          mode <= WAIT;
        end

        WAIT: begin
          if (hist_ok) begin
            claim <= 1'b1;
            drop <= entry_discard;
            d_read <= entry_discard ? '0 : LANES'(1) << lane;
            d_addr <= 8'd0;
            mode <= BURST;
          end
        end

        BURST: begin
          claim <= 1'b1;
          d_read <= entry_discard ? '0 : LANES'(1) << lane;
          d_addr <= d_addr + 8'd1;
          if (d_addr == 8'd254) begin
            if (lane == LAST_LANE) begin
              drain_done <= 1'b1;
              flight <= FLIGHT;
              mode <= IDLE;
            end else begin
              lane <= lane + 3'd1;
              mode <= ARM;
            end
          end
        end

        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

  // TOKEN DELAY
  // Matches the SRAM read edge and the lane drain register.
  logic             p00_valid;
  logic             p00_drop;
  logic [7:0]       p00_pix;
  logic [LANES-1:0] p00_lane;
  logic             p01_valid;
  logic             p01_drop;
  logic [7:0]       p01_pix;
  logic [LANES-1:0] vld_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p00_valid <= 1'b0;
      p01_valid <= 1'b0;
      p00_lane <= '0;
      vld_lane <= '0;
    end else begin
      p00_valid <= claim;
      p01_valid <= p00_valid;
      p00_lane <= d_read;
      vld_lane <= p00_lane;
    end
  end

  // A lane's drain registers can change only at the edge that takes its
  // drain read and at the two edges after it, while its read passes d_read,
  // p00_lane and vld_lane. Their clock gate opens on these cycles alone.
  assign d_busy = d_read | p00_lane | vld_lane;

  always_ff @(posedge clk) begin
    p00_drop <= drop;
    p00_pix <= d_addr;
    p01_drop <= p00_drop;
    p01_pix <= p00_pix;
  end

  // LANE SELECT AND TRANSPORT
  logic [95:0] lane_word;
  logic        p02_valid;
  logic        p02_drop;
  logic [7:0]  p02_pix;
  logic [95:0] p02_word;
  logic [95:0] p03_word;

  always_comb begin
    lane_word = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_word = lane_word | ({96{vld_lane[l]}} & p01_word[96*l +: 96]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p02_valid <= 1'b0;
      p03_valid <= 1'b0;
    end else begin
      p02_valid <= p01_valid;
      p03_valid <= p02_valid;
    end
  end

  always_ff @(posedge clk) begin
    p02_drop <= p01_drop;
    p02_pix <= p01_pix;
    p02_word <= lane_word;
    p03_drop <= p02_drop;
    p03_pix <= p02_pix;
    p03_word <= p02_word;
  end

  assign p03_re = p03_word[31:0];
  assign p03_im = p03_word[63:32];
  assign p03_r0 = p03_word[95:64];

endmodule
