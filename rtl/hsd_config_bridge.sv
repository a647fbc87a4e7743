// Clock crossings between the AHB side and the decoder.
// Coefficient writes reach clk_core and calibration accesses reach clk_qtr
// through four-phase request and acknowledge handshakes, with the address
// and data held in hclk registers while the request is high. Status events
// return as toggles. ENABLE crosses into clk_core as a level, run_go, that
// falls at the CTRL write that clears it. The frame settings wait in run
// copies under a four-phase handshake of their own (run_enable and its
// answer), and the decoder takes them at a start, which needs both levels
// high. The run copies change only while that handshake is idle. clk_qtr
// follows the clk_core copy. Every hold register sits behind a clock gate
// that opens only for its own load.
module hsd_config_bridge (
  input  logic             hclk,
  input  logic             link_hclk_rst_n,
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             link_core_rst_n,
  input  logic [3:0]       p,
  input  logic             clk_qtr,
  input  logic             rst_qtr_n,
  input  logic             link_qtr_rst_n,
  input  logic             scan_enable,

  input  logic             ctrl_enable,
  input  logic             enable_set,
  input  logic             enable_clear,
  input  logic             cal_select,
  input  logic [6:0]       frame_blocks,
  input  logic [15:0]      index,
  input  logic [15:0]      peak_min,
  input  logic             coef_request,
  input  logic             cal_request,
  input  logic             access_write,
  input  logic [9:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic             coef_done,
  output logic             cal_done,
  output logic [31:0]      cal_rdata,
  output logic             decoder_reset,
  output logic [3:0]       status_event,

  output logic             core_enable,
  output logic [6:0]       core_blocks,
  output logic [15:0]      core_peak_min,
  output logic [3:0]       cfg_valid,
  output logic [4:0]       cfg_addr,
  output logic [15:0]      cfg_data,
  input  logic             skew_event,
  input  logic             sof_event,

  output logic             qtr_enable,
  output logic [15:0]      qtr_index,
  output logic             cal_access,
  output logic             cal_write,
  output logic [9:0]       cal_addr,
  output logic [31:0]      cal_wdata,
  input  logic [31:0]      cal_rdata0,
  input  logic [31:0]      cal_rdata1,
  input  logic             tag_event,
  input  logic             overflow_event
);

  logic [9:0]  hold_addr;
  logic [31:0] hold_data;
  logic        hold_write;
  logic        hold_select;
  logic        coef_start;
  logic        cal_start;
  logic        hold_clk;
  logic        read_clk;
  logic        coef_req;
  logic        cal_req;
  logic        coef_ack_seen;
  logic        cal_ack_seen;
  logic        core_alive;
  logic        qtr_alive;
  logic        core_alive_seen;
  logic        qtr_alive_seen;

  logic        enable_next;
  logic        run_free;
  logic        run_load;
  logic        run_pending;
  logic        run_enable;
  logic        run_go;
  logic        stage_clk;
  logic        run_clk;
  logic [6:0]  stage_blocks;
  logic [15:0] stage_index;
  logic [15:0] stage_peak_min;
  logic [6:0]  run_blocks;
  logic [15:0] run_index;
  logic [15:0] run_peak_min;
  logic        enable_ack;
  logic        enable_ack_seen;

  logic        core_enable_seen;
  logic        core_go_seen;
  logic        core_enable_next;
  logic        core_start;
  logic        settings_clk;
  logic        cfg_clk;
  logic [1:0]  stopped_periods;
  logic        drained;
  logic        coef_req_seen;
  logic        coef_ack;
  logic        coef_take;
  logic [1:0]  coef_lane;
  logic        skew_toggle;
  logic        sof_toggle;
  logic [1:0]  sof_hold;

  logic        cal_req_seen;
  logic        cal_ack;
  logic        cal_capture;
  logic        cal_serve;
  logic        qtr_index_clk;
  logic        access_clk;
  logic        capture_clk;
  logic        cal_select_qtr;
  logic [31:0] cal_rdata_qtr;
  logic        tag_toggle;
  logic        overflow_toggle;

  logic [3:0]  event_toggle;
  logic [3:0]  event_seen;
  logic [3:0]  event_seen_last;

  // hclk end: frame settings
  // The run copies change only while run_enable is low and the decoder has
  // answered that it sees it low, so the decoder never takes them while they
  // change. A CTRL write that sets ENABLE loads them at once, and raises
  // run_go and run_enable, when that handshake is idle. Otherwise the
  // settings wait in the staging copy, and run_enable first falls once the
  // decoder has answered its rise. run_go falls at the write that clears
  // ENABLE, whatever the state of the handshake, so the decoder stops at
  // once, and it rises only with a load, so no start takes older settings
  // than those of the last set.
  assign enable_next = (ctrl_enable & ~enable_clear) | enable_set;
  assign run_free = ~run_enable & ~enable_ack_seen;
  assign run_load = run_free & (enable_set | (run_pending & enable_next));

  hsd_clock_gate u_gate_stage (
    .clk(hclk),
    .enable(enable_set & ~run_free),
    .test_enable(scan_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_blocks <= frame_blocks;
    stage_index <= index;
    stage_peak_min <= peak_min;
  end

  hsd_clock_gate u_gate_run (
    .clk(hclk),
    .enable(run_load),
    .test_enable(scan_enable),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_blocks <= enable_set ? frame_blocks : stage_blocks;
    run_index <= enable_set ? index : stage_index;
    run_peak_min <= enable_set ? peak_min : stage_peak_min;
  end

  always_ff @(posedge hclk or negedge link_hclk_rst_n) begin
    if (!link_hclk_rst_n) begin
      run_go <= 1'b0;
      run_enable <= 1'b0;
      run_pending <= 1'b0;
    end else begin
      if (run_load) begin
        run_go <= 1'b1;
      end else if (!enable_next) begin
        run_go <= 1'b0;
      end
      if (run_load) begin
        run_enable <= 1'b1;
      end else if (enable_ack_seen && (!enable_next || run_pending)) begin
        run_enable <= 1'b0;
      end
      if (enable_set && !run_free) begin
        run_pending <= 1'b1;
      end else if (run_load || !enable_next) begin
        run_pending <= 1'b0;
      end
    end
  end

  hsd_sync u_sync_enable_ack (
    .clk(hclk),
    .rst_n(link_hclk_rst_n),
    .d(enable_ack),
    .q(enable_ack_seen)
  );

  // hclk end: access handshakes
  assign coef_start = coef_request & ~coef_req & ~coef_ack_seen;
  assign cal_start = cal_request & ~cal_req & ~cal_ack_seen;

  hsd_clock_gate u_gate_hold (
    .clk(hclk),
    .enable(coef_start | cal_start),
    .test_enable(scan_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= access_addr;
    hold_data <= access_wdata;
    hold_write <= access_write;
    hold_select <= cal_select;
  end

  always_ff @(posedge hclk or negedge link_hclk_rst_n) begin
    if (!link_hclk_rst_n) begin
      coef_req <= 1'b0;
      cal_req <= 1'b0;
    end else begin
      if (coef_start) begin
        coef_req <= 1'b1;
      end else if (coef_ack_seen) begin
        coef_req <= 1'b0;
      end
      if (cal_start) begin
        cal_req <= 1'b1;
      end else if (cal_ack_seen) begin
        cal_req <= 1'b0;
      end
    end
  end

  assign coef_done = coef_req & coef_ack_seen;
  assign cal_done = cal_req & cal_ack_seen;

  // The qtr side holds its read data while its acknowledge is high.
  hsd_clock_gate u_gate_read (
    .clk(hclk),
    .enable(cal_done),
    .test_enable(scan_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    cal_rdata <= cal_rdata_qtr;
  end

  hsd_sync u_sync_coef_ack (
    .clk(hclk),
    .rst_n(link_hclk_rst_n),
    .d(coef_ack),
    .q(coef_ack_seen)
  );

  hsd_sync u_sync_cal_ack (
    .clk(hclk),
    .rst_n(link_hclk_rst_n),
    .d(cal_ack),
    .q(cal_ack_seen)
  );

  // Far side availability
  hsd_sync u_sync_core_alive (
    .clk(hclk),
    .rst_n(link_hclk_rst_n),
    .d(core_alive),
    .q(core_alive_seen)
  );

  hsd_sync u_sync_qtr_alive (
    .clk(hclk),
    .rst_n(link_hclk_rst_n),
    .d(qtr_alive),
    .q(qtr_alive_seen)
  );

  assign decoder_reset = ~(core_alive_seen & qtr_alive_seen);

  // Status events into hclk
  assign event_toggle = {overflow_toggle, tag_toggle, sof_toggle, skew_toggle};

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_event
    hsd_sync u_sync_event (
      .clk(hclk),
      .rst_n(link_hclk_rst_n),
      .d(event_toggle[bit_index]),
      .q(event_seen[bit_index])
    );
  end

  always_ff @(posedge hclk or negedge link_hclk_rst_n) begin
    if (!link_hclk_rst_n) begin
      event_seen_last <= 4'd0;
    end else begin
      event_seen_last <= event_seen;
    end
  end

  assign status_event = event_seen ^ event_seen_last;

  // clk_core end: enable and frame settings
  hsd_sync u_sync_core_go (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(run_go),
    .q(core_go_seen)
  );

  hsd_sync u_sync_core_enable (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(run_enable),
    .q(core_enable_seen)
  );

  // The answer follows run_enable, and it stays high while the decoder runs,
  // which covers the clk_qtr copy of INDEX one clk_qtr edge after the start.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_ack <= 1'b0;
    end else begin
      enable_ack <= core_enable_seen | core_enable;
    end
  end

  // Start the decoder only at the third p = 15 edge after it stopped. A lane
  // result loaded just before the stop reaches the FIFO gate up to 32 cycles
  // later, and a short ENABLE low must still drop it.
  assign drained = (stopped_periods == 2'd2) & (p == 4'd15);
  assign core_enable_next = core_go_seen & core_enable_seen & (core_enable | drained);
  assign core_start = core_enable_next & ~core_enable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_enable <= 1'b0;
      stopped_periods <= 2'd0;
    end else begin
      core_enable <= core_enable_next;
      if (core_enable) begin
        stopped_periods <= 2'd0;
      end else if (p == 4'd15 && stopped_periods != 2'd2) begin
        stopped_periods <= stopped_periods + 2'd1;
      end
    end
  end

  hsd_clock_gate u_gate_settings (
    .clk(clk_core),
    .enable(core_start),
    .test_enable(scan_enable),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_blocks <= 7'd96;
      core_peak_min <= 16'd0;
    end else begin
      core_blocks <= run_blocks;
      core_peak_min <= run_peak_min;
    end
  end

  // clk_core end: coefficient handshake
  hsd_sync u_sync_coef_req (
    .clk(clk_core),
    .rst_n(link_core_rst_n),
    .d(coef_req),
    .q(coef_req_seen)
  );

  assign coef_take = coef_req_seen & ~coef_ack;
  assign coef_lane = hold_addr[6:5] + 2'd2;

  always_ff @(posedge clk_core or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      core_alive <= 1'b0;
      coef_ack <= 1'b0;
      cfg_valid <= 4'd0;
    end else begin
      core_alive <= 1'b1;
      coef_ack <= coef_req_seen;
      cfg_valid <= coef_take ? 4'b0001 << coef_lane : 4'd0;
    end
  end

  hsd_clock_gate u_gate_cfg (
    .clk(clk_core),
    .enable(coef_take),
    .test_enable(scan_enable),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      cfg_addr <= 5'd0;
      cfg_data <= 16'd0;
    end else begin
      cfg_addr <= hold_addr[4:0];
      cfg_data <= hold_data[15:0];
    end
  end

  // clk_core end: status toggles
  // SOF_ERR pulses of different lanes can come in consecutive cycles. Later
  // ones within four cycles are merged into the toggle already sent, so that
  // every toggle level lasts long enough for hclk to sample it.
  always_ff @(posedge clk_core or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      skew_toggle <= 1'b0;
      sof_toggle <= 1'b0;
      sof_hold <= 2'd0;
    end else begin
      if (skew_event) begin
        skew_toggle <= ~skew_toggle;
      end
      if (sof_event && sof_hold == 2'd0) begin
        sof_toggle <= ~sof_toggle;
        sof_hold <= 2'd3;
      end else if (sof_hold != 2'd0) begin
        sof_hold <= sof_hold - 2'd1;
      end
    end
  end

  // clk_qtr end: enable and index
  // The clk_core copy crosses with a single-cycle check, since both clocks
  // come from one divider.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      qtr_enable <= 1'b0;
    end else begin
      qtr_enable <= core_enable;
    end
  end

  hsd_clock_gate u_gate_qtr_index (
    .clk(clk_qtr),
    .enable(core_enable & ~qtr_enable),
    .test_enable(scan_enable),
    .gated_clk(qtr_index_clk)
  );

  always_ff @(posedge qtr_index_clk or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      qtr_index <= 16'h1000;
    end else begin
      qtr_index <= run_index;
    end
  end

  // clk_qtr end: calibration handshake
  // The macros are the decoder's while it runs, so a request waits until
  // this side has stopped.
  hsd_sync u_sync_cal_req (
    .clk(clk_qtr),
    .rst_n(link_qtr_rst_n),
    .d(cal_req),
    .q(cal_req_seen)
  );

  assign cal_serve = cal_req_seen & ~cal_ack & ~cal_access & ~cal_capture & ~qtr_enable;

  always_ff @(posedge clk_qtr or negedge link_qtr_rst_n) begin
    if (!link_qtr_rst_n) begin
      qtr_alive <= 1'b0;
      cal_access <= 1'b0;
      cal_capture <= 1'b0;
      cal_ack <= 1'b0;
    end else begin
      qtr_alive <= 1'b1;
      cal_access <= cal_serve;
      cal_capture <= cal_access;
      cal_ack <= cal_capture | (cal_ack & cal_req_seen);
    end
  end

  hsd_clock_gate u_gate_access (
    .clk(clk_qtr),
    .enable(cal_serve),
    .test_enable(scan_enable),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    cal_write <= hold_write;
    cal_addr <= hold_addr[9:0];
    cal_wdata <= hold_data;
    cal_select_qtr <= hold_select;
  end

  hsd_clock_gate u_gate_capture (
    .clk(clk_qtr),
    .enable(cal_capture),
    .test_enable(scan_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cal_rdata_qtr <= cal_select_qtr ? cal_rdata1 : cal_rdata0;
  end

  // clk_qtr end: status toggles
  always_ff @(posedge clk_qtr or negedge link_qtr_rst_n) begin
    if (!link_qtr_rst_n) begin
      tag_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (tag_event) begin
        tag_toggle <= ~tag_toggle;
      end
      if (overflow_event) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

endmodule
