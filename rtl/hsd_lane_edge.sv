// Ring of the west neighbour's column-127 words, read a stack at a time
module hsd_lane_edge (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         edge_in_valid,
  input  logic [3:0]   edge_in_addr,
  input  logic [63:0]  edge_in_data,

  input  logic [1:0]   ring_slot,
  output logic [255:0] stack
);

  logic [63:0] ring [16];
  logic        word_valid;
  logic [3:0]  word_addr;
  logic [63:0] word_data;

  // Port register
  // The link crosses a channel or the centre from the neighbour's flops, so the word is taken at the pins
  // before it is decoded into the ring.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      word_valid <= 1'b0;
    else
      word_valid <= edge_in_valid;
  end

  always_ff @(posedge clk_core) begin
    word_addr <= edge_in_addr;
    word_data <= edge_in_data;
  end

  always_ff @(posedge clk_core) begin
    if (word_valid)
      ring[word_addr] <= word_data;
  end

  always_comb begin
    for (int r = 0; r < 4; r++)
      stack[64 * r +: 64] = ring[{ring_slot, 2'(r)}];
  end

endmodule
