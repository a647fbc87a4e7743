// Lane seam testbench of hsd: the edge ring scene, and the lanes' lockstep with the divider bypassed
`timescale 1ns/1ps

module hsd_seam_tb;

  localparam int UNIT_CYCLES = 8192;
  localparam int BLOCKS_MAX = 4;
  localparam int SCENE_WORDS = 2048 * BLOCKS_MAX;
  localparam int CAPTURE_WORDS_MIN = 64;
  localparam int ERROR_LIMIT = 12;

  localparam int ADDRESS_CTRL = 'h004;
  localparam int ADDRESS_STATUS = 'h008;
  localparam int ADDRESS_IRQ_MASK = 'h00C;
  localparam int ADDRESS_FRAME = 'h010;
  localparam int ADDRESS_INDEX = 'h014;
  localparam int ADDRESS_PEAK_MIN = 'h018;
  localparam int ADDRESS_CAL = 'h1000;
  localparam logic [31:0] DECODER_RESET = 32'h100;
  localparam logic [31:0] TAG_ERR = 32'h4;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Ports of the design
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic [11:0] tap_data [4];
  logic        tap_valid [4];
  logic        tap_sof [4];
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire         out_clk;
  wire  [63:0] out_data;
  wire         out_valid;
  logic        out_ready = 1'b1;
  logic        test_mode = 1'b0;
  wire  [7:0]  scan_out;

  hsd dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .tap0_data  (tap_data[0]),
    .tap0_valid (tap_valid[0]),
    .tap0_sof   (tap_sof[0]),
    .tap1_data  (tap_data[1]),
    .tap1_valid (tap_valid[1]),
    .tap1_sof   (tap_sof[1]),
    .tap2_data  (tap_data[2]),
    .tap2_valid (tap_valid[2]),
    .tap2_sof   (tap_sof[2]),
    .tap3_data  (tap_data[3]),
    .tap3_valid (tap_valid[3]),
    .tap3_sof   (tap_sof[3]),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .test_mode  (test_mode),
    .scan_enable(1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Test data
  logic [47:0] pixels [BLOCKS_MAX * UNIT_CYCLES];
  logic [63:0] expected [SCENE_WORDS];
  logic [15:0] coefficients [128];
  logic [39:0] scene_config [1];
  logic [47:0] calibration_list [1025];

  real   period_ns = 8.62;
  string test_name = "edge_ring";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.62;
    #0.5;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  longint core_count = 0;

  always @(posedge clk_core)
    core_count = core_count + 1;

  // Taps, each streaming its stripe of the frame from its own start edge
  int     tap_pixels = 0;
  longint tap_start [4] = '{default: -1};
  int     tap_position [4] = '{default: 0};

  initial begin
    for (int k = 0; k < 4; k++) begin
      tap_data[k] = '0;
      tap_valid[k] = 1'b0;
      tap_sof[k] = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (tap_start[k] >= 0 && core_count + 1 >= tap_start[k] && tap_position[k] < tap_pixels) begin
        tap_data[k] = pixels[tap_position[k]][12 * k +: 12];
        tap_valid[k] = 1'b1;
        tap_sof[k] = (tap_position[k] == 0);
        tap_position[k]++;
      end else begin
        tap_data[k] = 12'($urandom);
        tap_valid[k] = 1'b0;
        tap_sof[k] = 1'b0;
      end
    end
  end

  task automatic stream_frame(int blocks, int offsets [4]);
    tap_pixels = blocks * UNIT_CYCLES;
    for (int k = 0; k < 4; k++) begin
      tap_position[k] = 0;
      tap_start[k] = core_count + 40 + offsets[k];
    end
  endtask

  function automatic bit taps_done();
    for (int k = 0; k < 4; k++)
      if (tap_position[k] < tap_pixels)
        return 1'b0;
    return 1'b1;
  endfunction

  // out_ready stalls within the guarantee: low for 1 to 28 cycles, then high for at least as long
  int ready_low_left = 0;
  int ready_high_left = 0;

  always @(negedge out_clk) begin
    if (ready_low_left > 0) begin
      out_ready <= 1'b0;
      ready_low_left--;
    end else if (ready_high_left > 0) begin
      out_ready <= 1'b1;
      ready_high_left--;
    end else if ($urandom_range(0, 3) == 0) begin
      ready_low_left = $urandom_range(1, 28);
      ready_high_left = ready_low_left + $urandom_range(0, 12);
      out_ready <= 1'b0;
      ready_low_left--;
    end else begin
      out_ready <= 1'b1;
    end
  end

  // Result checker
  bit check_words = 1'b0;
  int words_taken = 0;
  int seam_words = 0;
  int expected_words = 0;

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (first %0d valid %0d%0d clipped %0d h0 %05h h1 %05h t %05h)", word, word[63],
                     word[62], word[61], word[60], word[59:40], word[39:20], word[19:0]);
  endfunction

  function automatic void take_word(logic [63:0] word);
    int column;
    if (check_words) begin
      column = 128 * (words_taken % 4) + (words_taken % 512) / 4;
      if (words_taken >= expected_words)
        fail($sformatf("unexpected result word %s", describe(word)));
      else if (word !== expected[words_taken])
        fail($sformatf("point row %0d column %0d: expected %s, got %s", words_taken / 512, column,
                       describe(expected[words_taken]), describe(word)));
      else if (column == 128 || column == 256 || column == 384)
        seam_words++;
    end
    words_taken++;
  endfunction

  always @(posedge out_clk)
    if (out_valid && out_ready)
      take_word(out_data);

  // AHB-Lite master, driven at the falling edge of hclk
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 13'($urandom);
    hwrite = 1'b0;
    hsize = SIZE_WORD;
  endtask

  task automatic bus_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 13'(address);
    hwrite = write;
    hsize = SIZE_WORD;

    // Data phase
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : 32'($urandom);
    waits = 0;
    while (!hreadyout && waits < 400) begin
      waits++;
      @(negedge hclk);
    end
    if (!hreadyout)
      fail($sformatf("no response at %03h", address));
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic bus_write(int address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bus_access(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("write %08h to %03h answered ERROR", data, address));
  endtask

  task automatic bus_read(int address, output logic [31:0] data);
    bit error;
    bus_access(1'b0, address, 0, data, error);
    if (error)
      fail($sformatf("read of %03h answered ERROR", address));
  endtask

  task automatic wait_decoder_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      bus_read(ADDRESS_STATUS, status);
      polls++;
    end while ((status & DECODER_RESET) != 0 && polls < 100);
    if ((status & DECODER_RESET) != 0)
      fail("STATUS.DECODER_RESET stays set");
  endtask

  // Calibration entries that the scene's results read
  task automatic load_calibration();
    int count;
    count = 0;
    while (count < 1024 && calibration_list[count][47:32] != 16'hFFFF) begin
      bus_write(ADDRESS_CAL + 4 * int'(calibration_list[count][41:32]), calibration_list[count][31:0]);
      count++;
    end
    if (count == 0)
      fail("no calibration entries");
    $display("%0.1f ns: %0d calibration entries written", $realtime, count);
  endtask

  // Scene coefficients, then FRAME, PEAK_MIN and INDEX
  task automatic load_scene(int blocks);
    for (int k = 0; k < 128; k++)
      bus_write(((k < 64) ? 'h100 : 'h140) + 'h80 * ((k % 64) / 16) + 4 * (k % 16), {16'b0, coefficients[k]});
    bus_write(ADDRESS_FRAME, blocks);
    bus_write(ADDRESS_PEAK_MIN, {16'b0, scene_config[0][39:24]});
    bus_write(ADDRESS_INDEX, {16'b0, scene_config[0][23:8]});
  endtask

  // Resets away from clock edges
  task automatic reset_both();
    bus_idle();
    #150.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_decoder_ready();
  endtask

  // irq watch, armed once the run has set IRQ_MASK
  bit irq_watch = 1'b0;

  always @(posedge hclk)
    if (irq_watch && irq) begin
      fail("irq raised in a run that expects no status event");
      irq_watch = 1'b0;
    end

  // Watchdog
  initial begin
    #1_000_000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int offsets [4];
    int blocks;
    int waited;
    logic [31:0] status;

    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/edge_ring_scene_pixels.hex", pixels);
    $readmemh("tests/cases/edge_ring_scene_expected.hex", expected);
    $readmemh("tests/cases/edge_ring_scene_coefficients.hex", coefficients);
    $readmemh("tests/cases/edge_ring_scene_config.hex", scene_config);
    for (int index = 0; index < 1025; index++)
      calibration_list[index] = '1;
    $readmemh("tests/cases/edge_ring_scene_calibration.hex", calibration_list);
    blocks = int'(scene_config[0][7:0]);
    $display("test %s, clk_core period %0.3f ns", test_name, period_ns);

    if (test_name == "edge_ring") begin

      // Every word of the scene, with the taps up to 1,020 cycles apart
      reset_both();
      load_calibration();
      load_scene(blocks);
      bus_write(ADDRESS_IRQ_MASK, 32'hF);
      irq_watch = 1'b1;
      bus_write(ADDRESS_CTRL, 32'h1);
      check_words = 1'b1;
      expected_words = 2048 * blocks;
      offsets = '{700, 0, 1020, 9};
      stream_frame(blocks, offsets);
      waited = 0;
      while ((!taps_done() || words_taken < expected_words) && waited < 20000) begin
        @(posedge clk_core);
        if (taps_done())
          waited++;
      end
      if (words_taken < expected_words)
        fail($sformatf("%0d of %0d words arrived", words_taken, expected_words));
      repeat (400) @(posedge clk_core);
      bus_read(ADDRESS_STATUS, status);
      if (status != 0)
        fail($sformatf("STATUS reads %08h after the scene", status));
      $display("%0.1f ns: %0d words compared, %0d of them at lane column 0 of lanes 1 to 3", $realtime, words_taken,
               seam_words);

    end else if (test_name == "capture_tags") begin

      // Scan capture: test_mode opens the divider's gates, so every domain runs on clk_core. The lanes still share
      // the sequencer, enable and reset, and their tags must agree in every round.
      test_mode = 1'b1;
      reset_both();
      load_scene(1);
      bus_write(ADDRESS_IRQ_MASK, TAG_ERR);
      irq_watch = 1'b1;
      bus_write(ADDRESS_CTRL, 32'h1);
      offsets = '{0, 0, 0, 0};
      stream_frame(1, offsets);
      while (!taps_done())
        @(posedge clk_core);
      repeat (400) @(posedge clk_core);
      if (words_taken < CAPTURE_WORDS_MIN)
        fail($sformatf("only %0d words left the result port, so few rounds were judged", words_taken));
      bus_read(ADDRESS_STATUS, status);
      if ((status & TAG_ERR) != 0)
        fail($sformatf("STATUS reads %08h, TAG_ERR set with the divider bypassed", status));
      $display("%0.1f ns: %0d words left the result port in capture", $realtime, words_taken);

    end else begin
      fail($sformatf("no test %s", test_name));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
