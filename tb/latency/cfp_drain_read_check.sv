module cfp_drain_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       d_read,
  input logic [7:0] d_addr,
  input logic [1:0] d_bank,
  input logic [2:0] bank_ce,
  input logic [2:0] bank_we,
  input logic [7:0] bank0_addr,
  input logic [7:0] bank1_addr,
  input logic [7:0] bank2_addr
);

  longint reads = 0;
  longint misses = 0;

  // SRAM PORT AT THE DRAIN READ EDGE
  // The latency monitor counts from the edge at which d_read is seen, so that
  // edge must be the one where the drain bank takes the read.
  always @(posedge clk) begin
    logic [7:0] address;

    if (rst_n === 1'b1 && d_read === 1'b1) begin
      address = d_bank == 2'd0 ? bank0_addr : d_bank == 2'd1 ? bank1_addr : bank2_addr;
      if (d_bank > 2'd2 || bank_ce[d_bank] !== 1'b1 || bank_we[d_bank] !== 1'b0 || address !== d_addr) begin
        misses++;
        if (misses <= 5)
          $display("SRAM MISS %m: drain read of bank %0d address %0d, the bank sees ce %b we %b address %0d",
                   d_bank, d_addr, bank_ce[d_bank], bank_we[d_bank], address);
      end else begin
        reads++;
      end
    end
  end

  final begin
    if (misses != 0)
      $display("SRAM MISS %m: %0d drain reads not taken by the bank", misses);
  end

endmodule
