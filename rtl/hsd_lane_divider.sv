// Three-point fit of one peak: q = floor(32 N / D) by restoring division.
// The divider loads at the clk_half edge that ends p = 1 and retires
// BITS_PER_STEP quotient bits per cycle, so the six bits take six cycles
// (or three), and the position holds until the result register takes it.
module hsd_lane_divider #(
  parameter int BITS_PER_STEP = 1
) (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic [2:0]  half_phase,

  input  logic        peak_valid,
  input  logic [3:0]  peak_index,
  input  logic [15:0] peak_left,
  input  logic [15:0] peak_middle,
  input  logic [15:0] peak_right,

  output logic        position_valid,
  output logic [9:0]  position
);

  localparam int STEPS = 6 / BITS_PER_STEP;

  logic        rising;
  logic [3:0]  index;
  logic [16:0] divisor;
  logic [17:0] remainder;
  logic [5:0]  quotient;
  logic        load;
  logic        step;
  logic [17:0] remainder_next;
  logic [5:0]  quotient_next;

  assign load = (half_phase == 3'd0);
  assign step = (half_phase != 3'd0) & (4'(half_phase) <= 4'(STEPS));

  // Quotient bits of this cycle
  always_comb begin
    remainder_next = remainder;
    quotient_next = quotient;
    for (int k = 0; k < BITS_PER_STEP; k++) begin
      if (remainder_next >= 18'(divisor)) begin
        remainder_next = (remainder_next - 18'(divisor)) << 1;
        quotient_next = {quotient_next[4:0], 1'b1};
      end else begin
        remainder_next = remainder_next << 1;
        quotient_next = {quotient_next[4:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n)
      position_valid <= 1'b0;
    else if (load)
      position_valid <= peak_valid;
  end

  // D = 2m - a - e and N = |e - a|
  always_ff @(posedge clk_half) begin
    if (load) begin
      rising <= (peak_right >= peak_left);
      index <= peak_index;
      divisor <= 17'({peak_middle, 1'b0}) - 17'(peak_left) - 17'(peak_right);
      remainder <= (peak_right >= peak_left) ? 18'(peak_right - peak_left) : 18'(peak_left - peak_right);
      quotient <= 6'd0;
    end else if (step) begin
      remainder <= remainder_next;
      quotient <= quotient_next;
    end
  end

  assign position = rising ? {index, 6'd0} + 10'(quotient) : {index, 6'd0} - 10'(quotient);

endmodule
