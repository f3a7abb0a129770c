module cfp_latency_check #(
  parameter int LANES = 6,
  parameter int LATENCY = 35
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] d_read,
  input logic [7:0]       d_addr,
  input logic [1:0]       d_bank,
  input logic             out_valid
);

  typedef struct {
    longint edge_index;
    int     lane;
    int     pixel;
    int     bank;
    bit     late;
  } read_t;

  // OUTSTANDING READS
  // The SRAM samples d_read, d_addr and d_bank at the drain read edge, so the
  // values seen at an edge are those it reads with. The output carries no
  // pixel index, so the n-th out_valid belongs to the n-th real read. A lost
  // output stays in the queue and shifts every later pixel, so it cannot be
  // hidden by a delay of the same length.
  read_t   pending [$];
  longint  edge_count = 0;
  longint  pixels = 0;
  longint  misses = 0;
  string   first_miss = "";

  function automatic string describe(input read_t read);
    return $sformatf("lane %0d pixel %0d (bank %0d) read at edge %0d", read.lane, read.pixel, read.bank,
                     read.edge_index);
  endfunction

  task automatic miss(input string message);
    misses++;
    if (misses == 1)
      first_miss = message;
    if (misses <= 5)
      $display("LATENCY MISS %s", message);
  endtask

  always @(posedge clk) begin
    read_t read;
    longint output_edge;
    int    lanes;

    // Output register written at the previous edge
    output_edge = edge_count - 1;
    if (rst_n !== 1'b1) begin
      pending.delete();
    end else begin
      if (pending.size() > 0 && pending[0].edge_index + LATENCY < output_edge && !pending[0].late) begin
        miss($sformatf("%s: no out_valid after edge %0d", describe(pending[0]), pending[0].edge_index + LATENCY));
        pending[0].late = 1'b1;
      end
      if (out_valid === 1'b1) begin
        if (pending.size() == 0) begin
          miss($sformatf("out_valid after edge %0d with no real drain read pending", output_edge));
        end else begin
          read = pending.pop_front();
          if (read.edge_index + LATENCY == output_edge)
            pixels++;
          else
            miss($sformatf("%s: out_valid after edge %0d, %0d edges later", describe(read), output_edge,
                           output_edge - read.edge_index));
        end
      end else if (out_valid !== 1'b0) begin
        miss($sformatf("out_valid %b after edge %0d", out_valid, output_edge));
      end
    end

    // Drain read at this edge
    lanes = $countones(d_read);
    if (rst_n === 1'b1 && $isunknown(d_read))
      miss($sformatf("d_read %b at edge %0d", d_read, edge_count));
    else if (rst_n === 1'b1 && lanes > 1)
      miss($sformatf("%0d lanes read at edge %0d (d_read %b)", lanes, edge_count, d_read));
    if (rst_n === 1'b1 && lanes != 0) begin
      read.edge_index = edge_count;
      read.lane = 0;
      for (int l = 0; l < LANES; l++)
        if (d_read[l])
          read.lane = l;
      read.pixel = int'(d_addr);
      read.bank = int'(d_bank);
      read.late = 1'b0;
      pending.push_back(read);
    end

    edge_count++;
  end

  final begin
    if (pending.size() > 0)
      miss($sformatf("%0d reads never came out, the first %s", pending.size(), describe(pending[0])));
    if (misses == 0)
      $display("latency: %0d pixels, all %0d cycles", pixels, LATENCY);
    else
      $display("latency: FAIL, %0d misses, first: %s", misses, first_miss);
  end

endmodule
