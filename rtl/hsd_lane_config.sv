// Dark and gain coefficients of the 16 bands
module hsd_lane_config (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_enable,

  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic [15:0] cfg_peak_min,

  input  logic [3:0]  band,
  output logic [15:0] peak_min,
  output logic [11:0] dark,
  output logic [15:0] gain
);

  logic [11:0] dark_table [16];
  logic [15:0] gain_table [16];
  logic        write_valid;
  logic [4:0]  write_addr;
  logic [15:0] write_data;

  // Port registers
  // The configuration bus and the peak threshold cross the whole top before they reach the lane, so they are
  // registered at the pins and no lane logic hangs on an input.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
      write_addr <= 5'd0;
      write_data <= 16'd0;
      peak_min <= 16'd0;
    end else begin
      write_valid <= cfg_valid;
      write_addr <= cfg_addr;
      write_data <= cfg_data;
      peak_min <= cfg_peak_min;
    end
  end

  // Coefficients
  // Each coefficient has a gate of its own, since a gate shared by a group would load every register of the group
  // with the one coefficient written.
  for (genvar b = 0; b < 16; b++) begin : g_band
    logic dark_clk;
    logic gain_clk;

    hsd_clock_gate u_dark_gate (
      .clk(clk_core),
      .enable(write_valid & !write_addr[4] & (write_addr[3:0] == 4'(b))),
      .test_enable(scan_enable),
      .gated_clk(dark_clk)
    );

    hsd_clock_gate u_gain_gate (
      .clk(clk_core),
      .enable(write_valid & write_addr[4] & (write_addr[3:0] == 4'(b))),
      .test_enable(scan_enable),
      .gated_clk(gain_clk)
    );

    always_ff @(posedge dark_clk or negedge rst_core_n) begin
      if (!rst_core_n)
        dark_table[b] <= 12'd0;
      else
        dark_table[b] <= write_data[11:0];
    end

    always_ff @(posedge gain_clk or negedge rst_core_n) begin
      if (!rst_core_n)
        gain_table[b] <= 16'h0100;
      else
        gain_table[b] <= write_data;
    end
  end

  assign dark = dark_table[band];
  assign gain = gain_table[band];

endmodule
