// Calibration lookup on clk_qtr.
// Macro 0 maps the lower peak and macro 1 the upper one, both read in every
// cycle while the decoder is enabled. A bridge access takes both macros for
// one cycle; writes go to both so that they hold the same curve.
module hsd_calib (
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        enable,

  input  logic        point_valid,
  input  logic        point_first,
  input  logic [1:0]  point_found,
  input  logic [9:0]  point_peak0,
  input  logic [9:0]  point_peak1,

  input  logic        cal_access,
  input  logic        cal_write,
  input  logic [9:0]  cal_addr,
  input  logic [31:0] cal_wdata,
  output logic [31:0] cal_rdata0,
  output logic [31:0] cal_rdata1,

  output logic        height_valid,
  output logic        height_first,
  output logic [1:0]  height_found,
  output logic [19:0] height0,
  output logic [19:0] height1
);

  logic       macro_enable;
  logic       macro_write;
  logic [9:0] addr0;
  logic [9:0] addr1;
  logic       read_valid;
  logic       read_first;
  logic [1:0] read_found;

  // Macro ports
  assign macro_enable = cal_access | enable;
  assign macro_write = cal_access & cal_write;
  assign addr0 = cal_access ? cal_addr : point_peak0;
  assign addr1 = cal_access ? cal_addr : point_peak1;

  hsd_sram_1024x32 u_cal0 (
    .clk(clk_qtr),
    .enable(macro_enable),
    .write(macro_write),
    .addr(addr0),
    .wdata(cal_wdata),
    .rdata(cal_rdata0)
  );

  hsd_sram_1024x32 u_cal1 (
    .clk(clk_qtr),
    .enable(macro_enable),
    .write(macro_write),
    .addr(addr1),
    .wdata(cal_wdata),
    .rdata(cal_rdata1)
  );

  // Read cycle
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_found <= 2'd0;
    end else begin
      read_valid <= point_valid;
      read_first <= point_first;
      read_found <= point_found;
    end
  end

  // Heights
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      height_valid <= 1'b0;
      height_first <= 1'b0;
      height_found <= 2'd0;
      height0 <= 20'd0;
      height1 <= 20'd0;
    end else begin
      height_valid <= read_valid;
      height_first <= read_first;
      height_found <= read_found;
      height0 <= read_found[0] ? cal_rdata0[19:0] : 20'd0;
      height1 <= read_found[1] ? cal_rdata1[19:0] : 20'd0;
    end
  end

endmodule
