// Search for the two strongest local maxima of the 16 band values.
// Bands arrive INTERPOLATORS at a time, from band 0 up, and each step
// judges the bands whose upper neighbour has just arrived. A new maximum
// displaces a kept one only if it is strictly larger, so the lower band
// wins a tie. The kept pair is given out in band order.
module hsd_lane_peak #(
  parameter int INTERPOLATORS = 2
) (
  input  logic                          clk_half,
  input  logic                          rst_half_n,
  input  logic [2:0]                    half_phase,
  input  logic [15:0]                   peak_min,
  input  logic [16*INTERPOLATORS-1:0]   values,

  output logic                          peak0_valid,
  output logic [3:0]                    peak0_index,
  output logic [15:0]                   peak0_left,
  output logic [15:0]                   peak0_middle,
  output logic [15:0]                   peak0_right,
  output logic                          peak1_valid,
  output logic [3:0]                    peak1_index,
  output logic [15:0]                   peak1_left,
  output logic [15:0]                   peak1_middle,
  output logic [15:0]                   peak1_right
);

  localparam int STEPS = (16 + INTERPOLATORS - 1) / INTERPOLATORS;

  typedef struct packed {
    logic        valid;
    logic [3:0]  index;
    logic [15:0] left;
    logic [15:0] middle;
    logic [15:0] right;
  } maximum_t;

  logic [15:0] older;
  logic [15:0] newer;
  maximum_t    best;
  maximum_t    second;
  maximum_t    best_next;
  maximum_t    second_next;
  maximum_t    lower;
  maximum_t    upper;
  logic        searching;
  logic [15:0] threshold;

  // Threshold in this domain
  // peak_min is static while the decoder runs; taking it into a clk_half register gives the search a whole
  // clk_half cycle instead of the one clk_core cycle of a crossing.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n)
      threshold <= 16'd0;
    else
      threshold <= peak_min;
  end

  // Judge and insert this step's bands
  always_comb begin
    logic [15:0] band_value [INTERPOLATORS + 2];
    logic [5:0]  band_plus_two;
    maximum_t    candidate;

    band_value[0] = older;
    band_value[1] = newer;
    for (int k = 0; k < INTERPOLATORS; k++)
      band_value[k + 2] = values[16 * k +: 16];

    best_next = best;
    second_next = second;
    if (half_phase == 3'd0) begin
      best_next.valid = 1'b0;
      second_next.valid = 1'b0;
    end

    for (int t = 1; t <= INTERPOLATORS; t++) begin
      band_plus_two = 6'(INTERPOLATORS) * 6'(half_phase) + 6'(t);
      candidate.index = 4'(band_plus_two - 6'd2);
      candidate.left = band_value[t - 1];
      candidate.middle = band_value[t];
      candidate.right = band_value[t + 1];
      candidate.valid = (band_plus_two >= 6'd3) & (band_plus_two <= 6'd16)
                      & (band_value[t] > band_value[t - 1])
                      & (band_value[t] >= band_value[t + 1])
                      & (band_value[t] >= threshold);
      if (candidate.valid & (!best_next.valid | (candidate.middle > best_next.middle))) begin
        second_next = best_next;
        best_next = candidate;
      end else if (candidate.valid & (!second_next.valid | (candidate.middle > second_next.middle))) begin
        second_next = candidate;
      end
    end
  end

  assign searching = 4'(half_phase) < 4'(STEPS);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      best <= '0;
      second <= '0;
    end else if (searching) begin
      best <= best_next;
      second <= second_next;
    end
  end

  always_ff @(posedge clk_half) begin
    older <= values[16 * INTERPOLATORS - 17 -: 16];
    newer <= values[16 * INTERPOLATORS - 1 -: 16];
  end

  // Band order
  always_comb begin
    if (second.valid & (second.index < best.index)) begin
      lower = second;
      upper = best;
    end else begin
      lower = best;
      upper = second;
    end
  end

  assign peak0_valid = lower.valid;
  assign peak0_index = lower.index;
  assign peak0_left = lower.left;
  assign peak0_middle = lower.middle;
  assign peak0_right = lower.right;
  assign peak1_valid = upper.valid;
  assign peak1_index = upper.index;
  assign peak1_left = upper.left;
  assign peak1_middle = upper.middle;
  assign peak1_right = upper.right;

endmodule
