// Dark and gain coefficients of the 16 bands
module hsd_lane_config (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  input  logic [3:0]  band,
  output logic [11:0] dark,
  output logic [15:0] gain
);

  logic [11:0] dark_table [16];
  logic [15:0] gain_table [16];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int b = 0; b < 16; b++) begin
        dark_table[b] <= 12'd0;
        gain_table[b] <= 16'h0100;
      end
    end else if (cfg_valid) begin
      if (cfg_addr[4])
        gain_table[cfg_addr[3:0]] <= cfg_data;
      else
        dark_table[cfg_addr[3:0]] <= cfg_data[11:0];
    end
  end

  assign dark = dark_table[band];
  assign gain = gain_table[band];

endmodule
