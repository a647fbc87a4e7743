// AHB-Lite slave and register file on hclk.
// Registers of this domain answer with no wait state. Coefficient writes and
// calibration accesses are handed to the bridge and hold the data phase with
// hreadyout low until the far side has answered, or end with ERROR when the
// far side is in reset. Every register of the map has a clock gate that
// opens for a write to its own address, since only word writes are served.
module hsd_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        link_hclk_rst_n,
  input  logic        scan_enable,

  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        ctrl_enable,
  output logic        enable_set,
  output logic        enable_clear,
  output logic        cal_select,
  output logic [6:0]  frame_blocks,
  output logic [15:0] index,
  output logic [15:0] peak_min,

  output logic        coef_request,
  output logic        cal_request,
  output logic        access_write,
  output logic [10:0] access_addr,
  input  logic        coef_done,
  input  logic        cal_done,
  input  logic [31:0] cal_rdata,
  input  logic        decoder_reset,
  input  logic [3:0]  status_event
);

  localparam logic [31:0] BlockId = 32'h4853_4401;

  localparam logic [10:0] AddrId = 11'h000;
  localparam logic [10:0] AddrCtrl = 11'h001;
  localparam logic [10:0] AddrStatus = 11'h002;
  localparam logic [10:0] AddrIrqMask = 11'h003;
  localparam logic [10:0] AddrFrame = 11'h004;
  localparam logic [10:0] AddrIndex = 11'h005;
  localparam logic [10:0] AddrPeakMin = 11'h006;

  // State bits are {hresp, !hreadyout}.
  typedef enum logic [1:0] {
    Idle       = 2'b00,
    Wait       = 2'b01,
    ErrorFirst = 2'b11,
    ErrorLast  = 2'b10
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        transfer;
  logic        word;
  logic        coef_space;
  logic        cal_space;
  logic        enable_next;
  logic        refused;
  logic        crosses;
  logic        reg_write;
  logic        coef_access;
  logic        reg_write_pending;
  logic        ctrl_write;
  logic        irq_mask_write;
  logic        frame_write;
  logic        index_write;
  logic        peak_min_write;
  logic        ctrl_clk;
  logic        irq_mask_clk;
  logic        frame_clk;
  logic        index_clk;
  logic        peak_min_clk;
  logic [3:0]  status;
  logic [3:0]  status_clear;
  logic [3:0]  irq_mask;
  logic [31:0] read_value;

  // Address phase decode
  assign transfer = hsel & htrans[1] & hready & ~state[0];
  assign word = hsize == 3'b010;
  // Coefficients of lanes 0 to 3 fill 0x100 to 0x2FC; the words above them are unmapped
  assign coef_space = (haddr[12:10] == 3'd0) & (haddr[9] ^ haddr[8]);
  assign cal_space = haddr[12];

  // A CTRL write in the data phase that ends here decides whether the
  // calibration table is reachable, so the check looks at its new value.
  assign enable_next = ctrl_write ? hwdata[0] : ctrl_enable;

  assign refused = ~word | (coef_space & decoder_reset) | (cal_space & (enable_next | decoder_reset));
  assign crosses = (coef_space & hwrite) | cal_space;
  assign reg_write = hwrite & ~coef_space & ~cal_space;

  // Transfer state
  always_comb begin
    state_next = state;
    case (state)
      Wait: begin
        if (decoder_reset) begin
          state_next = ErrorFirst;
        end else if (coef_done || cal_done) begin
          state_next = Idle;
        end
      end
      ErrorFirst: begin
        state_next = ErrorLast;
      end
      default: begin
        if (!transfer) begin
          state_next = Idle;
        end else if (refused) begin
          state_next = ErrorFirst;
        end else if (crosses) begin
          state_next = Wait;
        end else begin
          state_next = Idle;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= Idle;
      access_addr <= 11'd0;
      access_write <= 1'b0;
      coef_access <= 1'b0;
      reg_write_pending <= 1'b0;
    end else begin
      state <= state_next;
      reg_write_pending <= transfer & ~refused & reg_write;
      if (transfer) begin
        access_addr <= haddr[12:2];
        access_write <= hwrite;
        coef_access <= coef_space;
      end
    end
  end

  assign hreadyout = ~state[0];
  assign hresp = state[1];
  assign coef_request = (state == Wait) & coef_access;
  assign cal_request = (state == Wait) & ~coef_access;

  // Register write decode
  assign ctrl_write = reg_write_pending & (access_addr == AddrCtrl);
  assign irq_mask_write = reg_write_pending & (access_addr == AddrIrqMask);
  assign frame_write = reg_write_pending & (access_addr == AddrFrame);
  assign index_write = reg_write_pending & (access_addr == AddrIndex);
  assign peak_min_write = reg_write_pending & (access_addr == AddrPeakMin);

  hsd_clock_gate u_gate_ctrl (
    .clk(hclk),
    .enable(ctrl_write),
    .test_enable(scan_enable),
    .gated_clk(ctrl_clk)
  );

  hsd_clock_gate u_gate_irq_mask (
    .clk(hclk),
    .enable(irq_mask_write),
    .test_enable(scan_enable),
    .gated_clk(irq_mask_clk)
  );

  hsd_clock_gate u_gate_frame (
    .clk(hclk),
    .enable(frame_write),
    .test_enable(scan_enable),
    .gated_clk(frame_clk)
  );

  hsd_clock_gate u_gate_index (
    .clk(hclk),
    .enable(index_write),
    .test_enable(scan_enable),
    .gated_clk(index_clk)
  );

  hsd_clock_gate u_gate_peak_min (
    .clk(hclk),
    .enable(peak_min_write),
    .test_enable(scan_enable),
    .gated_clk(peak_min_clk)
  );

  // CTRL
  assign enable_set = ctrl_write & hwdata[0] & ~ctrl_enable;
  assign enable_clear = ctrl_write & ~hwdata[0];

  always_ff @(posedge ctrl_clk or negedge link_hclk_rst_n) begin
    if (!link_hclk_rst_n) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= hwdata[0];
    end
  end

  always_ff @(posedge ctrl_clk or negedge hresetn) begin
    if (!hresetn) begin
      cal_select <= 1'b0;
    end else begin
      cal_select <= hwdata[1];
    end
  end

  // IRQ_MASK, FRAME, INDEX and PEAK_MIN
  always_ff @(posedge irq_mask_clk or negedge hresetn) begin
    if (!hresetn) begin
      irq_mask <= 4'd0;
    end else begin
      irq_mask <= hwdata[3:0];
    end
  end

  always_ff @(posedge frame_clk or negedge hresetn) begin
    if (!hresetn) begin
      frame_blocks <= 7'd96;
    end else begin
      frame_blocks <= hwdata[6:0];
    end
  end

  always_ff @(posedge index_clk or negedge hresetn) begin
    if (!hresetn) begin
      index <= 16'h1000;
    end else begin
      index <= hwdata[15:0];
    end
  end

  always_ff @(posedge peak_min_clk or negedge hresetn) begin
    if (!hresetn) begin
      peak_min <= 16'd0;
    end else begin
      peak_min <= hwdata[15:0];
    end
  end

  // Sticky status
  // An event in the cycle of a clear wins, so the bit stays set.
  assign status_clear = (reg_write_pending && access_addr == AddrStatus) ? hwdata[3:0] : 4'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  assign irq = |(status & irq_mask);

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (access_addr[10]) begin
      read_value = cal_rdata;
    end else begin
      case (access_addr)
        AddrId: read_value = BlockId;
        AddrCtrl: read_value = {30'd0, cal_select, ctrl_enable};
        AddrStatus: read_value = {23'd0, decoder_reset, 4'd0, status};
        AddrIrqMask: read_value = {28'd0, irq_mask};
        AddrFrame: read_value = {25'd0, frame_blocks};
        AddrIndex: read_value = {16'd0, index};
        AddrPeakMin: read_value = {16'd0, peak_min};
        default: read_value = 32'd0;
      endcase
    end
  end

  assign hrdata = (state == Idle) ? read_value : 32'd0;

endmodule
