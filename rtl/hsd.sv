// Nisava-HSD top: divider, sequencer, four lanes, merge, calibration and result port
module hsd (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [11:0] tap0_data,
  input  logic        tap0_valid,
  input  logic        tap0_sof,
  input  logic [11:0] tap1_data,
  input  logic        tap1_valid,
  input  logic        tap1_sof,
  input  logic [11:0] tap2_data,
  input  logic        tap2_valid,
  input  logic        tap2_sof,
  input  logic [11:0] tap3_data,
  input  logic        tap3_valid,
  input  logic        tap3_sof,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        out_clk,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
