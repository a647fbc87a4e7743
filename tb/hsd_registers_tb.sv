// Register testbench of hsd: every AHB register, byte lane and coefficient, then the seams frames
`timescale 1ns/1ps

module hsd_registers_tb;

  localparam int UNIT_CYCLES = 8192;
  localparam int UNITS = 17;
  localparam int CASES = 14;
  localparam int CONFIGS = 6;
  localparam int COEFFICIENT_SETS = 5;
  localparam int CASE_WORDS = 40960;
  localparam int SCENE_UNIT = UNITS;
  localparam int SCENE_BASE = CASE_WORDS;
  localparam int SCENE_WORDS = 2048;
  localparam int ERROR_LIMIT = 12;

  localparam int ADDRESS_STATUS = 'h008;
  localparam int ADDRESS_CAL = 'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4853_4401;
  localparam logic [31:0] DECODER_RESET = 32'h100;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Registers in the hclk domain
  localparam int REGISTERS = 7;
  localparam int REGISTER_ID = 0;
  localparam int REGISTER_CTRL = 1;
  localparam int REGISTER_STATUS = 2;
  localparam int REGISTER_IRQ_MASK = 3;
  localparam int REGISTER_FRAME = 4;
  localparam int REGISTER_INDEX = 5;
  localparam int REGISTER_PEAK_MIN = 6;
  localparam int REGISTER_ADDRESS [REGISTERS] = '{'h000, 'h004, 'h008, 'h00C, 'h010, 'h014, 'h018};
  localparam logic [31:0] REGISTER_FIELD [REGISTERS] = '{32'h0, 32'h3, 32'h0, 32'hF, 32'h7F, 32'hFFFF, 32'hFFFF};

  // Two words per register, junk above each field; together they set and clear every field bit
  localparam logic [31:0] FIRST_WORDS [REGISTERS] = '{32'h0000_0000, 32'hFFFF_FFF6, 32'hFFFF_FFFF, 32'h9C3E_5AA5,
                                                      32'h7B2D_C3D5, 32'h1E87_A5C3, 32'hE178_3C96};
  localparam logic [31:0] SECOND_WORDS [REGISTERS] = '{32'hFFFF_FFFF, 32'h0000_0009, 32'h0000_010F, 32'h63C1_A55A,
                                                       32'h84D2_3C2A, 32'hE178_5A3C, 32'h1E87_C369};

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
    .test_mode  (1'b0),
    .scan_enable(1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Test data
  logic [47:0] pixels [(UNITS + 1) * UNIT_CYCLES];
  logic [63:0] expected [CASE_WORDS + SCENE_WORDS];
  logic [63:0] cases [CASES];
  logic [47:0] configs [CONFIGS];
  logic [15:0] coefficients [COEFFICIENT_SETS * 128];
  logic [15:0] scene_coefficients [128];
  logic [39:0] scene_config [1];
  logic [47:0] calibration_list [1025];
  logic [31:0] calibration_image [1024];
  bit          calibration_known [1024];

  real period_ns = 8.62;
  int  errors = 0;
  logic [31:0] shadow [REGISTERS];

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

  // Taps
  typedef struct {
    int     first_line;
    int     pixels;
    longint start_edge;
  } tap_job_t;

  tap_job_t tap_jobs [4][$];
  tap_job_t tap_current [4];
  bit       tap_busy [4];
  int       tap_position [4];
  longint   tap_last_edge [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      tap_data[k] = '0;
      tap_valid[k] = 1'b0;
      tap_sof[k] = 1'b0;
      tap_busy[k] = 1'b0;
      tap_position[k] = 0;
      tap_last_edge[k] = 0;
    end
  end

  // Outside a frame, stray pixels and starts of frame without valid, which the decoder must ignore
  always @(negedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!tap_busy[k] && tap_jobs[k].size() > 0 && tap_jobs[k][0].start_edge <= core_count + 1) begin
        tap_current[k] = tap_jobs[k].pop_front();
        tap_busy[k] = 1'b1;
        tap_position[k] = 0;
      end
      if (tap_busy[k]) begin
        tap_data[k] = pixels[tap_current[k].first_line + tap_position[k]][12 * k +: 12];
        tap_valid[k] = 1'b1;
        tap_sof[k] = (tap_position[k] == 0);
        tap_position[k]++;
        if (tap_position[k] == tap_current[k].pixels)
          tap_busy[k] = 1'b0;
      end else begin
        tap_data[k] = 12'($urandom);
        tap_valid[k] = ($urandom_range(0, 3) == 0);
        tap_sof[k] = !tap_valid[k] && ($urandom_range(0, 1) == 0);
      end
    end
  end

  function automatic bit taps_idle();
    for (int k = 0; k < 4; k++)
      if (tap_busy[k] || tap_jobs[k].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint taps_free_edge();
    longint latest;
    latest = core_count + 40;
    for (int k = 0; k < 4; k++)
      if (tap_last_edge[k] + 1 > latest)
        latest = tap_last_edge[k] + 1;
    return latest;
  endfunction

  task automatic queue_frame(int unit, int words, longint start, int offsets [4]);
    tap_job_t job;
    for (int k = 0; k < 4; k++) begin
      job.first_line = unit * UNIT_CYCLES;
      job.pixels = 4 * words;
      job.start_edge = start + offsets[k];
      tap_jobs[k].push_back(job);
      tap_last_edge[k] = job.start_edge + job.pixels - 1;
    end
  endtask

  // out_ready stalls within the guarantee: low for 1 to 28 cycles, then high for at least as long
  int ready_low_left = 0;
  int ready_high_left = 0;
  int ready_last_low = 0;

  always @(negedge out_clk) begin
    if (ready_low_left > 0) begin
      out_ready <= 1'b0;
      ready_low_left--;
      if (ready_low_left == 0)
        ready_high_left = ready_last_low + $urandom_range(0, 12);
    end else if (ready_high_left > 0) begin
      out_ready <= 1'b1;
      ready_high_left--;
    end else if ($urandom_range(0, 3) == 0) begin
      ready_last_low = $urandom_range(1, 28);
      ready_low_left = ready_last_low - 1;
      out_ready <= 1'b0;
      if (ready_low_left == 0)
        ready_high_left = ready_last_low;
    end else begin
      out_ready <= 1'b1;
    end
  end

  // Result checker
  typedef struct {
    string name;
    int    base;
    int    count;
  } segment_t;

  segment_t segments [$];
  int       position = 0;
  bit       monitor_on = 1'b0;
  bit       word_waiting = 1'b0;
  logic [63:0] waiting_data = '0;
  int       words_taken = 0;
  int       seam_words = 0;

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (first %0d valid %0d%0d clipped %0d h0 %05h h1 %05h t %05h)", word, word[63],
                     word[62], word[61], word[60], word[59:40], word[39:20], word[19:0]);
  endfunction

  function automatic void take_word(logic [63:0] word);
    int column;
    words_taken++;
    if (segments.size() == 0) begin
      fail($sformatf("unexpected result word %s", describe(word)));
      return;
    end
    column = 128 * (position % 4) + (position % 512) / 4;
    if (word !== expected[segments[0].base + position])
      fail($sformatf("%s point row %0d column %0d: expected %s, got %s", segments[0].name, position / 512, column,
                     describe(expected[segments[0].base + position]), describe(word)));
    else if (column == 127 || column == 128 || column == 255 || column == 256 || column == 383 || column == 384)
      seam_words++;
    position++;
    if (position == segments[0].count) begin
      void'(segments.pop_front());
      position = 0;
    end
  endfunction

  always @(posedge out_clk) begin
    if (monitor_on) begin
      if (word_waiting && !(out_valid && out_data == waiting_data))
        fail("out_valid dropped or out_data changed while the word waited for out_ready");
      if (out_valid && out_ready)
        take_word(out_data);
      word_waiting = out_valid && !out_ready;
      waiting_data = out_data;
    end
  end

  task automatic expect_words(string name, int base, int count);
    segment_t segment;
    segment.name = name;
    segment.base = base;
    segment.count = count;
    segments.push_back(segment);
  endtask

  task automatic wait_results();
    int waited;
    while (!taps_idle())
      @(posedge clk_core);
    waited = 0;
    while (segments.size() > 0 && waited < 6000) begin
      @(posedge clk_core);
      waited++;
    end
    if (segments.size() > 0)
      fail($sformatf("%s still waits for point %0d of %0d", segments[0].name, position, segments[0].count));
  endtask

  // No status event is expected, and every STATUS bit is unmasked while frames run
  bit irq_watch = 1'b0;

  always @(posedge hclk)
    if (irq_watch && irq)
      fail("irq raised in a run that expects no status event");

  // AHB-Lite master
  // Inputs change at the falling edge of hclk, and the slave's outputs are read there, half a cycle after they
  // settle, so a zero-delay netlist sees no race.
  task automatic bus_idle();
    hsel = $urandom_range(0, 1);
    htrans = 2'b00;
    haddr = 13'($urandom);
    hwrite = $urandom_range(0, 1);
    hsize = 3'($urandom);
    hburst = 3'($urandom);
    hprot = 4'($urandom);
  endtask

  task automatic bus_access(input bit write, input int address, input logic [31:0] data, input logic [2:0] size,
                            output logic [31:0] read_data, output bit error);
    int waits;
    bit error_first;
    @(negedge hclk);
    if (!hreadyout)
      fail($sformatf("slave not ready before the transfer to %03h", address));
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 13'(address);
    hwrite = write;
    hsize = size;
    hburst = 3'($urandom);
    hprot = 4'($urandom);

    // Data phase
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : 32'($urandom);
    waits = 0;
    error_first = 1'b0;
    while (!hreadyout) begin
      if (error_first)
        fail($sformatf("ERROR response at %03h held more than two cycles", address));
      error_first = hresp;
      waits++;
      if (waits > 400) begin
        fail($sformatf("no response at %03h", address));
        break;
      end
      @(negedge hclk);
    end
    read_data = hrdata;
    error = hresp;
    if (error && !error_first)
      fail($sformatf("ERROR response at %03h without its first cycle", address));
    if (address < 'h100 && !error && waits != 0)
      fail($sformatf("access to %03h took %0d wait states", address, waits));
  endtask

  task automatic bus_write(int address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bus_access(1'b1, address, data, SIZE_WORD, read_data, error);
    if (error)
      fail($sformatf("write %08h to %03h answered ERROR", data, address));
  endtask

  task automatic read_check(int address, logic [31:0] value, string what);
    logic [31:0] data;
    bit error;
    bus_access(1'b0, address, 0, SIZE_WORD, data, error);
    if (error)
      fail($sformatf("%s: read of %03h answered ERROR", what, address));
    else if (data !== value)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic expect_error(int address, logic [31:0] data, logic [2:0] size, string what);
    logic [31:0] read_data;
    bit error;
    bus_access(1'b1, address, data, size, read_data, error);
    if (!error)
      fail($sformatf("%s: write of size %0d to %03h answered OKAY, expected ERROR", what, size, address));
  endtask

  // Register file
  function automatic string register_name(int index);
    case (index)
      0: return "ID";
      1: return "CTRL";
      2: return "STATUS";
      3: return "IRQ_MASK";
      4: return "FRAME";
      5: return "INDEX";
      default: return "PEAK_MIN";
    endcase
  endfunction

  task automatic write_register(int index, logic [31:0] data);
    bus_write(REGISTER_ADDRESS[index], data);
    if (index != REGISTER_ID && index != REGISTER_STATUS)
      shadow[index] = data & REGISTER_FIELD[index];
  endtask

  task automatic check_registers(string after);
    for (int index = 0; index < REGISTERS; index++)
      read_check(REGISTER_ADDRESS[index], shadow[index], $sformatf("%s after %s", register_name(index), after));
  endtask

  task automatic set_control(bit enable, bit cal_select);
    write_register(REGISTER_CTRL, {30'b0, cal_select, enable});
  endtask

  // Each write to one register, then every register read back
  task automatic register_pass(int pass);
    int index;
    for (int step = 0; step < REGISTERS; step++) begin
      index = (pass == 0) ? step : REGISTERS - 1 - step;
      write_register(index, (pass == 0) ? FIRST_WORDS[index] : SECOND_WORDS[index]);
      check_registers($sformatf("writing %s in pass %0d", register_name(index), pass + 1));
    end
  endtask

  // Byte and halfword writes are not served: each must answer ERROR and change no register
  task automatic byte_lane_pass();
    logic [31:0] data;
    for (int index = 0; index < REGISTERS; index++) begin
      data = ~shadow[index];
      for (int lane = 0; lane < 4; lane++)
        expect_error(REGISTER_ADDRESS[index] + lane, {4{data[8 * lane +: 8]}}, SIZE_BYTE,
                     $sformatf("%s byte %0d", register_name(index), lane));
      for (int half = 0; half < 2; half++)
        expect_error(REGISTER_ADDRESS[index] + 2 * half, {2{data[16 * half +: 16]}}, SIZE_HALFWORD,
                     $sformatf("%s halfword %0d", register_name(index), half));
      check_registers($sformatf("byte and halfword writes to %s", register_name(index)));
    end
  endtask

  // Calibration table, through the bridge's hold registers
  function automatic int walking_address(int index);
    case (index)
      0: return 0;
      11: return 1023;
      12: return 'h155;
      13: return 'h2AA;
      default: return 1 << (index - 1);
    endcase
  endfunction

  function automatic logic [31:0] walking_word(int index);
    logic [9:0] address;
    address = 10'(walking_address(index));
    return {address, ~address, address, 2'(index)};
  endfunction

  task automatic calibration_pass();
    for (int index = 0; index < 14; index++) begin
      bus_write(ADDRESS_CAL + 4 * walking_address(index), walking_word(index));
      calibration_known[walking_address(index)] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++)
      expect_error(ADDRESS_CAL + 4 * 'h2AA + lane, 32'h0, SIZE_BYTE, $sformatf("CAL byte %0d", lane));
    expect_error(ADDRESS_CAL + 4 * 'h155, 32'h0, SIZE_HALFWORD, "CAL halfword");
    for (int macro = 0; macro < 2; macro++) begin
      set_control(1'b0, macro[0]);
      for (int index = 0; index < 14; index++)
        read_check(ADDRESS_CAL + 4 * walking_address(index), walking_word(index),
                   $sformatf("CAL[%0d] from macro %0d", walking_address(index), macro));
    end
    set_control(1'b0, 1'b0);
  endtask

  task automatic load_calibration(string path);
    int count;
    int written;
    int address;
    for (int index = 0; index < 1025; index++)
      calibration_list[index] = '1;
    $readmemh(path, calibration_list);
    count = 0;
    written = 0;
    while (count < 1024 && calibration_list[count][47:32] != 16'hFFFF) begin
      address = int'(calibration_list[count][41:32]);
      if (!calibration_known[address] || calibration_image[address] !== calibration_list[count][31:0]) begin
        bus_write(ADDRESS_CAL + 4 * address, calibration_list[count][31:0]);
        calibration_image[address] = calibration_list[count][31:0];
        calibration_known[address] = 1'b1;
        written++;
      end
      count++;
    end
    if (count == 0)
      fail($sformatf("no calibration entries in %s", path));
    $display("%0.1f ns: %0d calibration entries of %s, %0d written", $realtime, count, path, written);
  endtask

  // Coefficients: DARK then GAIN, lane by lane, band by band
  function automatic int coefficient_address(int k);
    return ((k < 64) ? 'h100 : 'h140) + 'h80 * ((k % 64) / 16) + 4 * (k % 16);
  endfunction

  task automatic write_coefficient(int k, logic [15:0] value);
    logic [31:0] data;
    data = $urandom;
    if (k < 64)
      data[11:0] = value[11:0];
    else
      data[15:0] = value;
    bus_write(coefficient_address(k), data);
  endtask

  task automatic load_set(int set, bit descending);
    int k;
    int shuffled [128];
    int pick;
    int swap;
    for (int index = 0; index < 128; index++)
      shuffled[index] = index;
    for (int index = 127; index > 0; index--) begin
      pick = $urandom_range(0, index);
      swap = shuffled[index];
      shuffled[index] = shuffled[pick];
      shuffled[pick] = swap;
    end
    for (int index = 0; index < 128; index++) begin
      k = descending ? 127 - index : shuffled[index];
      write_coefficient(k, coefficients[128 * set + k]);
    end
  endtask

  // The coefficients read as zero and take no byte or halfword write, nor a write to an unmapped word
  task automatic coefficient_pass();
    logic [15:0] other;
    for (int k = 0; k < 128; k++)
      write_coefficient(k, scene_coefficients[k]);

    // The words above the four lanes' coefficients are unmapped, and a write there must reach no lane
    for (int address = 'h300; address < 'h400; address += 4)
      bus_write(address, $urandom);

    for (int k = 0; k < 128; k++) begin
      read_check(coefficient_address(k), 0, (k < 64) ? "DARK reads as zero" : "GAIN reads as zero");
      other = ~scene_coefficients[k];
      for (int lane = 0; lane < 4; lane++)
        expect_error(coefficient_address(k) + lane, {4{other[8 * (lane % 2) +: 8]}}, SIZE_BYTE,
                     $sformatf("coefficient %0d byte %0d", k, lane));
      for (int half = 0; half < 2; half++)
        expect_error(coefficient_address(k) + 2 * half, {2{other}}, SIZE_HALFWORD,
                     $sformatf("coefficient %0d halfword %0d", k, half));
    end
    check_registers("the coefficient writes");
  endtask

  // Cases of tests/cases
  function automatic int case_unit(int number);
    return int'(cases[number][63:56]);
  endfunction

  function automatic int case_config(int number);
    return int'(cases[number][55:48]);
  endfunction

  function automatic int case_base(int number);
    return int'(cases[number][47:24]);
  endfunction

  function automatic int case_words(int number);
    return int'(cases[number][23:0]);
  endfunction

  function automatic int config_set(int number);
    return int'(configs[number][47:40]);
  endfunction

  task automatic load_registers(int number);
    write_register(REGISTER_FRAME, 32'(configs[number][7:0]));
    write_register(REGISTER_PEAK_MIN, {16'b0, configs[number][39:24]});
    write_register(REGISTER_INDEX, {16'b0, configs[number][23:8]});
  endtask

  task automatic run_case(int number, longint start, int offsets [4]);
    queue_frame(case_unit(number), case_words(number), start, offsets);
    expect_words($sformatf("case %0d", number), case_base(number), case_words(number));
  endtask

  // Resets away from clock edges, so that a zero-delay netlist sees no race
  function automatic real edge_distance(realtime moment);
    real core_phase;
    real hclk_phase;
    core_phase = (moment - 0.5) / (period_ns / 2.0);
    core_phase = (core_phase - $floor(core_phase)) * period_ns / 2.0;
    hclk_phase = (moment - 3.3) / 10.0;
    hclk_phase = (hclk_phase - $floor(hclk_phase)) * 10.0;
    if (period_ns / 2.0 - core_phase < core_phase)
      core_phase = period_ns / 2.0 - core_phase;
    if (10.0 - hclk_phase < hclk_phase)
      hclk_phase = 10.0 - hclk_phase;
    return (core_phase < hclk_phase) ? core_phase : hclk_phase;
  endfunction

  task automatic wait_decoder_ready();
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    do begin
      bus_access(1'b0, ADDRESS_STATUS, 0, SIZE_WORD, status, error);
      polls++;
    end while ((status & DECODER_RESET) != 0 && polls < 100);
    if ((status & DECODER_RESET) != 0)
      fail("STATUS.DECODER_RESET stays set");
  endtask

  // Watchdog
  initial begin
    #2_000_000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int offsets [4];
    longint start;
    $readmemh("tests/cases/pixels.hex", pixels);
    $readmemh("tests/cases/coefficient_scene_pixels.hex", pixels, SCENE_UNIT * UNIT_CYCLES);
    $readmemh("tests/cases/expected.hex", expected);
    $readmemh("tests/cases/coefficient_scene_expected.hex", expected, SCENE_BASE);
    $readmemh("tests/cases/cases.hex", cases);
    $readmemh("tests/cases/configs.hex", configs);
    $readmemh("tests/cases/coefficients.hex", coefficients);
    $readmemh("tests/cases/coefficient_scene_coefficients.hex", scene_coefficients);
    $readmemh("tests/cases/coefficient_scene_config.hex", scene_config);
    for (int address = 0; address < 1024; address++)
      calibration_known[address] = 1'b0;
    $display("registers, then seams; clk_core period %0.3f ns", period_ns);

    // Both resets, from clocks that already run
    bus_idle();
    #150.0;
    while (edge_distance($realtime) < 0.3)
      #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    while (edge_distance($realtime) < 0.3)
      #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    monitor_on = 1'b1;
    wait_decoder_ready();

    // Reset values
    shadow = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'd96, 32'h1000, 32'h0};
    check_registers("reset");

    // Distinct words, one register at a time, in both orders
    register_pass(0);
    register_pass(1);
    byte_lane_pass();
    set_control(1'b0, 1'b0);
    check_registers("clearing CTRL");

    // Calibration words through both macros
    calibration_pass();
    load_calibration("tests/cases/coefficient_scene_calibration.hex");
    load_calibration("tests/cases/calibration_seams.hex");

    // Every coefficient is write-only, so its value shows in a frame whose results depend on each dark and gain.
    coefficient_pass();
    write_register(REGISTER_FRAME, 32'(scene_config[0][7:0]));
    write_register(REGISTER_PEAK_MIN, {16'b0, scene_config[0][39:24]});
    write_register(REGISTER_INDEX, {16'b0, scene_config[0][23:8]});
    write_register(REGISTER_IRQ_MASK, 32'hF);
    set_control(1'b1, 1'b0);
    irq_watch = 1'b1;
    offsets = '{0, 0, 0, 0};
    queue_frame(SCENE_UNIT, SCENE_WORDS, core_count + 40, offsets);
    expect_words("coefficient scene", SCENE_BASE, SCENE_WORDS);
    wait_results();
    check_registers("the coefficient scene");

    // Seams: configuration A loaded in descending order, west lanes late, then east lanes
    set_control(1'b0, 1'b0);
    load_registers(case_config(6));
    load_set(config_set(case_config(6)), 1'b1);
    set_control(1'b1, 1'b0);
    start = taps_free_edge() + 20;
    offsets = '{1000, 0, 600, 10};
    run_case(6, start, offsets);
    offsets = '{0, 1000, 3, 500};
    run_case(7, start + UNIT_CYCLES + 1000, offsets);
    wait_results();

    // Full-scale frames of 3 and 4 blocks, whose coefficients are bitwise complements
    for (int number = 12; number < 14; number++) begin
      set_control(1'b0, 1'b0);
      load_registers(case_config(number));
      load_set(config_set(case_config(number)), 1'b0);
      set_control(1'b1, 1'b0);
      offsets = (number == 12) ? '{0, 400, 700, 1020} : '{1024, 10, 600, 0};
      run_case(number, taps_free_edge() + 20, offsets);
      wait_results();
    end

    // Quiet end
    repeat (400) @(posedge clk_core);
    if (out_valid)
      fail("out_valid high after the last expected point");
    check_registers("the seams frames");
    $display("%0.1f ns: %0d words taken, %0d of them at the lane seams", $realtime, words_taken, seam_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
