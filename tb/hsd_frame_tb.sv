// Frame testbench of hsd: misplaced and dropped frames, and the frame settings taken at enable
`timescale 1ns/1ps

module hsd_frame_tb;

  localparam int UNIT_CYCLES = 8192;
  localparam int UNITS = 6;
  localparam int ENTRIES = 12;
  localparam int EXPECTED_WORDS = 32768;
  localparam int MESSAGE_LIMIT = 24;
  localparam int DRAIN_CYCLES = 6000;

  localparam int ADDRESS_CTRL = 'h004;
  localparam int ADDRESS_STATUS = 'h008;
  localparam int ADDRESS_IRQ_MASK = 'h00C;
  localparam int ADDRESS_FRAME = 'h010;
  localparam int ADDRESS_INDEX = 'h014;
  localparam int ADDRESS_PEAK_MIN = 'h018;
  localparam int ADDRESS_CAL = 'h1000;
  localparam logic [31:0] SKEW_ERR = 32'h1;
  localparam logic [31:0] SOF_ERR = 32'h2;
  localparam logic [31:0] TAG_ERR = 32'h4;
  localparam logic [31:0] FIFO_OVF = 32'h8;
  localparam logic [31:0] DECODER_RESET = 32'h100;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Entries of the frame scene
  localparam int RING_0 = 0;
  localparam int RING_1 = 1;
  localparam int RING_2 = 2;
  localparam int RUN_UNITS_01 = 3;
  localparam int RUN_UNITS_23 = 4;
  localparam int OLD_X = 5;
  localparam int OLD_Y = 6;
  localparam int NEW_Z = 7;
  localparam int BETWEEN_X = 8;
  localparam int BETWEEN_Y = 9;
  localparam int AFTER_Z = 10;
  localparam int BEFORE_D = 11;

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
  logic [47:0] pixels [UNITS * UNIT_CYCLES];
  logic [63:0] expected [EXPECTED_WORDS];
  logic [71:0] entries [ENTRIES];
  logic [15:0] coefficients [128];
  logic [47:0] calibration_list [1025];

  function automatic int entry_unit(int entry);
    return int'(entries[entry][71:64]);
  endfunction

  function automatic int entry_blocks(int entry);
    return int'(entries[entry][63:56]);
  endfunction

  function automatic int entry_offset(int entry);
    return int'(entries[entry][55:32]);
  endfunction

  function automatic logic [15:0] entry_peak_min(int entry);
    return entries[entry][31:16];
  endfunction

  function automatic logic [15:0] entry_index(int entry);
    return entries[entry][15:0];
  endfunction

  real   period_ns = 8.62;
  string test_name = "";
  int    errors = 0;
  int    messages = 0;

  function automatic void fail(string message);
    errors++;
    messages++;
    if (messages <= MESSAGE_LIMIT)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    else if (messages == MESSAGE_LIMIT + 1)
      $display("BENCH FAIL %0.1f ns: further failures counted, not shown", $realtime);
  endfunction

  // Clocks
  real hclk_stretch_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.62;
    #0.5;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // A stretched low phase moves hclk against clk_core, as an asynchronous clock may
  initial begin
    #3.3;
    forever begin
      #10.0 hclk = 1'b1;
      #10.0 hclk = 1'b0;
      if (hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

  longint  core_count = 0;
  realtime core_edge_time = 0.0;

  always @(posedge clk_core) begin
    core_count = core_count + 1;
    core_edge_time = $realtime;
  end

  // p is 0 in reset and counts from the first edge after the clk_core domain leaves reset, the second edge after
  // rst_n rises (doc/plan.rst, Corner turn; doc/interface.rst, Resets), so the cycle that ends at edge n of the count
  // has p = (n - rise_count - 3) mod 16
  longint rise_count = 0;

  always @(posedge rst_n)
    rise_count = core_count;

  // Count of the first clk_core edge at or after a time
  function automatic longint edge_at_or_after(realtime t);
    longint n;
    n = core_count;
    while (core_edge_time + real'(n - core_count) * period_ns < t - 0.001)
      n++;
    return n;
  endfunction

  // Taps, each playing its own list of pixel runs
  typedef struct {
    longint start;
    int     first;
    int     count;
    bit     sof;
  } run_t;

  run_t tap_runs_0 [$];
  run_t tap_runs_1 [$];
  run_t tap_runs_2 [$];
  run_t tap_runs_3 [$];
  int   tap_position [4] = '{default: 0};

  initial begin
    for (int k = 0; k < 4; k++) begin
      tap_data[k] = '0;
      tap_valid[k] = 1'b0;
      tap_sof[k] = 1'b0;
    end
  end

  function automatic void tap_add(int tap, longint start, int first, int count, bit sof);
    run_t run;
    run.start = start;
    run.first = first;
    run.count = count;
    run.sof = sof;
    case (tap)
      0: tap_runs_0.push_back(run);
      1: tap_runs_1.push_back(run);
      2: tap_runs_2.push_back(run);
      default: tap_runs_3.push_back(run);
    endcase
  endfunction

  function automatic int tap_left(int tap);
    case (tap)
      0: return tap_runs_0.size();
      1: return tap_runs_1.size();
      2: return tap_runs_2.size();
      default: return tap_runs_3.size();
    endcase
  endfunction

  function automatic run_t tap_head(int tap);
    case (tap)
      0: return tap_runs_0[0];
      1: return tap_runs_1[0];
      2: return tap_runs_2[0];
      default: return tap_runs_3[0];
    endcase
  endfunction

  function automatic void tap_pop(int tap);
    case (tap)
      0: void'(tap_runs_0.pop_front());
      1: void'(tap_runs_1.pop_front());
      2: void'(tap_runs_2.pop_front());
      default: void'(tap_runs_3.pop_front());
    endcase
  endfunction

  // A run with start 0 follows the previous one with no gap
  always @(negedge clk_core) begin
    run_t run;
    for (int k = 0; k < 4; k++) begin
      tap_data[k] = 12'($urandom);
      tap_valid[k] = 1'b0;
      tap_sof[k] = 1'b0;
      if (tap_left(k) > 0) begin
        run = tap_head(k);
        if (core_count + 1 >= run.start) begin
          tap_data[k] = pixels[run.first + tap_position[k]][12 * k +: 12];
          tap_valid[k] = 1'b1;
          tap_sof[k] = run.sof && tap_position[k] == 0;
          tap_position[k]++;
          if (tap_position[k] == run.count) begin
            tap_position[k] = 0;
            tap_pop(k);
          end
        end
      end
    end
  end

  function automatic bit taps_done();
    for (int k = 0; k < 4; k++)
      if (tap_left(k) > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Whole frame of an entry on one tap
  function automatic void tap_frame(int tap, longint start, int entry);
    tap_add(tap, start, entry_unit(entry) * UNIT_CYCLES, entry_blocks(entry) * UNIT_CYCLES, 1'b1);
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

  // Result checker. A whole frame must arrive word for word. A cut frame sends a first part of words_min to
  // words_max words, and it ends at the next frame's first word.
  typedef struct {
    int    entry;
    bit    whole;
    int    words_min;
    int    words_max;
    string name;
  } frame_t;

  frame_t frames_due [$];
  int     frame_position = 0;
  int     words_taken = 0;
  int     words_compared = 0;
  int     frames_complete = 0;
  int     scenario_errors = 0;
  int     scenarios = 0;
  int     scenarios_failed = 0;
  bit     irq_watch = 1'b0;

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (first %0d valid %0d%0d clipped %0d h0 %05h h1 %05h t %05h)", word, word[63],
                     word[62], word[61], word[60], word[59:40], word[39:20], word[19:0]);
  endfunction

  function automatic string point_name(int position);
    int lane;
    int column;
    lane = position % 4;
    column = (position % 512) / 4;
    return $sformatf("point %0d (point row %0d, lane %0d column %0d)", position, position / 512, lane, column);
  endfunction

  function automatic int frame_words(int entry);
    return 2048 * entry_blocks(entry);
  endfunction

  function automatic void expect_frame(int entry, bit whole, int words_min, int words_max, string name);
    frame_t frame;
    frame.entry = entry;
    frame.whole = whole;
    frame.words_min = words_min;
    frame.words_max = words_max;
    frame.name = name;
    frames_due.push_back(frame);
  endfunction

  function automatic void close_cut_frame();
    frame_t frame;
    frame = frames_due[0];
    $display("%0.1f ns: frame %s cut after %0d of %0d words", $realtime, frame.name, frame_position,
             frame_words(frame.entry));
    if (frame_position < frame.words_min || frame_position > frame.words_max) begin
      fail($sformatf("frame %s: %0d words before the next frame, %0d to %0d expected", frame.name,
                     frame_position, frame.words_min, frame.words_max));
      scenario_errors++;
    end
    void'(frames_due.pop_front());
    frame_position = 0;
  endfunction

  function automatic void take_word(logic [63:0] word);
    frame_t frame;
    frame_t next;
    logic [63:0] want;
    words_taken++;
    while (frames_due.size() > 0) begin
      frame = frames_due[0];
      if (frame.whole || frames_due.size() < 2)
        break;
      next = frames_due[1];
      if (frame_position > 0 && word[63])
        close_cut_frame();
      else if (frame_position == 0 && word !== expected[entry_offset(frame.entry)]
               && word === expected[entry_offset(next.entry)])
        close_cut_frame();
      else
        break;
    end
    if (frames_due.size() == 0) begin
      fail($sformatf("word %s with no frame due", describe(word)));
      scenario_errors++;
      return;
    end
    frame = frames_due[0];
    want = expected[entry_offset(frame.entry) + frame_position];
    words_compared++;
    if (word !== want) begin
      fail($sformatf("frame %s %s: expected %s, got %s", frame.name, point_name(frame_position), describe(want),
                     describe(word)));
      scenario_errors++;
    end
    frame_position++;
    if (frame_position == frame_words(frame.entry)) begin
      void'(frames_due.pop_front());
      frame_position = 0;
      frames_complete++;
    end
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

  // Writes with no idle cycle between them: each address phase overlaps the previous data phase
  int          burst_address [$];
  logic [31:0] burst_data [$];
  realtime     burst_end [$];

  task automatic burst_add(int address, logic [31:0] data);
    burst_address.push_back(address);
    burst_data.push_back(data);
  endtask

  // An idle bus cycle in place of a write
  task automatic burst_idle(int cycles);
    repeat (cycles) begin
      burst_address.push_back(-1);
      burst_data.push_back('0);
    end
  endtask

  task automatic burst_run();
    int count;
    int waits;
    count = burst_address.size();
    burst_end.delete();
    @(negedge hclk);
    for (int i = 0; i <= count; i++) begin
      if (i < count && burst_address[i] >= 0) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = 13'(burst_address[i]);
        hwrite = 1'b1;
        hsize = SIZE_WORD;
      end else begin
        bus_idle();
      end
      if (i > 0)
        hwdata = burst_data[i - 1];
      waits = 0;
      while (i > 0 && !hreadyout && waits < 400) begin
        waits++;
        @(negedge hclk);
      end
      @(negedge hclk);
      if (i > 0 && burst_address[i - 1] >= 0) begin
        burst_end.push_back($realtime - 10.0);
        if (waits > 0)
          fail($sformatf("write to %03h took %0d wait states", burst_address[i - 1], waits));
        if (hresp)
          fail($sformatf("write to %03h answered ERROR", burst_address[i - 1]));
      end
    end
    burst_address.delete();
    burst_data.delete();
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

  task automatic load_coefficients();
    for (int k = 0; k < 128; k++)
      bus_write(((k < 64) ? 'h100 : 'h140) + 'h80 * ((k % 64) / 16) + 4 * (k % 16), {16'b0, coefficients[k]});
  endtask

  task automatic write_settings(int entry);
    bus_write(ADDRESS_FRAME, entry_blocks(entry));
    bus_write(ADDRESS_PEAK_MIN, {16'b0, entry_peak_min(entry)});
    bus_write(ADDRESS_INDEX, {16'b0, entry_index(entry)});
  endtask

  // Resets away from clock edges
  task automatic reset_both();
    bus_idle();
    #150.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #150.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_decoder_ready();
  endtask

  task automatic setup(int entry, logic [31:0] irq_mask);
    reset_both();
    load_calibration();
    load_coefficients();
    write_settings(entry);
    bus_write(ADDRESS_IRQ_MASK, irq_mask);
    irq_watch = 1'b1;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // irq carries the status bits that no run of a test may set
  always @(posedge hclk)
    if (irq_watch && irq) begin
      fail("irq raised by a status bit that the test does not expect");
      irq_watch = 1'b0;
    end

  // Ends a scenario once its frames have arrived or the results have stopped
  // Words sent of a frame cut in strip strip_cut: the strip starts at most two periods after its last word is
  // written and reads one lane column per period, so the cut lands within a few columns of that estimate.
  localparam int CUT_MARGIN_COLUMNS = 6;

  function automatic int cut_words(int strip_cut, int cycles_after_written, int margin);
    int columns;
    columns = cycles_after_written / 16 + margin;
    if (columns < 0)
      columns = 0;
    if (columns > 128)
      columns = 128;
    return 512 * strip_cut + 4 * columns;
  endfunction

  task automatic finish_scenario(string name, logic [31:0] status_expected);
    logic [31:0] status;
    int waited;
    int taken;
    waited = 0;
    while (!taps_done())
      @(posedge clk_core);
    taken = words_taken;
    while (frames_due.size() > 0 && waited < DRAIN_CYCLES) begin
      @(posedge clk_core);
      waited = (words_taken != taken) ? 0 : waited + 1;
      taken = words_taken;
    end
    wait_cycles(300);
    if (frames_due.size() > 0 && !frames_due[0].whole && frames_due.size() == 1)
      close_cut_frame();
    while (frames_due.size() > 0) begin
      fail($sformatf("frame %s: %0d of %0d words arrived", frames_due[0].name, frame_position,
                     frame_words(frames_due[0].entry)));
      scenario_errors++;
      void'(frames_due.pop_front());
      frame_position = 0;
    end
    bus_read(ADDRESS_STATUS, status);
    if (status !== status_expected) begin
      fail($sformatf("%s: STATUS reads %03h, expected %03h", name, status, status_expected));
      scenario_errors++;
    end
    if (status != 0) begin
      bus_write(ADDRESS_STATUS, status);
      bus_read(ADDRESS_STATUS, status);
      if (status != 0)
        fail($sformatf("%s: STATUS reads %03h after clearing", name, status));
    end
    $display("%0.1f ns: scenario %s %s, %0d words compared so far", $realtime, name,
             (scenario_errors == 0) ? "right" : $sformatf("WRONG in %0d checks", scenario_errors), words_compared);
    scenarios++;
    if (scenario_errors != 0)
      scenarios_failed++;
    scenario_errors = 0;
  endtask

  // Second start of frame on one tap at row 9, column 64 + x, while strip 1 is processed
  task automatic ring_scenario(int tap, int x);
    longint start;
    int misplaced;
    misplaced = 9 * 512 + 64 + x;
    start = core_count + 40;
    for (int k = 0; k < 4; k++) begin
      if (k == tap) begin
        tap_add(k, start, entry_unit(RING_0) * UNIT_CYCLES, misplaced, 1'b1);
        tap_add(k, 0, entry_unit(RING_0) * UNIT_CYCLES + misplaced, UNIT_CYCLES - misplaced, 1'b1);
      end else begin
        tap_frame(k, start, RING_0);
      end
      tap_frame(k, 0, RING_1);
      tap_frame(k, 0, RING_2);
    end
    expect_frame(RING_0, 1'b0, cut_words(1, misplaced - 4096, -CUT_MARGIN_COLUMNS),
                 cut_words(1, misplaced - 4096, CUT_MARGIN_COLUMNS), $sformatf("0 (tap %0d, x %0d)", tap, x));
    expect_frame(RING_1, 1'b1, 0, 0, "1");
    expect_frame(RING_2, 1'b1, 0, 0, "2");

    // The lane's new frame opens a skew window that the other taps miss
    finish_scenario($sformatf("ring tap %0d x %0d", tap, x), SOF_ERR | SKEW_ERR);
  endtask

  // Tap 2 misses frame A's start of frame and d of its pixels, then B and C follow back to back. A is dropped
  // while lanes 0, 1 and 3 still write it.
  task automatic stale_scenario(int d, int blocks);
    longint start;
    int frame_b;
    int frame_c;
    int unit_a;
    frame_b = (blocks == 1) ? RING_0 : RUN_UNITS_01;
    frame_c = (blocks == 1) ? RING_1 : RUN_UNITS_23;
    unit_a = (blocks == 1) ? 3 : 4;  // in neither B nor C
    start = core_count + 40;
    for (int k = 0; k < 4; k++) begin
      if (k == 2)
        tap_add(k, start, unit_a * UNIT_CYCLES, blocks * UNIT_CYCLES - d, 1'b0);
      else
        tap_add(k, start, unit_a * UNIT_CYCLES, blocks * UNIT_CYCLES, 1'b1);
      tap_frame(k, 0, frame_b);
      tap_frame(k, 0, frame_c);
    end
    expect_frame(frame_b, 1'b1, 0, 0, $sformatf("B (d %0d, BLOCKS %0d)", d, blocks));
    expect_frame(frame_c, 1'b1, 0, 0, $sformatf("C (d %0d, BLOCKS %0d)", d, blocks));
    finish_scenario($sformatf("stale d %0d BLOCKS %0d", d, blocks), SKEW_ERR);
  endtask

  // Frame ended by a misplaced start of frame: one tap runs 1,000 cycles late, and tap 0 starts F2 again m pixels
  // into it, before the late tap has shown F2's start of frame
  task automatic cut_scenario(int late, int m, int blocks);
    longint start;
    int frame_1;
    int frame_2;
    int strip_cut;
    int after_written;
    string name;
    frame_1 = (blocks == 1) ? RING_2 : RUN_UNITS_23;
    frame_2 = (blocks == 1) ? RING_0 : RUN_UNITS_01;
    name = $sformatf("late tap %0d, m %0d, BLOCKS %0d", late, m, blocks);
    start = core_count + 40;
    for (int k = 0; k < 4; k++) begin
      tap_frame(k, start + ((k == late) ? 1000 : 0), frame_1);
      if (k == 0)
        tap_add(k, 0, entry_unit(frame_2) * UNIT_CYCLES, m, 1'b1);
      tap_frame(k, 0, frame_2);
    end

    // The late tap writes F1's last strip but one 2,048 cycles before its last pixel, and the cut comes m
    // cycles after the other taps' last pixel
    strip_cut = 4 * blocks - 2;
    after_written = blocks * UNIT_CYCLES + m - (1000 + (strip_cut + 1) * 2048);
    expect_frame(frame_1, 1'b0, cut_words(strip_cut, after_written, -CUT_MARGIN_COLUMNS),
                 cut_words(strip_cut, after_written, CUT_MARGIN_COLUMNS), {"F1 (", name, ")"});
    expect_frame(frame_2, 1'b1, 0, 0, {"F2 (", name, ")"});
    finish_scenario({"cut ", name}, SOF_ERR);
  endtask

  task automatic set_blocks(int blocks);
    bus_write(ADDRESS_CTRL, 32'h0);
    wait_cycles(100);
    bus_write(ADDRESS_FRAME, blocks);
    bus_write(ADDRESS_CTRL, 32'h1);
    wait_cycles(100);
  endtask

  // Frame settings taken at enable
  task automatic stream_frames(int first, int second, string name);
    longint start;
    start = core_count + 80;
    for (int k = 0; k < 4; k++) begin
      tap_frame(k, start, first);
      if (second >= 0)
        tap_frame(k, 0, second);
    end
    expect_frame(first, 1'b1, 0, 0, $sformatf("%s first", name));
    if (second >= 0)
      expect_frame(second, 1'b1, 0, 0, $sformatf("%s second", name));
    finish_scenario(name, 32'h0);
  endtask

  task automatic check_settings(int entry, string name);
    logic [31:0] value;
    bus_read(ADDRESS_FRAME, value);
    if (value !== entry_blocks(entry))
      fail($sformatf("%s: FRAME reads %08h, %0d last written", name, value, entry_blocks(entry)));
    bus_read(ADDRESS_INDEX, value);
    if (value !== {16'b0, entry_index(entry)})
      fail($sformatf("%s: INDEX reads %08h, %04h last written", name, value, entry_index(entry)));
    bus_read(ADDRESS_PEAK_MIN, value);
    if (value !== {16'b0, entry_peak_min(entry)})
      fail($sformatf("%s: PEAK_MIN reads %08h, %04h last written", name, value, entry_peak_min(entry)));
  endtask

  task automatic burst_settings(int entry);
    burst_add(ADDRESS_INDEX, {16'b0, entry_index(entry)});
    burst_add(ADDRESS_FRAME, entry_blocks(entry));
    burst_add(ADDRESS_PEAK_MIN, {16'b0, entry_peak_min(entry)});
  endtask

  task automatic settings_round(int round);
    string name;

    // Phase against clk_core by a stretched hclk, against p by whole hclk cycles
    hclk_stretch_ns = period_ns * real'((5 * round) % 16) / 16.0;
    @(posedge hclk);
    repeat (round % 7) @(posedge hclk);

    if (round % 2 == 0) begin

      // From a stopped decoder
      name = $sformatf("settings round %0d, enabled from stop", round);
      bus_write(ADDRESS_CTRL, 32'h0);
      wait_cycles(100);
      write_settings(OLD_X);
      burst_add(ADDRESS_CTRL, 32'h1);
    end else begin

      // Written while enabled, then ENABLE cleared and set again at once
      name = $sformatf("settings round %0d, enabled again at once", round);
      write_settings(OLD_X);
      burst_add(ADDRESS_CTRL, 32'h0);
      burst_add(ADDRESS_CTRL, 32'h1);
    end
    burst_settings(NEW_Z);
    burst_run();
    $display("%0.1f ns: %s, last CTRL write ends %0.1f ns, settings %0.1f to %0.1f ns", $realtime, name,
             burst_end[burst_end.size() - 4], burst_end[burst_end.size() - 3], burst_end[burst_end.size() - 1]);
    check_settings(NEW_Z, name);
    stream_frames(OLD_X, OLD_Y, name);
    check_settings(NEW_Z, name);
  endtask

  task automatic settings_test();
    setup(OLD_X, 32'hF);

    for (int round = 0; round < 16; round++)
      settings_round(round);

    // The writes made after the last enable apply from the next one
    bus_write(ADDRESS_CTRL, 32'h0);
    wait_cycles(100);
    bus_write(ADDRESS_CTRL, 32'h1);
    stream_frames(NEW_Z, -1, "next enable takes the later writes");

    // ENABLE cleared and set again with settings written between and after
    burst_add(ADDRESS_CTRL, 32'h0);
    burst_settings(BETWEEN_X);
    burst_add(ADDRESS_CTRL, 32'h1);
    burst_settings(AFTER_Z);
    burst_run();
    check_settings(AFTER_Z, "settings between and after");
    stream_frames(BETWEEN_X, BETWEEN_Y, "settings between a clear and a set");
    bus_write(ADDRESS_CTRL, 32'h0);
    wait_cycles(100);
    bus_write(ADDRESS_CTRL, 32'h1);
    stream_frames(AFTER_Z, -1, "settings written after the set");

    // Settings just ahead of the CTRL write that sets ENABLE
    bus_write(ADDRESS_CTRL, 32'h0);
    wait_cycles(100);
    burst_settings(BEFORE_D);
    burst_add(ADDRESS_CTRL, 32'h1);
    burst_run();
    stream_frames(BEFORE_D, -1, "settings just before CTRL");
    check_settings(BEFORE_D, "settings just before CTRL");
  endtask

  // ENABLE cleared, then set and cleared again before the decoder may start: the set comes at most 5 hclk cycles
  // after the clear, and the second clear 1 or 2 hclk cycles after the set, well before the third p = 15 edge after
  // the stop. A decoder that runs a few cycles takes two starts of frame of the train, 4 cycles apart, and sets
  // SOF_ERR.
  localparam int SOF_TRAIN_CYCLES = 116;

  task automatic sof_train(int tap, longint start);
    tap_add(tap, start, entry_unit(RING_0) * UNIT_CYCLES, 4, 1'b1);
    for (int run = 1; run < SOF_TRAIN_CYCLES / 4; run++)
      tap_add(tap, 0, entry_unit(RING_0) * UNIT_CYCLES + 4 * run, 4, 1'b1);
  endtask

  task automatic enable_clear_round(int round);
    string name;
    int set_gap;
    int clear_gap;
    int tap;
    set_gap = 2 + (round / 2) % 4;
    clear_gap = 1 + round % 2;
    tap = round % 4;
    name = $sformatf("enable clear round %0d, set %0d and clear %0d hclk cycles later, tap %0d", round, set_gap,
                     clear_gap, tap);

    bus_write(ADDRESS_CTRL, 32'h1);
    wait_cycles(100);

    // Phase against clk_core by a stretched hclk, against p by whole hclk cycles
    hclk_stretch_ns = period_ns * real'((5 * round) % 16) / 16.0;
    @(posedge hclk);
    repeat (round % 7) @(posedge hclk);

    burst_add(ADDRESS_CTRL, 32'h0);
    burst_idle(set_gap - 1);
    burst_add(ADDRESS_CTRL, 32'h1);
    burst_idle(clear_gap - 1);
    burst_add(ADDRESS_CTRL, 32'h0);
    burst_end.delete();

    // The lane still takes a pixel at the stop edge, the fourth clk_core edge after the clear at the latest, so the
    // train is sampled from the seventh edge on
    fork
      burst_run();
      begin
        wait (burst_end.size() > 0);
        sof_train(tap, core_count + 6);
      end
    join
    $display("%0.1f ns: %s, CTRL writes end %0.1f, %0.1f and %0.1f ns", $realtime, name, burst_end[0],
             burst_end[1], burst_end[2]);
    finish_scenario(name, 32'h0);
  endtask

  task automatic enable_clear_test();
    setup(RING_0, 32'hF);
    for (int round = 0; round < 32; round++)
      enable_clear_round(round);

    bus_write(ADDRESS_CTRL, 32'h1);
    stream_frames(RING_0, RING_1, "enabled after the short pulses");
  endtask

  // A misplaced start of frame on tap K at pixel m of F, m swept over the 48 pixels from row 3, column 496 to row
  // 4, column 31, around the start of strip 0. F starts at the same phase in every scenario: its first pixel is
  // sampled at the clk_core edge that ends p = 14. Every point of F that is sent must be F's own, so strip 0 is
  // either sent for the columns read before the cut or dropped.
  task automatic strip_zero_scenario(int tap, int misplaced);
    longint start;
    start = core_count + 48;
    while ((start - rise_count - 3) % 16 != 14)
      start++;
    for (int k = 0; k < 4; k++) begin
      if (k == tap) begin
        tap_add(k, start, entry_unit(RING_0) * UNIT_CYCLES, misplaced, 1'b1);
        tap_add(k, 0, entry_unit(RING_0) * UNIT_CYCLES + misplaced, UNIT_CYCLES - misplaced, 1'b1);
      end else begin
        tap_frame(k, start, RING_0);
      end
      tap_frame(k, 0, RING_1);
    end
    expect_frame(RING_0, 1'b0, 0, cut_words(0, misplaced - 2048, CUT_MARGIN_COLUMNS),
                 $sformatf("F (tap %0d, row %0d, column %0d)", tap, misplaced / 512, misplaced % 512));
    expect_frame(RING_1, 1'b1, 0, 0, "next");
    finish_scenario($sformatf("strip 0 tap %0d row %0d column %0d", tap, misplaced / 512, misplaced % 512),
                    SOF_ERR | SKEW_ERR);
  endtask

  task automatic strip_zero_test();
    setup(RING_0, TAG_ERR | FIFO_OVF);
    bus_write(ADDRESS_CTRL, 32'h1);
    wait_cycles(100);
    for (int i = 0; i < 48; i++)
      strip_zero_scenario((i + i / 16) % 4, 3 * 512 + 496 + i);
  endtask

  // CTRL = 1, 0, 1 with no idle bus cycle, from a decoder stopped for 200 cycles. Even rounds: a frame on all four
  // taps whose first pixel is sampled at the first clk_core edge 53 cycles or more after the clear's data phase
  // ends (over 50 cycles after the second set) must arrive whole. Odd rounds end with a second clear, CTRL = 1, 0:
  // the decoder must stop by the fourth edge after that clear, so a start of frame in every cycle of one tap from
  // the seventh edge on is taken at most once and sets no SOF_ERR.
  task automatic enable_quick_round(int round);
    string name;
    int tap;
    longint first;
    tap = (round / 2) % 4;

    bus_write(ADDRESS_CTRL, 32'h0);
    wait_cycles(200);

    // Phase against clk_core by a stretched hclk, against p by whole hclk cycles
    hclk_stretch_ns = period_ns * real'((5 * (round / 2)) % 16) / 16.0;
    @(posedge hclk);
    repeat ((round / 2) % 7) @(posedge hclk);

    burst_add(ADDRESS_CTRL, 32'h1);
    burst_add(ADDRESS_CTRL, 32'h0);
    if (round % 2 == 0) begin
      burst_add(ADDRESS_CTRL, 32'h1);
      burst_end.delete();
      fork
        burst_run();
        begin
          wait (burst_end.size() > 1);
          first = edge_at_or_after(burst_end[1] + 53.0 * period_ns);
          for (int k = 0; k < 4; k++)
            tap_frame(k, first, RING_0);
        end
      join
      name = $sformatf("enable quick round %0d, set, clear, set, frame %0.1f cycles after the clear", round,
                       (core_edge_time + real'(first - core_count) * period_ns - burst_end[1]) / period_ns);
      expect_frame(RING_0, 1'b1, 0, 0, name);
    end else begin
      burst_end.delete();
      fork
        burst_run();
        begin
          wait (burst_end.size() > 1);
          first = core_count + 6;
          tap_add(tap, first, entry_unit(RING_0) * UNIT_CYCLES, 1, 1'b1);
          for (int run = 1; run < SOF_TRAIN_CYCLES; run++)
            tap_add(tap, 0, entry_unit(RING_0) * UNIT_CYCLES + run, 1, 1'b1);
        end
      join
      name = $sformatf("enable quick round %0d, set and clear, tap %0d", round, tap);
    end
    $display("%0.1f ns: %s, CTRL writes end %0.1f, %0.1f ns", $realtime, name, burst_end[0], burst_end[1]);
    finish_scenario(name, 32'h0);
  endtask

  task automatic enable_quick_test();
    setup(RING_0, 32'hF);
    for (int round = 0; round < 48; round++)
      enable_quick_round(round);
  endtask

  // Watchdog
  initial begin
    #20_000_000.0;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/frame_scene_pixels.hex", pixels);
    $readmemh("tests/cases/frame_scene_expected.hex", expected);
    $readmemh("tests/cases/frame_scene_frames.hex", entries);
    $readmemh("tests/cases/frame_scene_coefficients.hex", coefficients);
    for (int index = 0; index < 1025; index++)
      calibration_list[index] = '1;
    $readmemh("tests/cases/frame_scene_calibration.hex", calibration_list);
    $display("test %s, clk_core period %0.3f ns", test_name, period_ns);

    if (test_name == "ring_sof") begin
      setup(RING_0, TAG_ERR | FIFO_OVF);
      bus_write(ADDRESS_CTRL, 32'h1);
      wait_cycles(100);
      ring_scenario(0, 0);
      ring_scenario(1, 299);
      ring_scenario(2, 150);
      ring_scenario(3, 40);
      ring_scenario(0, 230);
      ring_scenario(3, 299);
    end else if (test_name == "stale_strips") begin
      setup(RING_0, TAG_ERR | FIFO_OVF);
      bus_write(ADDRESS_CTRL, 32'h1);
      wait_cycles(100);
      stale_scenario(40, 1);
      stale_scenario(300, 1);
      stale_scenario(700, 1);
      stale_scenario(1000, 1);
      cut_scenario(3, 300, 1);
      cut_scenario(3, 700, 1);
      cut_scenario(1, 700, 1);
      cut_scenario(2, 400, 1);
      set_blocks(2);
      stale_scenario(40, 2);
      stale_scenario(300, 2);
      stale_scenario(700, 2);
      stale_scenario(1000, 2);
      cut_scenario(3, 350, 2);
      cut_scenario(2, 600, 2);
    end else if (test_name == "settings_enable") begin
      settings_test();
    end else if (test_name == "enable_clear") begin
      enable_clear_test();
    end else if (test_name == "strip_zero_sof") begin
      strip_zero_test();
    end else if (test_name == "enable_quick") begin
      enable_quick_test();
    end else begin
      fail($sformatf("no test %s", test_name));
    end

    $display("SUMMARY %s: %0d scenarios, %0d wrong, %0d words compared, %0d frames whole, %0d errors", test_name,
             scenarios, scenarios_failed, words_compared, frames_complete, errors);
    if (errors == 0 && scenarios > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "test %s failed", test_name);
    end
  end

endmodule
