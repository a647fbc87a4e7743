// Lane partition: one tap's stripe from pixel to peak positions
module hsd_lane #(
  parameter int INTERPOLATORS = 2
) (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        rst_core_n,
  input  logic        rst_half_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [11:0] tap_data,
  input  logic        tap_valid,
  input  logic        tap_sof,

  input  logic        cfg_enable,
  input  logic [6:0]  cfg_blocks,
  input  logic [15:0] cfg_peak_min,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  input  logic        seq_start,
  input  logic        seq_first,
  output logic        stat_sof,
  output logic        stat_strip_done,
  output logic        stat_sof_err,

  input  logic        edge_west,
  input  logic        edge_in_valid,
  input  logic [3:0]  edge_in_addr,
  input  logic [63:0] edge_in_data,
  output logic        edge_out_valid,
  output logic [3:0]  edge_out_addr,
  output logic [63:0] edge_out_data,

  output logic        res_valid,
  output logic        res_first,
  output logic [1:0]  res_tag,
  output logic [1:0]  res_peak_valid,
  output logic [9:0]  res_peak0,
  output logic [9:0]  res_peak1
);

endmodule
