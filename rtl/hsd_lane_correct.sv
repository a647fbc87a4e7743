// Dark subtraction, gain and saturation of each pixel
module hsd_lane_correct (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        flush,

  input  logic        pixel_valid,
  input  logic [11:0] pixel,
  input  logic [1:0]  pixel_slot,
  input  logic [1:0]  pixel_r,
  input  logic [6:0]  pixel_c,
  input  logic [1:0]  pixel_j,

  output logic [3:0]  band,
  input  logic [11:0] dark,
  input  logic [15:0] gain,

  output logic        sample_valid,
  output logic [15:0] sample,
  output logic [1:0]  sample_slot,
  output logic [1:0]  sample_r,
  output logic [6:0]  sample_c,
  output logic [1:0]  sample_j
);

  logic        valid_1;
  logic [11:0] difference_1;
  logic [15:0] gain_1;
  logic [1:0]  slot_1;
  logic [1:0]  r_1;
  logic [6:0]  c_1;
  logic [1:0]  j_1;

  logic        valid_2;
  logic [19:0] product_low;
  logic [11:0] product_low_2;
  logic [19:0] product_high_2;

  logic [19:0] scaled;

  assign band = {pixel_r, pixel_j};

  // Dark subtraction
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= pixel_valid;
  end

  always_ff @(posedge clk_core) begin
    if (pixel_valid) begin
      difference_1 <= (pixel > dark) ? pixel - dark : 12'd0;
      gain_1 <= gain;
      slot_1 <= pixel_slot;
      r_1 <= pixel_r;
      c_1 <= pixel_c;
      j_1 <= pixel_j;
    end
  end

  // Partial products of the gain bytes, the low one already shifted
  assign product_low = difference_1 * gain_1[7:0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1 & !flush;
  end

  always_ff @(posedge clk_core) begin
    if (valid_1) begin
      product_low_2 <= product_low[19:8];
      product_high_2 <= difference_1 * gain_1[15:8];
      sample_slot <= slot_1;
      sample_r <= r_1;
      sample_c <= c_1;
      sample_j <= j_1;
    end
  end

  // Sum, shift and saturation
  assign scaled = product_high_2 + 20'(product_low_2);
  assign sample = (scaled[19:16] != 4'd0) ? 16'hFFFF : scaled[15:0];
  assign sample_valid = valid_2 & !flush;

endmodule
