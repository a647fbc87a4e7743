// Ring of the west neighbour's column-127 words, read a stack at a time
module hsd_lane_edge (
  input  logic         clk_core,

  input  logic         edge_in_valid,
  input  logic [3:0]   edge_in_addr,
  input  logic [63:0]  edge_in_data,

  input  logic [1:0]   ring_slot,
  output logic [255:0] stack
);

  logic [63:0] ring [16];

  always_ff @(posedge clk_core) begin
    if (edge_in_valid)
      ring[edge_in_addr] <= edge_in_data;
  end

  always_comb begin
    for (int r = 0; r < 4; r++)
      stack[64 * r +: 64] = ring[{ring_slot, 2'(r)}];
  end

endmodule
