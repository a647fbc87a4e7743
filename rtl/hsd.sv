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

  logic            clk_core_gated;
  logic            clk_half;
  logic            clk_qtr;
  logic [3:0]      p;
  logic            rst_core_n;
  logic            rst_half_n;
  logic            rst_qtr_n;
  logic            link_core_rst_n;
  logic            link_qtr_rst_n;
  logic            link_hclk_rst_n;

  logic            ctrl_enable;

  logic            enable_set;
  logic            enable_clear;
  logic            cal_select;
  logic [6:0]      frame_blocks;
  logic [15:0]     index;
  logic [15:0]     peak_min;
  logic            coef_request;
  logic            cal_request;
  logic            access_write;
  logic [10:0]     access_addr;
  logic            coef_done;
  logic            cal_done;
  logic [31:0]     cal_rdata;
  logic            decoder_reset;
  logic [3:0]      status_event;

  logic            core_enable;
  logic [6:0]      core_blocks;
  logic [15:0]     core_peak_min;
  logic [3:0]      cfg_valid;
  logic [4:0]      cfg_addr;
  logic [15:0]     cfg_data;
  logic            seq_start;
  logic            seq_first;
  logic            skew_event;
  logic            sof_event;

  logic [3:0]      lane_sof;
  logic [3:0]      lane_strip_done;
  logic [3:0]      lane_sof_err;
  logic [2:0]      link_valid;
  logic [2:0][3:0] link_addr;
  logic [2:0][63:0] link_data;
  logic [3:0]      res_valid;
  logic [3:0]      res_first;
  logic [3:0][1:0] res_tag;
  logic [3:0][1:0] res_peak_valid;
  logic [3:0][9:0] res_peak0;
  logic [3:0][9:0] res_peak1;

  logic            qtr_enable;
  logic [15:0]     qtr_index;
  logic            cal_access;
  logic            cal_write;
  logic [9:0]      cal_addr;
  logic [31:0]     cal_wdata;
  logic [31:0]     cal_rdata0;
  logic [31:0]     cal_rdata1;
  logic            tag_event;
  logic            overflow_event;

  logic            point_valid;
  logic            point_first;
  logic [1:0]      point_found;
  logic [9:0]      point_peak0;
  logic [9:0]      point_peak1;
  logic            height_valid;
  logic            height_first;
  logic [1:0]      height_found;
  logic [19:0]     height0;
  logic [19:0]     height1;
  logic            word_valid;
  logic [63:0]     word;
  logic            fifo_read;
  logic            fifo_empty;
  logic [63:0]     fifo_rdata;

  // Clocks and resets
  // The phase check watches u_clocks.u_gate_core, u_gate_half and u_gate_qtr
  // by name in RTL and netlist, so these instance names must not change.
  hsd_clocks u_clocks (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .clk_core_gated(clk_core_gated),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .p(p),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .link_core_rst_n(link_core_rst_n),
    .link_qtr_rst_n(link_qtr_rst_n),
    .link_hclk_rst_n(link_hclk_rst_n)
  );

  assign out_clk = clk_half;

  // Bus side
  hsd_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .link_hclk_rst_n(link_hclk_rst_n),
    .scan_enable(scan_enable),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .ctrl_enable(ctrl_enable),
    .enable_set(enable_set),
    .enable_clear(enable_clear),
    .cal_select(cal_select),
    .frame_blocks(frame_blocks),
    .index(index),
    .peak_min(peak_min),
    .coef_request(coef_request),
    .cal_request(cal_request),
    .access_write(access_write),
    .access_addr(access_addr),
    .coef_done(coef_done),
    .cal_done(cal_done),
    .cal_rdata(cal_rdata),
    .decoder_reset(decoder_reset),
    .status_event(status_event)
  );

  hsd_config_bridge u_bridge (
    .hclk(hclk),
    .link_hclk_rst_n(link_hclk_rst_n),
    .clk_core(clk_core_gated),
    .rst_core_n(rst_core_n),
    .link_core_rst_n(link_core_rst_n),
    .p(p),
    .clk_qtr(clk_qtr),
    .rst_qtr_n(rst_qtr_n),
    .link_qtr_rst_n(link_qtr_rst_n),
    .scan_enable(scan_enable),
    .ctrl_enable(ctrl_enable),
    .enable_set(enable_set),
    .enable_clear(enable_clear),
    .cal_select(cal_select),
    .frame_blocks(frame_blocks),
    .index(index),
    .peak_min(peak_min),
    .coef_request(coef_request),
    .cal_request(cal_request),
    .access_write(access_write),
    .access_addr(access_addr[9:0]),
    .access_wdata(hwdata),
    .coef_done(coef_done),
    .cal_done(cal_done),
    .cal_rdata(cal_rdata),
    .decoder_reset(decoder_reset),
    .status_event(status_event),
    .core_enable(core_enable),
    .core_blocks(core_blocks),
    .core_peak_min(core_peak_min),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .skew_event(skew_event),
    .sof_event(sof_event),
    .qtr_enable(qtr_enable),
    .qtr_index(qtr_index),
    .cal_access(cal_access),
    .cal_write(cal_write),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .cal_rdata0(cal_rdata0),
    .cal_rdata1(cal_rdata1),
    .tag_event(tag_event),
    .overflow_event(overflow_event)
  );

  // Strip sequencing
  hsd_sequencer u_sequencer (
    .clk_core(clk_core_gated),
    .rst_core_n(rst_core_n),
    .p(p),
    .enable(core_enable),
    .blocks(core_blocks),
    .lane_sof(lane_sof),
    .lane_strip_done(lane_strip_done),
    .lane_sof_err(lane_sof_err),
    .seq_start(seq_start),
    .seq_first(seq_first),
    .skew_event(skew_event),
    .sof_event(sof_event)
  );

  // Lane scan chains
  // Each lane's four chains run in series on top chain k. The flow puts a lockup latch between chains 1 and 2,
  // where the chain moves from the lane's clk_core tree to its clk_half tree.
  logic [3:0] lane0_scan_in;
  logic [3:0] lane0_scan_out;
  logic [3:0] lane1_scan_in;
  logic [3:0] lane1_scan_out;
  logic [3:0] lane2_scan_in;
  logic [3:0] lane2_scan_out;
  logic [3:0] lane3_scan_in;
  logic [3:0] lane3_scan_out;

  assign lane0_scan_in = {lane0_scan_out[2:0], scan_in[0]};
  assign lane1_scan_in = {lane1_scan_out[2:0], scan_in[1]};
  assign lane2_scan_in = {lane2_scan_out[2:0], scan_in[2]};
  assign lane3_scan_in = {lane3_scan_out[2:0], scan_in[3]};

  // Lanes, west to east
  hsd_lane u_lane0 (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(lane0_scan_in),
    .scan_out(lane0_scan_out),
    .tap_data(tap0_data),
    .tap_valid(tap0_valid),
    .tap_sof(tap0_sof),
    .cfg_enable(core_enable),
    .cfg_blocks(core_blocks),
    .cfg_peak_min(core_peak_min),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .seq_start(seq_start),
    .seq_first(seq_first),
    .stat_sof(lane_sof[0]),
    .stat_strip_done(lane_strip_done[0]),
    .stat_sof_err(lane_sof_err[0]),
    .edge_west(1'b0),
    .edge_in_valid(1'b0),
    .edge_in_addr(4'd0),
    .edge_in_data(64'd0),
    .edge_out_valid(link_valid[0]),
    .edge_out_addr(link_addr[0]),
    .edge_out_data(link_data[0]),
    .res_valid(res_valid[0]),
    .res_first(res_first[0]),
    .res_tag(res_tag[0]),
    .res_peak_valid(res_peak_valid[0]),
    .res_peak0(res_peak0[0]),
    .res_peak1(res_peak1[0])
  );

  hsd_lane u_lane1 (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(lane1_scan_in),
    .scan_out(lane1_scan_out),
    .tap_data(tap1_data),
    .tap_valid(tap1_valid),
    .tap_sof(tap1_sof),
    .cfg_enable(core_enable),
    .cfg_blocks(core_blocks),
    .cfg_peak_min(core_peak_min),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .seq_start(seq_start),
    .seq_first(seq_first),
    .stat_sof(lane_sof[1]),
    .stat_strip_done(lane_strip_done[1]),
    .stat_sof_err(lane_sof_err[1]),
    .edge_west(1'b1),
    .edge_in_valid(link_valid[0]),
    .edge_in_addr(link_addr[0]),
    .edge_in_data(link_data[0]),
    .edge_out_valid(link_valid[1]),
    .edge_out_addr(link_addr[1]),
    .edge_out_data(link_data[1]),
    .res_valid(res_valid[1]),
    .res_first(res_first[1]),
    .res_tag(res_tag[1]),
    .res_peak_valid(res_peak_valid[1]),
    .res_peak0(res_peak0[1]),
    .res_peak1(res_peak1[1])
  );

  hsd_lane u_lane2 (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(lane2_scan_in),
    .scan_out(lane2_scan_out),
    .tap_data(tap2_data),
    .tap_valid(tap2_valid),
    .tap_sof(tap2_sof),
    .cfg_enable(core_enable),
    .cfg_blocks(core_blocks),
    .cfg_peak_min(core_peak_min),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .seq_start(seq_start),
    .seq_first(seq_first),
    .stat_sof(lane_sof[2]),
    .stat_strip_done(lane_strip_done[2]),
    .stat_sof_err(lane_sof_err[2]),
    .edge_west(1'b1),
    .edge_in_valid(link_valid[1]),
    .edge_in_addr(link_addr[1]),
    .edge_in_data(link_data[1]),
    .edge_out_valid(link_valid[2]),
    .edge_out_addr(link_addr[2]),
    .edge_out_data(link_data[2]),
    .res_valid(res_valid[2]),
    .res_first(res_first[2]),
    .res_tag(res_tag[2]),
    .res_peak_valid(res_peak_valid[2]),
    .res_peak0(res_peak0[2]),
    .res_peak1(res_peak1[2])
  );

  hsd_lane u_lane3 (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(lane3_scan_in),
    .scan_out(lane3_scan_out),
    .tap_data(tap3_data),
    .tap_valid(tap3_valid),
    .tap_sof(tap3_sof),
    .cfg_enable(core_enable),
    .cfg_blocks(core_blocks),
    .cfg_peak_min(core_peak_min),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .seq_start(seq_start),
    .seq_first(seq_first),
    .stat_sof(lane_sof[3]),
    .stat_strip_done(lane_strip_done[3]),
    .stat_sof_err(lane_sof_err[3]),
    .edge_west(1'b1),
    .edge_in_valid(link_valid[2]),
    .edge_in_addr(link_addr[2]),
    .edge_in_data(link_data[2]),
    .edge_out_valid(),
    .edge_out_addr(),
    .edge_out_data(),
    .res_valid(res_valid[3]),
    .res_first(res_first[3]),
    .res_tag(res_tag[3]),
    .res_peak_valid(res_peak_valid[3]),
    .res_peak0(res_peak0[3]),
    .res_peak1(res_peak1[3])
  );

  // Merge, calibration and thickness
  hsd_merge u_merge (
    .clk_qtr(clk_qtr),
    .rst_qtr_n(rst_qtr_n),
    .enable(qtr_enable),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_tag(res_tag),
    .res_peak_valid(res_peak_valid),
    .res_peak0(res_peak0),
    .res_peak1(res_peak1),
    .point_valid(point_valid),
    .point_first(point_first),
    .point_found(point_found),
    .point_peak0(point_peak0),
    .point_peak1(point_peak1),
    .tag_event(tag_event)
  );

  hsd_calib u_calib (
    .clk_qtr(clk_qtr),
    .rst_qtr_n(rst_qtr_n),
    .enable(qtr_enable),
    .point_valid(point_valid),
    .point_first(point_first),
    .point_found(point_found),
    .point_peak0(point_peak0),
    .point_peak1(point_peak1),
    .cal_access(cal_access),
    .cal_write(cal_write),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .cal_rdata0(cal_rdata0),
    .cal_rdata1(cal_rdata1),
    .height_valid(height_valid),
    .height_first(height_first),
    .height_found(height_found),
    .height0(height0),
    .height1(height1)
  );

  hsd_thickness u_thickness (
    .clk_qtr(clk_qtr),
    .rst_qtr_n(rst_qtr_n),
    .index(qtr_index),
    .height_valid(height_valid),
    .height_first(height_first),
    .height_found(height_found),
    .height0(height0),
    .height1(height1),
    .word_valid(word_valid),
    .word(word)
  );

  // Result stream
  // Points still in the pipeline when ENABLE falls are dropped here, and the
  // FIFO drains.
  hsd_out_fifo u_out_fifo (
    .clk_qtr(clk_qtr),
    .rst_qtr_n(rst_qtr_n),
    .scan_enable(scan_enable),
    .write(word_valid & qtr_enable),
    .wdata(word),
    .overflow_event(overflow_event),
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .read(fifo_read),
    .empty(fifo_empty),
    .rdata(fifo_rdata)
  );

  hsd_out u_out (
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .fifo_empty(fifo_empty),
    .fifo_rdata(fifo_rdata),
    .fifo_read(fifo_read),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  // The top's own chains 4 to 7 are stitched after placement.
  assign scan_out[3:0] = {lane3_scan_out[3], lane2_scan_out[3], lane1_scan_out[3], lane0_scan_out[3]};
  assign scan_out[7:4] = 4'd0;

endmodule
