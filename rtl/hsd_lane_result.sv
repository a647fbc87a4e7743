// Lane result register, loaded at the clk_half edge that ends p = 15
module hsd_lane_result (
  input  logic       clk_half,
  input  logic       rst_half_n,
  input  logic [2:0] half_phase,
  input  logic       enable,

  input  logic       point_valid,
  input  logic       point_first,
  input  logic [1:0] point_tag,

  input  logic       position0_valid,
  input  logic [9:0] position0,
  input  logic       position1_valid,
  input  logic [9:0] position1,

  output logic       res_valid,
  output logic       res_first,
  output logic [1:0] res_tag,
  output logic [1:0] res_peak_valid,
  output logic [9:0] res_peak0,
  output logic [9:0] res_peak1
);

  logic       search_valid;
  logic       search_first;
  logic [1:0] search_tag;
  logic       divide_valid;
  logic       divide_first;
  logic [1:0] divide_tag;
  logic       done;

  // Point through the peak search and the division
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      search_valid <= 1'b0;
      search_first <= 1'b0;
      search_tag <= 2'd0;
      divide_valid <= 1'b0;
      divide_first <= 1'b0;
      divide_tag <= 2'd0;
    end else if (half_phase == 3'd0) begin
      search_valid <= point_valid & enable;
      search_first <= point_first;
      search_tag <= point_tag;
      divide_valid <= search_valid & enable;
      divide_first <= search_first;
      divide_tag <= search_tag;
    end
  end

  // Result
  assign done = divide_valid & enable;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_tag <= 2'd0;
      res_peak_valid <= 2'd0;
      res_peak0 <= 10'd0;
      res_peak1 <= 10'd0;
    end else if (half_phase == 3'd7) begin
      res_valid <= done;
      res_first <= done & divide_first;
      res_tag <= divide_tag;
      res_peak_valid[0] <= done & position0_valid;
      res_peak_valid[1] <= done & position1_valid;
      res_peak0 <= (done & position0_valid) ? position0 : 10'd0;
      res_peak1 <= (done & position1_valid) ? position1 : 10'd0;
    end
  end

endmodule
