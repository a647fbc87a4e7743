// Co-registration window of four stacks around the current point.
// The upper pair shifts in the strip s - 1 stack at the clk_half edge that
// ends p = 9 and the lower pair the strip s stack at the edge that ends
// p = 11. Lane column 0 takes its left stacks from the edge ring, or from
// the new stack itself in the westmost lane. The window also keeps the
// clk_half phase that the later stages run on.
module hsd_lane_window (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         scan_enable,

  input  logic [2:0]   phase_pair,
  input  logic         strip_active,
  input  logic         strip_first,
  input  logic [1:0]   strip_slot,
  input  logic         column_zero,
  input  logic         edge_west,
  input  logic [255:0] capture_stack,
  input  logic [255:0] ring_stack,

  output logic [2:0]   half_phase,
  output logic [255:0] upper_left,
  output logic [255:0] upper_right,
  output logic [255:0] lower_left,
  output logic [255:0] lower_right,
  output logic         point_valid,
  output logic         point_first,
  output logic [1:0]   point_tag
);

  logic [255:0] left_source;
  logic         load_upper;
  logic         load_lower;
  logic         upper_left_clk;
  logic         upper_right_clk;
  logic         lower_left_clk;
  logic         lower_right_clk;

  // Half phase, p / 2 during each clk_half cycle
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n)
      half_phase <= 3'd1;
    else
      half_phase <= phase_pair + 3'd1;
  end

  // Load strobes, decoded a cycle ahead because they enable the stacks' gates
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      load_upper <= 1'b0;
      load_lower <= 1'b0;
    end else begin
      load_upper <= strip_active & (half_phase == 3'd3);
      load_lower <= strip_active & (half_phase == 3'd4);
    end
  end

  assign left_source = (column_zero & edge_west) ? ring_stack : capture_stack;

  // Stacks, a gate each
  hsd_clock_gate u_upper_left_gate (
    .clk(clk_half),
    .enable(load_upper),
    .test_enable(scan_enable),
    .gated_clk(upper_left_clk)
  );

  hsd_clock_gate u_upper_right_gate (
    .clk(clk_half),
    .enable(load_upper),
    .test_enable(scan_enable),
    .gated_clk(upper_right_clk)
  );

  hsd_clock_gate u_lower_left_gate (
    .clk(clk_half),
    .enable(load_lower),
    .test_enable(scan_enable),
    .gated_clk(lower_left_clk)
  );

  hsd_clock_gate u_lower_right_gate (
    .clk(clk_half),
    .enable(load_lower),
    .test_enable(scan_enable),
    .gated_clk(lower_right_clk)
  );

  always_ff @(posedge upper_left_clk) begin
    upper_left <= column_zero ? left_source : upper_right;
  end

  always_ff @(posedge upper_right_clk) begin
    upper_right <= capture_stack;
  end

  always_ff @(posedge lower_left_clk) begin
    lower_left <= column_zero ? left_source : lower_right;
  end

  always_ff @(posedge lower_right_clk) begin
    lower_right <= capture_stack;
  end

  // Point under the window
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      point_valid <= 1'b0;
      point_first <= 1'b0;
      point_tag <= 2'd0;
    end else if (half_phase == 3'd4) begin
      point_valid <= strip_active;
      point_first <= strip_first & column_zero;
      point_tag <= strip_slot;
    end
  end

endmodule
