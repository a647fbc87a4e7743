// Stack capture of the four bank outputs, one clk_core edge after a bank access.
// A bank's output changes only at the clock edge of an access, so each bank's
// capture registers take the clock only in the cycle after one, and hold the
// same value as an ungated capture would.
module hsd_lane_capture (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_enable,
  input  logic [3:0]   bank_enable,
  input  logic [255:0] bank_data,
  output logic [255:0] stack
);

  logic [3:0] accessed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      accessed <= 4'd0;
    else
      accessed <= bank_enable;
  end

  // The macro outputs settle late in the cycle, so no logic sits in front
  // of these flops.
  for (genvar r = 0; r < 4; r++) begin : g_bank
    logic bank_clk;

    hsd_clock_gate u_gate (
      .clk(clk_core),
      .enable(accessed[r]),
      .test_enable(scan_enable),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stack[64 * r +: 64] <= bank_data[64 * r +: 64];
    end
  end

endmodule
