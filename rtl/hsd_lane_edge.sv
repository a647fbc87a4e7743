// Ring of the west neighbour's column-127 words, read a stack at a time
module hsd_lane_edge (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_enable,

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

  // Ring words, a gate each
  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    hsd_clock_gate u_gate (
      .clk(clk_core),
      .enable(word_valid & (word_addr == 4'(w))),
      .test_enable(scan_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_data;
    end

    assign ring[w] = word;
  end

  always_comb begin
    for (int r = 0; r < 4; r++)
      stack[64 * r +: 64] = ring[{ring_slot, 2'(r)}];
  end

endmodule
