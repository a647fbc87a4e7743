// Stack capture of the four bank outputs, one clk_core edge after a read
module hsd_lane_capture (
  input  logic         clk_core,
  input  logic [255:0] bank_data,
  output logic [255:0] stack
);

  // The macro outputs settle late in the cycle, so no logic sits in front
  // of these flops.
  always_ff @(posedge clk_core) begin
    stack <= bank_data;
  end

endmodule
