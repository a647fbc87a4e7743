// Bilinear co-registration, one band per clk_half cycle.
// Band b = INTERPOLATORS * step + INDEX goes through three stages: the
// upper blend, the lower blend and the vertical blend. The upper stage reads
// the window one cycle before the lower stage, matching the one-cycle lag
// of the lower stack loads, so every band sees the stacks of one point.
module hsd_lane_interp #(
  parameter int INTERPOLATORS = 2,
  parameter int INDEX = 0
) (
  input  logic         clk_half,
  input  logic [2:0]   half_phase,
  input  logic [255:0] upper_left,
  input  logic [255:0] upper_right,
  input  logic [255:0] lower_left,
  input  logic [255:0] lower_right,
  output logic [15:0]  value
);

  logic [3:0]  band_upper;
  logic [3:0]  band_lower;
  logic [3:0]  band_vertical;
  logic [1:0]  row_vertical;
  logic [18:0] upper_blend;
  logic [18:0] lower_blend;
  logic [18:0] upper_delayed;
  logic [21:0] vertical_sum;

  // (1 + 2w) * near + (7 - 2w) * far, by shift and add
  function automatic logic [21:0] blend(
    input logic [18:0] near,
    input logic [18:0] far,
    input logic [1:0]  weight
  );
    logic [21:0] near_wide;
    logic [21:0] far_wide;
    near_wide = 22'(near);
    far_wide = 22'(far);
    blend = near_wide
          + (weight[0] ? near_wide << 1 : 22'd0)
          + (weight[1] ? near_wide << 2 : 22'd0)
          + far_wide
          + (weight[0] ? 22'd0 : far_wide << 1)
          + (weight[1] ? 22'd0 : far_wide << 2);
  endfunction

  // Band of each stage
  function automatic logic [3:0] band_of(input logic [2:0] step);
    band_of = 4'(INTERPOLATORS) * 4'(step) + 4'(INDEX);
  endfunction

  assign band_upper = band_of(half_phase + 3'd3);
  assign band_lower = band_of(half_phase + 3'd2);
  assign band_vertical = band_of(half_phase + 3'd1);
  assign row_vertical = band_vertical[3:2];

  // Upper and lower blends, weighted by the column in the superpixel
  always_ff @(posedge clk_half) begin
    upper_blend <= 19'(blend(19'(upper_left[16 * band_upper +: 16]),
                             19'(upper_right[16 * band_upper +: 16]),
                             band_upper[1:0]));
    lower_blend <= 19'(blend(19'(lower_left[16 * band_lower +: 16]),
                             19'(lower_right[16 * band_lower +: 16]),
                             band_lower[1:0]));
    upper_delayed <= upper_blend;
  end

  // Vertical blend, weighted by the row in the superpixel
  assign vertical_sum = blend(upper_delayed, lower_blend, row_vertical) + 22'd32;

  always_ff @(posedge clk_half) begin
    value <= vertical_sum[21:6];
  end

endmodule
