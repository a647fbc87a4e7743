// Four-state run: no control output of hsd may be X or Z once reset has been applied, and no reset moves the
// configuration bus or the calibration macro pins between clock edges
`timescale 1ns/1ps

module hsd_xprop_tb;

  localparam realtime CORE_HALF_PERIOD = 4.31;
  localparam realtime HCLK_HALF_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 110.0;
  localparam int STREAM_CYCLES = 3600;
  localparam int ROWS_PER_FRAME = 16;
  localparam int AHB_TIMEOUT = 100;
  localparam int MAX_REPORTS = 20;

  localparam logic [12:0] ID = 13'h000;
  localparam logic [12:0] CTRL = 13'h004;
  localparam logic [12:0] STATUS = 13'h008;
  localparam logic [12:0] IRQ_MASK = 13'h00C;
  localparam logic [12:0] FRAME = 13'h010;
  localparam logic [12:0] DARK_0_0 = 13'h100;
  localparam logic [12:0] GAIN_1_3 = 13'h1CC;
  localparam logic [12:0] CAL_5 = 13'h1014;

  localparam logic [2:0] WORD = 3'b010;
  localparam logic [2:0] BYTE = 3'b000;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  logic [11:0] tap_data [4] = '{12'd0, 12'd0, 12'd0, 12'd0};
  logic [3:0] tap_valid = 4'b0;
  logic [3:0] tap_sof = 4'b0;

  logic hsel = 1'b0;
  logic [12:0] haddr = 13'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = 32'd0;
  wire hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;

  logic out_clk;
  logic [63:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [7:0] scan_out;

  assign hready = hreadyout;

  hsd dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .tap0_data(tap_data[0]),
    .tap0_valid(tap_valid[0]),
    .tap0_sof(tap_sof[0]),
    .tap1_data(tap_data[1]),
    .tap1_valid(tap_valid[1]),
    .tap1_sof(tap_sof[1]),
    .tap2_data(tap_data[2]),
    .tap2_valid(tap_valid[2]),
    .tap2_sof(tap_sof[2]),
    .tap3_data(tap_data[3]),
    .tap3_valid(tap_valid[3]),
    .tap3_sof(tap_sof[3]),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(HCLK_HALF_PERIOD) hclk = ~hclk;

  bit checking = 1'b0;
  int unsigned errors = 0;
  int unsigned transfers = 0;
  int unsigned error_responses = 0;
  int unsigned words = 0;

  task automatic report(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("%t: %s", $realtime, message);
  endtask

  // Control outputs
  wire [4:0] control = {out_valid, hreadyout, hresp, irq, out_clk};

  always @(control or checking) begin
    if (checking && $isunknown(control))
      report($sformatf("out_valid %b hreadyout %b hresp %b irq %b out_clk %b", out_valid, hreadyout, hresp, irq, out_clk));
  end

  always @(posedge out_clk) begin
    if (out_valid === 1'b1 && out_ready)
      words++;
  end

  // Configuration bus and calibration macro pins
  // The lanes take the bus at every clk_core edge and the macros take their pins at clk_qtr edges, so a reset must
  // not move them between edges. In a zero-delay run every legal change falls in the time step of a clk_core
  // rising edge.
  realtime core_rise_time = 0.0;
  int unsigned pin_changes = 0;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  wire [24:0] config_bus = {dut.cfg_valid, dut.cfg_addr, dut.cfg_data};
  wire [53:0] macro_pins = {dut.u_calib.u_cal0.enable, dut.u_calib.u_cal0.write, dut.u_calib.u_cal0.addr,
                            dut.u_calib.u_cal1.addr, dut.u_calib.u_cal0.wdata};

  task automatic check_change(string what);
    pin_changes++;
    if ($realtime != core_rise_time)
      report($sformatf("%s changed %0.3f ns after a clk_core rising edge", what, $realtime - core_rise_time));
  endtask

  always @(config_bus)
    if (checking)
      check_change("configuration bus");

  always @(macro_pins)
    if (checking)
      check_change("calibration macro pins");

  // Single AHB-Lite transfer, started just after an hclk edge
  task automatic ahb_access(bit write, logic [12:0] address, logic [31:0] data, logic [2:0] size, output logic [31:0] read_data, output logic error);
    int waits = 0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < AHB_TIMEOUT) begin
      waits++;
      @(posedge hclk);
    end
    if (waits == AHB_TIMEOUT)
      report($sformatf("no response to the transfer at 0x%h", address));
    read_data = hrdata;
    error = hresp;
    transfers++;
    if (error === 1'b1)
      error_responses++;
    #1;
  endtask

  task automatic ahb_write(logic [12:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_access(1'b1, address, data, WORD, unused, error);
  endtask

  task automatic ahb_read(logic [12:0] address, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, address, 32'd0, WORD, data, error);
  endtask

  task automatic wait_decoder_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[8] !== 1'b0 && polls < AHB_TIMEOUT);
    if (polls == AHB_TIMEOUT)
      report("STATUS.DECODER_RESET stays set");
  endtask

  // Tap stream of 16-row frames (FRAME.BLOCKS = 1), back to back
  bit streaming = 1'b0;
  int unsigned column = 0;
  int unsigned row = 0;

  always @(negedge clk_core) begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_valid[tap] <= streaming;
      tap_sof[tap] <= streaming && row == 0 && column == 0;
      tap_data[tap] <= 12'((column * 7 + row * 13 + tap * 101) % 4096);
    end
    if (streaming) begin
      column <= (column + 1) % 512;
      if (column == 511)
        row <= (row + 1) % ROWS_PER_FRAME;
    end
  end

  initial begin : stimulus
    logic [31:0] data;
    logic error;

    $timeformat(-9, 3, " ns", 0);

    // Both resets
    // out_ready stays low until after the first release. The divided clocks tick before the reset reaches the
    // divider, and with out_ready high they would give a result register that lacks its reset a known value.
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    checking = 1'b1;
    #(20.0);
    hresetn = 1'b1;
    #(52.3);
    rst_n = 1'b1;
    #(100.0);
    out_ready = 1'b1;

    // Configuration
    @(posedge hclk);
    #1;
    ahb_read(ID, data);
    if (data !== 32'h48534401)
      report($sformatf("ID reads 0x%h", data));
    wait_decoder_ready();
    ahb_write(IRQ_MASK, 32'hF);
    ahb_write(DARK_0_0, 32'h010);
    ahb_write(GAIN_1_3, 32'h0200);
    ahb_read(CAL_5, data);
    ahb_write(CAL_5, 32'h12345);
    ahb_write(FRAME, 32'd1);
    ahb_write(CTRL, 32'd1);

    // Traffic, with two accesses that end in ERROR
    repeat (8) @(posedge clk_core);
    streaming = 1'b1;
    ahb_access(1'b0, ID, 32'd0, BYTE, data, error);
    ahb_read(CAL_5, data);
    repeat (STREAM_CYCLES) @(posedge clk_core);

    // rst_n alone in mid-traffic
    #(1.7);
    rst_n = 1'b0;
    #(RESET_LENGTH + 10.0);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    wait_decoder_ready();
    ahb_write(CTRL, 32'd1);
    repeat (200) @(posedge clk_core);

    // hresetn alone in mid-traffic
    @(posedge hclk);
    #3;
    hresetn = 1'b0;
    #(RESET_LENGTH + 10.0);
    hresetn = 1'b1;
    @(posedge hclk);
    #1;
    ahb_read(CTRL, data);
    ahb_write(CTRL, 32'd1);
    repeat (200) @(posedge clk_core);

    // hresetn in each hclk cycle of a coefficient write and of a calibration write
    ahb_write(CTRL, 32'd0);
    for (int cycle = 1; cycle <= 16; cycle++) begin
      wait_decoder_ready();
      fork
        if (cycle <= 8)
          ahb_write(GAIN_1_3, 32'h0100 + cycle);
        else
          ahb_write(CAL_5, 32'h12345 + cycle);
        begin
          repeat ((cycle <= 8) ? cycle : cycle - 8) @(posedge hclk);
          #(3.0 + 2.0 * cycle);
          hresetn = 1'b0;
          #(RESET_LENGTH);
          hresetn = 1'b1;
        end
      join
      @(posedge hclk);
      #1;
    end
    wait_decoder_ready();

    if (errors == 0)
      $display("XPROP PASS: %0d AHB transfers (%0d ERROR), %0d result words, %0d bus and pin changes checked",
               transfers, error_responses, words, pin_changes);
    else begin
      $display("XPROP FAIL: %0d unknown values or bus faults, %0d AHB transfers", errors, transfers);
      $fatal(1);
    end
    $finish;
  end

endmodule
