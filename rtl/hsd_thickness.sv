// Thickness between the two heights, and the result word
module hsd_thickness (
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic [15:0] index,

  input  logic        height_valid,
  input  logic        height_first,
  input  logic [1:0]  height_found,
  input  logic [19:0] height0,
  input  logic [19:0] height1,

  output logic        word_valid,
  output logic [63:0] word
);

  logic [19:0] difference;
  logic [35:0] product;
  logic        both_found;
  logic        clipped;
  logic [19:0] thickness;

  // Scaled difference
  assign difference = (height1 >= height0) ? height1 - height0 : height0 - height1;
  assign product = difference * index;
  assign both_found = &height_found;
  assign clipped = both_found & (product[35:32] != 4'd0);

  always_comb begin
    if (!both_found) begin
      thickness = 20'd0;
    end else if (clipped) begin
      thickness = 20'hFFFFF;
    end else begin
      thickness = product[31:12];
    end
  end

  // Result word
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      word_valid <= 1'b0;
      word <= 64'd0;
    end else begin
      word_valid <= height_valid;
      word <= {height_first, height_found[0], height_found[1], clipped, height0, height1, thickness};
    end
  end

endmodule
