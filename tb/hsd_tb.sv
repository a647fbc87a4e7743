// Top-level testbench of hsd
`timescale 1ns/1ps

module hsd_tb;

  typedef class Bench;

  localparam int UNIT_CYCLES = 8192;
  localparam int UNITS = 17;
  localparam int CASES = 14;
  localparam int CONFIGS = 6;
  localparam int COEFFICIENT_SETS = 5;
  localparam int EXPECTED_MAX = 49152;
  localparam int ERROR_LIMIT = 12;

  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_CTRL = 'h004;
  localparam int ADDRESS_STATUS = 'h008;
  localparam int ADDRESS_IRQ_MASK = 'h00C;
  localparam int ADDRESS_FRAME = 'h010;
  localparam int ADDRESS_INDEX = 'h014;
  localparam int ADDRESS_PEAK_MIN = 'h018;
  localparam int ADDRESS_CAL = 'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4853_4401;

  localparam logic [31:0] SKEW_ERR = 32'h001;
  localparam logic [31:0] SOF_ERR = 32'h002;
  localparam logic [31:0] TAG_ERR = 32'h004;
  localparam logic [31:0] FIFO_OVF = 32'h008;
  localparam logic [31:0] DECODER_RESET = 32'h100;

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int RESET_CORE = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_BOTH = 2;
  localparam int RESET_CORE_FIRST = 3;
  localparam int RESET_AHB_FIRST = 4;
  localparam real RESET_MINIMUM_NS = 110.0;
  localparam int READY_HIGH = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_LOW = 2;
  localparam int READY_LIMIT = 3;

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
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire         out_clk;
  wire  [63:0] out_data;
  wire         out_valid;
  logic        out_ready = 1'b1;
  wire  [7:0]  scan_out;

  // Reset pins
  // Class tasks write rst_n and hresetn, and Verilator 5.046 re-evaluates the design's combinational logic behind
  // such a write only at the next clock edge, which moved link_hclk_rst_n onto hclk edges. Edge-triggered copies
  // drive the pins instead, so that every path from them switches at once.
  logic rst_n_pin = 1'b1;
  logic hresetn_pin = 1'b1;

  always @(posedge rst_n or negedge rst_n)
    rst_n_pin = rst_n;

  always @(posedge hresetn or negedge hresetn)
    hresetn_pin = hresetn;

  // Single slave on the bus
  assign hready = hreadyout;

  hsd dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n_pin),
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
    .hresetn    (hresetn_pin),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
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
  logic [63:0] expected [EXPECTED_MAX];
  logic [63:0] taken [EXPECTED_MAX];
  logic [15:0] swap_offsets [129];
  logic [63:0] cases [CASES];
  logic [47:0] configs [CONFIGS];
  logic [15:0] coefficients [COEFFICIENT_SETS * 128];
  logic [47:0] calibration_list [1025];
  logic [31:0] calibration_image [1024];
  bit          calibration_known [1024];

  string test_name = "";
  real   period_ns = 8.62;
  int    errors = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.62;
    #0.5;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // hclk, unrelated phase
  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // Edge counts
  longint core_count = 0;
  longint release_count = 0;
  realtime last_core_rise = 0.0;
  bit monitor_on = 1'b0;
  bit phase_check_on = 1'b0;
  int releases_checked = 0;

  // The clk_qtr end of the bridge first runs at the 18th clk_core edge after rst_n rises, and hclk sees that through
  // a synchronizer at least one hclk period later, so STATUS.DECODER_RESET must read set until then.
  realtime decoder_ready_earliest = 0.0;

  // The decoder runs on for up to three clk_core edges after rst_n falls.
  localparam int RUN_ON_EDGES = 3;
  int edges_in_reset = 0;

  always @(posedge clk_core) begin
    core_count = core_count + 1;
    last_core_rise = $realtime;
    if (release_count > 0 && core_count == release_count + 18)
      decoder_ready_earliest = $realtime + 20.0;
    if (!rst_n)
      edges_in_reset++;
  end

  always @(negedge rst_n) begin
    decoder_ready_earliest = 1.0e15;
    edges_in_reset = 0;
  end

  always @(posedge rst_n)
    release_count = core_count;

  // out_clk phase
  realtime out_rise_time = -1.0;

  always @(posedge out_clk) begin
    out_rise_time = $realtime;
    if (monitor_on && !rst_n && edges_in_reset > RUN_ON_EDGES)
      Bench::fail($sformatf("out_clk rose at clk_core edge %0d after rst_n fell", edges_in_reset));
  end

  always @(negedge clk_core) begin
    longint edge_number;
    bit rose;
    bit due;
    if (phase_check_on && rst_n && release_count > 0) begin
      edge_number = Bench::edge_after_release(core_count);
      rose = (out_rise_time == last_core_rise);
      due = (edge_number >= 4) && (edge_number % 2 == 0);
      if (rose != due)
        Bench::fail($sformatf("out_clk %0s at clk_core edge %0d after the rst_n release",
                       rose ? "rose" : "did not rise", edge_number));
      if (edge_number == 4 && rose)
        releases_checked++;
    end
  end

  // out_clk pulse width
  always @(negedge clk_core) begin
    #0.05;
    if (phase_check_on && out_clk)
      Bench::fail("out_clk high after a falling edge of clk_core");
  end

  // out_valid in reset, from the edge after the decoder's last one
  always @(posedge clk_core) begin
    #0.01;
    if (monitor_on && !rst_n && edges_in_reset == RUN_ON_EDGES + 1 && out_valid)
      Bench::fail("out_valid high after the decoder entered reset");
  end

  always @(posedge out_valid)
    if (monitor_on && !rst_n && edges_in_reset > RUN_ON_EDGES)
      Bench::fail("out_valid rose while the decoder is in reset");

  // No status event
  bit irq_forbidden = 1'b0;
  realtime irq_rise_time = -1.0;

  always @(posedge irq)
    irq_rise_time = $realtime;

  always @(posedge hclk)
    if (monitor_on && irq_forbidden && hresetn && irq)
      Bench::fail("irq raised in a run that expects no status event");

  // Tap driver
  typedef struct {
    int     first_line;
    int     pixels;
    longint start_edge;
    bit     gaps;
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

  always @(negedge clk_core) begin
    longint next_edge;
    next_edge = core_count + 1;
    for (int k = 0; k < 4; k++) begin
      if (!tap_busy[k] && tap_jobs[k].size() > 0 && tap_jobs[k][0].start_edge <= next_edge) begin
        tap_current[k] = tap_jobs[k].pop_front();
        tap_busy[k] = 1'b1;
        tap_position[k] = 0;
        if (k == 0)
          ready_restart = 1'b1;
      end
      if (tap_busy[k] && tap_position[k] > 0 && tap_current[k].gaps && $urandom_range(0, 7) == 0) begin

        // Gap inside a frame
        tap_data[k] = 12'($urandom);
        tap_valid[k] = 1'b0;
        tap_sof[k] = $urandom_range(0, 1);
      end else if (tap_busy[k]) begin
        tap_data[k] = pixels[tap_current[k].first_line + tap_position[k]][12 * k +: 12];
        tap_valid[k] = 1'b1;
        tap_sof[k] = (tap_position[k] == 0);
        tap_position[k]++;
        if (tap_position[k] == tap_current[k].pixels) begin
          tap_busy[k] = 1'b0;
          if (tap_last_edge[k] < next_edge)
            tap_last_edge[k] = next_edge;
        end
      end else begin

        // Stray pixels, sof without valid
        tap_data[k] = 12'($urandom);
        tap_valid[k] = ($urandom_range(0, 3) == 0);
        tap_sof[k] = !tap_valid[k] && ($urandom_range(0, 1) == 0);
      end
    end
  end

  // Result checker
  typedef struct {
    int      number;
    int      base;
    int      count;
    int      position;
    int      minimum;
    bit      drops;
    int      dropped;
    int      gaps;
    realtime first_time;
  } segment_t;

  segment_t segments [$];
  segment_t finished [$];
  logic [63:0] resync [$];
  localparam int RESYNC_WORDS = 8;
  longint   words_taken = 0;
  int       seam_points = 0;

  // Result port monitor
  bit          word_waiting = 1'b0;
  logic [63:0] waiting_data = '0;

  always @(posedge out_clk) begin
    if (monitor_on && (rst_n || edges_in_reset <= RUN_ON_EDGES) && release_count > 0) begin
      if (word_waiting && !(out_valid && out_data == waiting_data))
        Bench::fail("out_valid dropped or out_data changed while the word waited for out_ready");
      if (out_valid && out_ready)
        Bench::take_word(out_data);
      word_waiting = out_valid && !out_ready;
      waiting_data = out_data;
    end
  end

  always @(posedge rst_n)
    word_waiting = 1'b0;

  // out_ready stalls
  int ready_mode = READY_HIGH;
  int ready_low_left = 0;
  int ready_high_left = 0;
  int ready_last_low = 0;
  int ready_stall_limit = 28;

  // Restart the stall pattern with every frame on tap 0, so that a steady stream repeats exactly per frame.
  logic [15:0] ready_lfsr = 16'hACE1;
  bit          ready_restart = 1'b0;

  function automatic int ready_random(int maximum);
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    return int'(ready_lfsr) % (maximum + 1);
  endfunction

  always @(negedge out_clk) begin
    if (ready_restart) begin
      ready_restart = 1'b0;
      ready_lfsr = 16'hACE1;
      ready_low_left = 0;
      ready_high_left = 28;
    end
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      default: begin
        if (ready_low_left > 0) begin
          out_ready <= 1'b0;
          ready_low_left--;
          if (ready_low_left == 0)
            ready_high_left = ready_last_low + ((ready_mode == READY_LIMIT) ? 0 : ready_random(12));
        end else if (ready_high_left > 0) begin
          out_ready <= 1'b1;
          ready_high_left--;
        end else if (ready_mode == READY_LIMIT || ready_random(3) == 0) begin
          ready_last_low = (ready_mode == READY_LIMIT) ? ready_stall_limit : 1 + ready_random(ready_stall_limit - 1);
          ready_low_left = ready_last_low - 1;
          out_ready <= 1'b0;
          if (ready_low_left == 0)
            ready_high_left = ready_last_low;
        end else begin
          out_ready <= 1'b1;
        end
      end
    endcase
  end

  // Stalls beyond the guarantee
  int low_run = 0;
  int long_stalls [$];

  always @(posedge out_clk) begin
    if (!out_ready) begin
      low_run++;
    end else begin
      if (low_run > 28)
        long_stalls.push_back(low_run);
      low_run = 0;
    end
  end

  // AHB-Lite master
  bit          address_driven = 1'b0;
  realtime     response_time = 0.0;
  realtime     release_time = 0.0;
  logic [31:0] control = '0;

  // Bus request
  bit          request_go = 1'b0;
  bit          data_phase_active = 1'b0;
  bit          bus_raw = 1'b0;
  bit          request_write = 1'b0;
  int          request_address = 0;
  logic [31:0] request_data = '0;
  logic [2:0]  request_size = 3'b010;
  bit          request_at_once = 1'b0;
  logic [31:0] result_data = '0;
  bit          result_error = 1'b0;
  bit          result_aborted = 1'b0;
  int          result_waits = 0;

  // Bus master
  initial begin
    bit error_first;
    forever begin
      wait (request_go);
      result_data = '0;
      result_error = 1'b0;
      result_aborted = 1'b0;
      result_waits = 0;
      error_first = 1'b0;
      if (!request_at_once)
        @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = 13'(request_address);
      hwrite = request_write;
      hsize = request_size;
      hburst = 3'($urandom);
      hprot = 4'($urandom);
      address_driven = 1'b1;
      do
        @(posedge hclk);
      while (hresetn && !hready);
      address_driven = 1'b0;
      data_phase_active = 1'b1;
      if (!hresetn) begin
        result_aborted = 1'b1;
        Bench::bus_idle();
      end else begin

        // Data phase
        #0.1;
        Bench::bus_idle();
        hwdata = request_write ? request_data : $urandom;
        forever begin
          @(posedge hclk);
          if (!hresetn) begin
            result_aborted = 1'b1;
            #0.1;
            Bench::bus_idle();
            break;
          end
          if (hreadyout) begin
            response_time = $realtime;
            result_data = hrdata;
            result_error = hresp;
            if (hresp && !error_first)
              Bench::fail($sformatf("ERROR response at %03h without its first cycle", request_address));
            if (!hresp && error_first)
              Bench::fail($sformatf("ERROR response at %03h not completed", request_address));
            #0.1;
            break;
          end
          if (error_first)
            Bench::fail($sformatf("ERROR response at %03h held more than two cycles", request_address));
          error_first = hresp;
          result_waits++;
          if (result_waits > 400) begin
            Bench::fail($sformatf("no response at %03h", request_address));
            break;
          end
        end
      end
      data_phase_active = 1'b0;
      request_go = 1'b0;
    end
  end

  // Idle slave answers OKAY
  always @(negedge hclk)
    if (monitor_on && hresetn && !data_phase_active && !bus_raw && (!hreadyout || hresp))
      Bench::fail($sformatf("idle slave drives hreadyout %0d hresp %0d", hreadyout, hresp));

  logic [3:0] irq_mask_now = '0;

  // Swept transfers
  localparam int TRANSFER_COEFFICIENT = 0;
  localparam int TRANSFER_CAL_WRITE = 1;
  localparam int TRANSFER_CAL_READ = 2;

  int sweep_step_count = 0;

  // Coefficient set that the lanes hold
  int coefficient_set_now = 0;

  // Left without an initial value, so that it shows whether the simulator randomized the start
  logic [63:0] start_probe;

  longint out_rises = 0;

  always @(posedge out_clk)
    out_rises = out_rises + 1;

  // Keep the procedures in a class, so that Verilator compiles each once instead of inlining it at every call.
  class Bench;

    static function automatic int case_unit(int number);
      return int'(cases[number][63:56]);
    endfunction

    static function automatic int case_config(int number);
      return int'(cases[number][55:48]);
    endfunction

    static function automatic int case_base(int number);
      return int'(cases[number][47:24]);
    endfunction

    static function automatic int case_words(int number);
      return int'(cases[number][23:0]);
    endfunction

    static function automatic int config_set(int number);
      return int'(configs[number][47:40]);
    endfunction

    static function automatic logic [15:0] config_peak_min(int number);
      return configs[number][39:24];
    endfunction

    static function automatic logic [15:0] config_index(int number);
      return configs[number][23:8];
    endfunction

    static function automatic int config_blocks(int number);
      return int'(configs[number][7:0]);
    endfunction

    static function automatic void fail(string message);
      errors++;
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    static function automatic longint edge_after_release(longint edge_number);
      return edge_number - release_count;
    endfunction

    // Phase p of the cycle ending at an edge
    static function automatic int phase_of(longint edge_number);
      return int'((edge_after_release(edge_number) - 3) % 16);
    endfunction

    static task automatic wait_core_edges(int count);
      repeat (count) @(posedge clk_core);
    endtask

    static task automatic wait_until_edge(longint edge_number);
      while (core_count < edge_number)
        @(posedge clk_core);
    endtask

    // Distance to the nearest clock edge
    static function automatic real edge_distance(realtime moment);
      real core_phase;
      real hclk_phase;
      core_phase = (moment - 0.5 - period_ns / 2.0) / period_ns;
      core_phase = (core_phase - $floor(core_phase)) * period_ns;
      hclk_phase = (moment - 13.3) / 20.0;
      hclk_phase = (hclk_phase - $floor(hclk_phase)) * 20.0;
      if (period_ns - core_phase < core_phase)
        core_phase = period_ns - core_phase;
      if (20.0 - hclk_phase < hclk_phase)
        hclk_phase = 20.0 - hclk_phase;
      return (core_phase < hclk_phase) ? core_phase : hclk_phase;
    endfunction

    // Keep both ends of a reset pulse 0.3 ns from any clock edge, so that zero-delay netlists see no race.
    static task automatic step_clear_of_edges(real length_ns);
      while (edge_distance($realtime) < 0.3 || edge_distance($realtime + length_ns) < 0.3)
        #0.1;
    endtask

    // Frame jobs; a limit cuts a tap's frame short, a negative one skips the tap
    static task automatic queue_frame(int number, longint start, int offsets [4], int pixel_limit [4], bit gaps = 1'b0);
      tap_job_t job;
      int pixels_total;
      pixels_total = 4 * case_words(number);
      for (int k = 0; k < 4; k++) begin
        if (pixel_limit[k] < 0)
          continue;
        job.first_line = case_unit(number) * UNIT_CYCLES;
        job.pixels = (pixel_limit[k] > 0) ? pixel_limit[k] : pixels_total;
        job.start_edge = start + offsets[k];
        job.gaps = gaps;
        if (job.start_edge <= tap_last_edge[k] || job.start_edge <= core_count + 1)
          fail($sformatf("bench schedule: tap %0d frame at edge %0d overlaps", k, job.start_edge));
        tap_jobs[k].push_back(job);
        tap_last_edge[k] = job.start_edge + job.pixels - 1;
      end
    endtask

    static task automatic queue_aligned(int number, longint start);
      int offsets [4];
      int limits [4];
      for (int k = 0; k < 4; k++) begin
        offsets[k] = 0;
        limits[k] = 0;
      end
      queue_frame(number, start, offsets, limits);
    endtask

    static function automatic longint taps_free_edge();
      longint latest;
      latest = core_count + 40;
      for (int k = 0; k < 4; k++)
        if (tap_last_edge[k] + 1 > latest)
          latest = tap_last_edge[k] + 1;
      return latest;
    endfunction

    static task automatic wait_taps_idle();
      while (!(tap_jobs[0].size() == 0 && tap_jobs[1].size() == 0 && tap_jobs[2].size() == 0
               && tap_jobs[3].size() == 0 && !tap_busy[0] && !tap_busy[1] && !tap_busy[2] && !tap_busy[3]))
        @(posedge clk_core);
    endtask

    static task automatic expect_case(int number, int minimum = -1, int maximum = -1, bit drops = 1'b0);
      segment_t segment;
      segment.number = number;
      segment.base = case_base(number);
      segment.count = (maximum >= 0) ? maximum : case_words(number);
      segment.position = 0;
      segment.minimum = (minimum >= 0) ? minimum : segment.count;
      segment.drops = drops;
      segment.dropped = 0;
      segment.gaps = 0;
      segment.first_time = -1.0;
      segments.push_back(segment);
    endtask

    static function automatic string describe(logic [63:0] word);
      return $sformatf("%016h (first %0d valid %0d%0d clipped %0d h0 %05h h1 %05h t %05h)", word, word[63],
                       word[62], word[61], word[60], word[59:40], word[39:20], word[19:0]);
    endfunction

    static function automatic void retire_segment();
      segment_t segment;
      segment = segments.pop_front();
      if (segment.position < segment.minimum)
        fail($sformatf("case %0d ended after %0d of at least %0d points", segment.number,
                       segment.position, segment.minimum));
      finished.push_back(segment);
    endfunction

    static function automatic void count_seam(int position);
      int column;
      column = 128 * (position % 4) + (position % 512) / 4;
      if (column == 127 || column == 128 || column == 255 || column == 256 || column == 383 || column == 384)
        seam_points++;
    endfunction

    // After dropped points, match the next words as one later run of the frame, since single words repeat.
    static function automatic void resolve_gap();
      int found;
      bit same;
      found = -1;
      for (int index = segments[0].position + 1; index + resync.size() <= segments[0].count; index++) begin
        same = 1'b1;
        foreach (resync[offset])
          if (resync[offset] != expected[segments[0].base + index + offset])
            same = 1'b0;
        if (same && found < 0)
          found = index;
      end
      if (found < 0) begin
        fail($sformatf("case %0d: %0d words after point %0d match no later run of the frame, first %s",
                       segments[0].number, resync.size(), segments[0].position, describe(resync[0])));
        found = segments[0].position;
      end else begin
        segments[0].dropped += found - segments[0].position;
        segments[0].gaps++;
      end
      segments[0].position = found + resync.size();
      resync.delete();
      if (segments[0].position >= segments[0].count)
        retire_segment();
    endfunction

    static function automatic void take_word(logic [63:0] word);
      words_taken++;
      if (resync.size() > 0) begin
        resync.push_back(word);
        if (resync.size() == RESYNC_WORDS)
          resolve_gap();
        return;
      end
      forever begin
        if (segments.size() == 0) begin
          fail($sformatf("unexpected result word %s", describe(word)));
          return;
        end
        if (segments[0].position < segments[0].count
            && word == expected[segments[0].base + segments[0].position]) begin
          if (segments[0].position == 0)
            segments[0].first_time = $realtime;
          count_seam(segments[0].position);
          taken[segments[0].base + segments[0].position] = word;
          segments[0].position++;
          if (segments[0].position == segments[0].count)
            retire_segment();
          return;
        end
        if (segments[0].position >= segments[0].minimum && segments.size() > 1
            && word == expected[segments[1].base + segments[1].position]) begin
          retire_segment();
          continue;
        end
        if (segments[0].drops) begin
          resync.push_back(word);
          if (resync.size() == RESYNC_WORDS)
            resolve_gap();
          return;
        end
        if (segments[0].position >= segments[0].count) begin
          fail($sformatf("case %0d: word beyond its last allowed point: %s", segments[0].number, describe(word)));
          return;
        end
        taken[segments[0].base + segments[0].position] = word;
        fail($sformatf("case %0d point row %0d column %0d: expected %s, got %s", segments[0].number,
                       segments[0].position / 512,
                       128 * (segments[0].position % 4) + (segments[0].position % 512) / 4,
                       describe(expected[segments[0].base + segments[0].position]), describe(word)));
        segments[0].position++;
        if (segments[0].position == segments[0].count)
          retire_segment();
        return;
      end
    endfunction

    // Close segments after a reset
    static function automatic void close_segments();
      if (resync.size() > 0)
        resolve_gap();
      while (segments.size() > 0)
        retire_segment();
    endfunction

    static task automatic wait_results(int limit_cycles);
      int waited;
      waited = 0;
      while (segments.size() > 0 && waited < limit_cycles) begin
        @(posedge clk_core);
        waited++;
      end
      if (segments.size() > 0 && resync.size() > 0)
        resolve_gap();
      if (segments.size() > 0)
        fail($sformatf("case %0d still waits for point %0d of %0d", segments[0].number,
                       segments[0].position, segments[0].count));
    endtask

    static task automatic set_ready(int mode);
      ready_mode = mode;
      ready_low_left = 0;
      ready_high_left = 0;
    endtask

    static task automatic bus_idle();
      hsel = $urandom_range(0, 1);
      htrans = 2'b00;
      haddr = 13'($urandom);
      hwrite = $urandom_range(0, 1);
      hsize = 3'($urandom);
      hburst = 3'($urandom);
      hprot = 4'($urandom);
    endtask

    static task automatic ahb_access(input bit write, input int address, input logic [31:0] data, input logic [2:0] size,
                                     input bit at_once, output logic [31:0] read_data, output bit error,
                                     output bit aborted, output int waits);
      request_write = write;
      request_address = address;
      request_data = data;
      request_size = size;
      request_at_once = at_once;
      request_go = 1'b1;
      wait (!request_go);
      read_data = result_data;
      error = result_error;
      aborted = result_aborted;
      waits = result_waits;
    endtask

    static task automatic bus_write(int address, logic [31:0] data, bit at_once = 1'b0);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      int waits;
      ahb_access(1'b1, address, data, SIZE_WORD, at_once, read_data, error, aborted, waits);
      if (error || aborted)
        fail($sformatf("write %08h to %03h answered %0s", data, address, aborted ? "nothing" : "ERROR"));
      if (address < 'h100 && waits != 0)
        fail($sformatf("write to %03h took %0d wait states", address, waits));
    endtask

    static task automatic burst_write(int address, logic [31:0] data [4]);
      @(negedge hclk);
      hsel = 1'b1;
      hwrite = 1'b1;
      hsize = SIZE_WORD;
      hburst = 3'b011;
      for (int beat = 0; beat < 4; beat++) begin
        htrans = (beat == 0) ? 2'b10 : 2'b11;
        haddr = 13'(address + 4 * beat);
        @(posedge hclk);
        if (beat > 0 && (!hreadyout || hresp))
          fail($sformatf("burst beat %0d not answered at once", beat - 1));
        #0.1;
        hwdata = data[beat];
      end
      bus_idle();
      @(posedge hclk);
      if (!hreadyout || hresp)
        fail("last burst beat not answered at once");
      #0.1;
    endtask

    static task automatic bus_read(int address, output logic [31:0] data, input bit at_once = 1'b0);
      bit error;
      bit aborted;
      int waits;
      ahb_access(1'b0, address, 0, SIZE_WORD, at_once, data, error, aborted, waits);
      if (error || aborted)
        fail($sformatf("read of %03h answered %0s", address, aborted ? "nothing" : "ERROR"));
      if (address < 'h100 && waits != 0)
        fail($sformatf("read of %03h took %0d wait states", address, waits));
    endtask

    static task automatic read_check(int address, logic [31:0] value, string what, bit at_once = 1'b0);
      logic [31:0] data;
      bus_read(address, data, at_once);
      if (data !== value)
        fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, value));
    endtask

    static task automatic expect_error(bit write, int address, logic [31:0] data, logic [2:0] size, string what,
                                       bit at_once = 1'b0);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      int waits;
      ahb_access(write, address, data, size, at_once, read_data, error, aborted, waits);
      if (!error)
        fail($sformatf("%s: %0s of %03h answered OKAY, expected ERROR", what, write ? "write" : "read", address));
    endtask

    static task automatic wait_decoder_ready();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        bus_read(ADDRESS_STATUS, status);
        polls++;
        if ((status & DECODER_RESET) == 0 && response_time < decoder_ready_earliest)
          fail($sformatf("STATUS.DECODER_RESET clear at clk_core edge %0d after the rst_n release",
                         edge_after_release(core_count)));
      end while ((status & DECODER_RESET) != 0 && polls < 100);
      if ((status & DECODER_RESET) != 0)
        fail("STATUS.DECODER_RESET stays set");
    endtask

    static task automatic set_control(bit enable, bit cal_select);
      control = {30'b0, cal_select, enable};
      bus_write(ADDRESS_CTRL, control);
    endtask

    static task automatic status_check(logic [31:0] value, string what);
      read_check(ADDRESS_STATUS, value, what);
    endtask

    // Configuration and calibration
    static task automatic load_coefficients(int set);
      int order [128];
      int pick;
      int swap;
      for (int index = 0; index < 128; index++)
        order[index] = index;
      for (int index = 127; index > 0; index--) begin
        pick = $urandom_range(0, index);
        swap = order[index];
        order[index] = order[pick];
        order[pick] = swap;
      end
      for (int index = 0; index < 128; index++)
        write_coefficient(set, order[index]);
    endtask

    // Coefficient address
    static function automatic int coefficient_address(int k);
      int lane;
      int band;
      lane = (k % 64) / 16;
      band = k % 16;
      return ((k < 64) ? 'h100 : 'h140) + 'h80 * lane + 4 * band;
    endfunction

    // Junk above the field
    static task automatic write_coefficient(int set, int k, bit at_once = 1'b0);
      logic [31:0] data;
      data = $urandom;
      if (k < 64)
        data[11:0] = coefficients[128 * set + k][11:0];
      else
        data[15:0] = coefficients[128 * set + k];
      bus_write(coefficient_address(k), data, at_once);
    endtask

    static task automatic load_registers(int number);
      bus_write(ADDRESS_FRAME, config_blocks(number));
      bus_write(ADDRESS_PEAK_MIN, {16'b0, config_peak_min(number)});
      bus_write(ADDRESS_INDEX, {16'b0, config_index(number)});
    endtask

    static task automatic load_calibration();
      string path;
      int count;
      path = $sformatf("tests/cases/calibration_%s.hex", test_name);
      for (int index = 0; index < 1025; index++)
        calibration_list[index] = '1;
      $readmemh(path, calibration_list);
      count = 0;
      while (count < 1024 && calibration_list[count][47:32] != 16'hFFFF) begin
        calibration_write(int'(calibration_list[count][41:32]), calibration_list[count][31:0]);
        count++;
      end
      if (count == 0)
        fail($sformatf("no calibration entries in %s", path));
      $display("%0.1f ns: %0d calibration entries loaded", $realtime, count);
    endtask

    static task automatic calibration_write(int address, logic [31:0] data, bit at_once = 1'b0);
      bus_write(ADDRESS_CAL + 4 * address, data, at_once);
      calibration_image[address] = data;
      calibration_known[address] = 1'b1;
    endtask

    // Both macros
    static task automatic calibration_pair(int address, output logic [31:0] macro0, output logic [31:0] macro1);
      bus_write(ADDRESS_CTRL, {30'b0, 1'b0, control[0]});
      bus_read(ADDRESS_CAL + 4 * address, macro0);
      bus_write(ADDRESS_CTRL, {30'b0, 1'b1, control[0]});
      bus_read(ADDRESS_CAL + 4 * address, macro1);
      bus_write(ADDRESS_CTRL, control);
    endtask

    static task automatic calibration_spot_check(int count);
      logic [31:0] macro0;
      logic [31:0] macro1;
      int address;
      for (int index = 0; index < count; index++) begin
        do
          address = $urandom_range(0, 1023);
        while (!calibration_known[address]);
        calibration_pair(address, macro0, macro1);
        if (macro0 !== calibration_image[address] || macro1 !== calibration_image[address])
          fail($sformatf("CAL[%0d] reads %08h and %08h, written %08h", address, macro0, macro1,
                         calibration_image[address]));
      end
    endtask

    // Resets
    static task automatic pulse_resets(bit core, bit ahb);
      step_clear_of_edges(RESET_MINIMUM_NS);
      if (core)
        rst_n = 1'b0;
      if (ahb)
        hresetn = 1'b0;
      #RESET_MINIMUM_NS;
      if (core)
        rst_n = 1'b1;
      if (ahb)
        hresetn = 1'b1;
      release_time = $realtime;
    endtask

    // Each reset at the minimum length; a staggered pair overlaps by half of it
    static task automatic pulse_kind(int kind);
      real half;
      half = RESET_MINIMUM_NS / 2.0;
      case (kind)
        RESET_CORE: pulse_resets(1'b1, 1'b0);
        RESET_AHB: pulse_resets(1'b0, 1'b1);
        RESET_BOTH: pulse_resets(1'b1, 1'b1);
        default: begin
          while (edge_distance($realtime) < 0.3 || edge_distance($realtime + half) < 0.3
                 || edge_distance($realtime + 2.0 * half) < 0.3 || edge_distance($realtime + 3.0 * half) < 0.3)
            #0.1;
          if (kind == RESET_CORE_FIRST)
            rst_n = 1'b0;
          else
            hresetn = 1'b0;
          #half;
          if (kind == RESET_CORE_FIRST)
            hresetn = 1'b0;
          else
            rst_n = 1'b0;
          #half;
          if (kind == RESET_CORE_FIRST)
            rst_n = 1'b1;
          else
            hresetn = 1'b1;
          #half;
          if (kind == RESET_CORE_FIRST)
            hresetn = 1'b1;
          else
            rst_n = 1'b1;
          release_time = $realtime;
        end
      endcase
    endtask

    static function automatic string kind_name(int kind);
      case (kind)
        RESET_CORE: return "rst_n";
        RESET_AHB: return "hresetn";
        RESET_BOTH: return "both resets";
        RESET_CORE_FIRST: return "rst_n, then hresetn";
        default: return "hresetn, then rst_n";
      endcase
    endfunction

    // Time of a clk_core edge, past or to come
    static function automatic realtime edge_time(longint edge_number);
      return last_core_rise + (edge_number - core_count) * period_ns;
    endfunction

    static task automatic wait_edge_time(longint edge_number, real after_ns);
      realtime target;
      wait_until_edge(edge_number - 2);
      target = edge_time(edge_number) + after_ns;
      if (target > $realtime)
        #(target - $realtime);
    endtask

    static task automatic forget_calibration();
      for (int address = 0; address < 1024; address++) begin
        calibration_known[address] = 1'b0;
        calibration_image[address] = '0;
      end
    endtask

    // Run the clocks from the random start before the first reset, because a reset that is already low at time 0
    // gives the simulator no edge for the clears of the domains behind it.
    static task automatic bring_up();
      bus_idle();
      #(150.0 + $urandom_range(0, 199) / 10.0);
      step_clear_of_edges(0.0);
      rst_n = 1'b0;
      hresetn = 1'b0;
      monitor_on = 1'b1;
      #(100.0 + $urandom_range(0, 99) / 10.0);
      step_clear_of_edges(0.0);
      rst_n = 1'b1;
      hresetn = 1'b1;
      phase_check_on = 1'b1;
      forget_calibration();
      control = '0;
      wait_decoder_ready();
    endtask

    // Standard setup
    static task automatic standard_setup(int number, logic [3:0] irq_mask);
      bring_up();
      bus_write(ADDRESS_IRQ_MASK, {28'b0, irq_mask});
      load_registers(number);
      load_coefficients(config_set(number));
      load_calibration();
      calibration_spot_check(2);
      set_control(1'b1, 1'b0);
    endtask

    static task automatic finish_run(logic [31:0] status);
      wait_taps_idle();
      wait_results(6000);
      wait_core_edges(400);
      if (out_valid)
        fail("out_valid high after the last expected point");
      status_check(status, "STATUS at the end of the run");
      $display("%0.1f ns: %0d words taken, %0d rst_n releases phase-checked", $realtime, words_taken, releases_checked);
      foreach (finished[index])
        if (finished[index].dropped > 0 || finished[index].position != case_words(finished[index].number))
          $display("case %0d: %0d points taken, %0d dropped in %0d gaps", finished[index].number,
                   finished[index].position - finished[index].dropped, finished[index].dropped, finished[index].gaps);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    // Runs
    static task automatic run_workload();
      longint start;
      realtime elapsed;
      real rate;
      real cycles;
      real goal_per_cycle;
      int order [4];
      order = '{0, 4, 1, 5};
      irq_forbidden = 1'b1;
      standard_setup(0, 4'hF);
      set_ready(READY_STALLS);
      start = core_count + 100;
      for (int index = 0; index < 4; index++) begin
        queue_aligned(order[index], start);
        expect_case(order[index]);
        start = start + UNIT_CYCLES;
      end

      // Status traffic
      while (tap_busy[0] || tap_jobs[0].size() > 0) begin
        repeat ($urandom_range(100, 300)) @(posedge hclk);
        status_check(0, "STATUS while streaming");
        read_check(ADDRESS_ID, ID_VALUE, "ID while streaming");
      end
      wait_results(6000);

      // Sustained rate, frames 1 to 3
      if (finished.size() == 4 && finished[1].first_time > 0 && finished[3].first_time > 0) begin
        elapsed = finished[3].first_time - finished[1].first_time;
        rate = 2.0 * 2048.0 / (elapsed * 1.0e-9);
        cycles = elapsed / period_ns;
        $display("FIGURE points_per_second %0d", longint'(rate));
        $display("FIGURE sustained_from_ns %0d", longint'(finished[1].first_time));
        $display("FIGURE sustained_to_ns %0d", longint'(finished[3].first_time));
        $display("%0.0f points in %0.1f ns, %0.1f clk_core cycles", 2.0 * 2048.0, elapsed, cycles);
        goal_per_cycle = 28901376.0 * 8.62e-9;
        if (2.0 * 2048.0 < goal_per_cycle * cycles)
          fail($sformatf("sustained rate of %0.4f points per clk_core cycle is below the goal", 4096.0 / cycles));
      end else begin
        fail("no throughput measurement");
      end
      finish_run(0);
    endtask

    static task automatic run_skew();
      longint start;
      int offsets [4];
      int limits [4];
      limits = '{0, 0, 0, 0};
      standard_setup(0, 4'h1);
      set_ready(READY_STALLS);

      // Skew 1024, twice back to back
      offsets = '{1024, 0, 300, 1023};
      start = core_count + 60;
      queue_frame(2, start, offsets, limits);
      expect_case(2);
      queue_frame(3, start + UNIT_CYCLES, offsets, limits);
      expect_case(3);
      wait_until_edge(start + UNIT_CYCLES + 1024 + 200);
      status_check(0, "STATUS after two frames at a skew of 1024");
      if (irq)
        fail("irq high with no status event");

      // Skew 1025, dropped
      offsets = '{0, 700, 1025, 13};
      start = start + 2 * UNIT_CYCLES + 1024 + 40;
      queue_frame(0, start, offsets, limits);
      wait_until_edge(start + 1025 + 1024 + 100);
      status_check(SKEW_ERR, "STATUS after a skew of 1025");
      repeat (2) @(posedge hclk);
      if (!irq)
        fail("irq low with SKEW_ERR set and unmasked");
      bus_write(ADDRESS_STATUS, SKEW_ERR);
      status_check(0, "STATUS after clearing SKEW_ERR");
      repeat (2) @(posedge hclk);
      if (irq)
        fail("irq high after SKEW_ERR was cleared");

      // Next aligned frame
      start = start + 1025 + UNIT_CYCLES + 50;
      queue_aligned(6, start);
      expect_case(6);
      finish_run(0);
    endtask

    static task automatic run_sof_phase();
      longint start;
      int offsets [4];
      int limits [4];
      int order [4];
      order = '{1, 5, 3, 7};
      limits = '{0, 0, 0, 0};
      irq_forbidden = 1'b1;
      standard_setup(0, 4'hF);
      set_ready(READY_STALLS);
      start = core_count + 40;
      for (int frame = 0; frame < 4; frame++) begin

        // Taps at p = 0 to 3
        if (frame >= 2) begin
          wait_taps_idle();
          start = taps_free_edge();
        end
        while (phase_of(start) != 0)
          start++;
        for (int k = 0; k < 4; k++)
          offsets[k] = (frame + k) % 4;
        queue_frame(order[frame], start, offsets, limits, frame >= 2);
        expect_case(order[frame]);
        start = start + UNIT_CYCLES + 4;
      end
      finish_run(0);
    endtask

    static task automatic run_seams();
      longint start;
      int offsets [4];
      int limits [4];
      limits = '{0, 0, 0, 0};
      irq_forbidden = 1'b1;
      standard_setup(0, 4'hF);
      set_ready(READY_STALLS);

      // West lanes late, then east lanes
      start = core_count + 40;
      offsets = '{1000, 0, 600, 10};
      queue_frame(6, start, offsets, limits);
      expect_case(6);
      offsets = '{0, 1000, 3, 500};
      queue_frame(7, start + UNIT_CYCLES + 1000, offsets, limits);
      expect_case(7);
      wait_taps_idle();
      wait_results(6000);

      // Full-scale frames of 3 and 4 blocks, with every coefficient bit set in one of them and clear in the other
      for (int number = 12; number < 14; number++) begin
        set_control(1'b0, 1'b0);
        load_registers(case_config(number));
        load_coefficients(config_set(case_config(number)));
        set_control(1'b1, 1'b0);
        offsets = (number == 12) ? '{0, 400, 700, 1020} : '{1024, 10, 600, 0};
        queue_frame(number, taps_free_edge() + 20, offsets, limits);
        expect_case(number);
        wait_taps_idle();
        wait_results(6000);
      end
      $display("%0d seam points compared", seam_points);
      finish_run(0);
    endtask

    static function automatic int scratch_address(int index);
      return (index % 2 == 0) ? (index / 2) % 33 : 929 + (index / 2) % 95;
    endfunction

    static task automatic transfer_once(int transfer, int k, int address, logic [31:0] data,
                                        output logic [31:0] read_data, output bit error, output bit aborted,
                                        output int waits);
      case (transfer)
        TRANSFER_COEFFICIENT:
          ahb_access(1'b1, coefficient_address(k), {16'b0, data[15:0]}, SIZE_WORD, 1'b0, read_data, error,
                     aborted, waits);
        TRANSFER_CAL_WRITE:
          ahb_access(1'b1, ADDRESS_CAL + 4 * address, data, SIZE_WORD, 1'b0, read_data, error, aborted, waits);
        default:
          ahb_access(1'b0, ADDRESS_CAL + 4 * address, 0, SIZE_WORD, 1'b0, read_data, error, aborted, waits);
      endcase
    endtask

    // First access after a reset
    static task automatic first_access_after(int kind, int step, logic [31:0] status_kept, logic [31:0] control_kept);
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      case (step % 4)
        0: expect_error(1'b1, 'h100 + 4 * (step % 16), 0, SIZE_WORD, "DARK in the first cycle after a reset", 1'b1);
        1: begin
          ahb_access(1'b0, ADDRESS_CAL + 4 * scratch_address(0), 0, SIZE_WORD, 1'b1, data, error, aborted, waits);
          if (!error || data !== 0)
            fail($sformatf("CAL read in the first cycle after a reset: %s, data %08h", error ? "ERROR" : "OKAY", data));
        end
        2: read_check(ADDRESS_STATUS, DECODER_RESET | ((kind == RESET_CORE) ? status_kept : 0),
                      "STATUS in the first cycle after a reset", 1'b1);
        default: read_check(ADDRESS_CTRL, (kind == RESET_CORE) ? (control_kept & 32'h2) : 0,
                            "CTRL in the first cycle after a reset", 1'b1);
      endcase
    endtask

    // First access after DECODER_RESET
    static task automatic access_after_ready(int step, int coefficient_set);
      logic [31:0] data;
      int address;
      case (step % 3)
        0: write_coefficient(coefficient_set, 64 + step % 64, 1'b1);
        1: begin
          address = scratch_address(1);
          bus_read(ADDRESS_CAL + 4 * address, data, 1'b1);
          if (data !== calibration_image[address])
            fail($sformatf("CAL[%0d] reads %08h after a reset, expected %08h", address, data,
                           calibration_image[address]));
        end
        default: calibration_write(scratch_address(3), 32'($urandom), 1'b1);
      endcase
    endtask

    static task automatic sweep_step(int kind, int transfer, int cycle, int coefficient_set, real delay_ns = -1.0);
      logic [31:0] read_data;
      logic [31:0] data;
      logic [31:0] macro0;
      logic [31:0] macro1;
      logic [31:0] status_kept;
      logic [31:0] control_kept;
      bit error;
      bit aborted;
      int waits;
      int k;
      int address;
      realtime assert_time;
      bit core;
      bit ahb;
      core = (kind != RESET_AHB);
      ahb = (kind != RESET_CORE);
      k = (sweep_step_count * 37) % 128;
      address = scratch_address(4 + sweep_step_count % 8);
      data = 32'($urandom);

      // Under hresetn, write the value already held, so that either outcome leaves it.
      if (transfer == TRANSFER_COEFFICIENT)
        data = (kind == RESET_AHB) ? {16'b0, coefficients[128 * coefficient_set + k]} : {16'b0, 16'($urandom)};
      bus_read(ADDRESS_STATUS, status_kept);
      status_kept = status_kept & 32'hF;
      bus_read(ADDRESS_CTRL, control_kept);
      repeat ($urandom_range(0, 2)) @(posedge hclk);
      fork
        transfer_once(transfer, k, address, data, read_data, error, aborted, waits);
        begin
          wait (address_driven);
          if (delay_ns >= 0.0)
            #delay_ns;
          else
            #((cycle == 0) ? $urandom_range(3, 90) / 10.0 : 10.0 + 20.0 * (cycle - 1) + $urandom_range(3, 196) / 10.0);
          assert_time = $realtime;
          pulse_resets(core, ahb);
        end
      join

      // Transfer outcome
      if (core && !aborted && assert_time < response_time - 60.0 && !error)
        fail($sformatf("transfer at %03h waiting when rst_n was asserted answered OKAY", haddr));
      if (transfer == TRANSFER_CAL_READ && !aborted) begin
        if (error && read_data !== 0)
          fail($sformatf("CAL read with ERROR returned %08h", read_data));
        if (!error && read_data !== calibration_image[address])
          fail($sformatf("CAL[%0d] read %08h, expected %08h", address, read_data, calibration_image[address]));
      end

      // First cycle after the reset
      if ($realtime == release_time)
        first_access_after(kind, sweep_step_count, status_kept, control_kept);
      wait_decoder_ready();
      access_after_ready(sweep_step_count, coefficient_set);

      // CAL write in both macros or neither
      if (transfer == TRANSFER_CAL_WRITE) begin
        control = (kind == RESET_CORE) ? (control_kept & 32'h2) : 32'h0;
        calibration_pair(address, macro0, macro1);
        if (macro0 !== macro1)
          fail($sformatf("CAL[%0d] differs between the macros: %08h and %08h", address, macro0, macro1));
        if (!aborted && !error && macro0 !== data)
          fail($sformatf("CAL[%0d] reads %08h after a completed write of %08h", address, macro0, data));
        if (macro0 !== data && macro0 !== calibration_image[address])
          fail($sformatf("CAL[%0d] reads %08h, neither old %08h nor new %08h", address, macro0,
                         calibration_image[address], data));
        calibration_image[address] = macro0;
      end
      sweep_step_count++;
    endtask

    // With a step, the reset falls every step_ns over the transfer instead of once in each hclk cycle
    static task automatic sweep_resets(int kind, int coefficient_set, real step_ns = 0.0);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      int waits;
      int length;
      int steps;
      calibration_write(scratch_address(1), 32'($urandom));
      calibration_write(scratch_address(3), 32'($urandom));
      for (int index = 4; index < 12; index++)
        calibration_write(scratch_address(index), 32'($urandom));
      for (int transfer = 0; transfer < 3; transfer++) begin
        transfer_once(transfer, 69, scratch_address(4), {16'b0, coefficients[128 * coefficient_set + 69]},
                      read_data, error, aborted, waits);
        if (transfer == TRANSFER_CAL_WRITE)
          calibration_image[scratch_address(4)] = {16'b0, coefficients[128 * coefficient_set + 69]};
        if (error || aborted)
          fail("transfer before the reset sweep not answered OKAY");
        length = waits + 6;
        if (step_ns > 0.0) begin
          steps = int'((10.0 + 20.0 * length) / step_ns) + 1;
          $display("%0.1f ns: reset %0d stepped %0d times over transfer %0d, which has %0d wait states", $realtime,
                   kind, steps, transfer, waits);
          for (int step = 0; step < steps; step++)
            sweep_step(kind, transfer, 0, coefficient_set, 0.3 + step * step_ns);
        end else begin
          $display("%0.1f ns: reset %0d swept over %0d cycles of transfer %0d, which has %0d wait states", $realtime,
                   kind, length + 1, transfer, waits);
          for (int cycle = 0; cycle <= length; cycle++)
            sweep_step(kind, transfer, cycle, coefficient_set);
        end
      end
    endtask

    static task automatic reset_in_traffic(int kind, logic [31:0] status_before, logic [31:0] control_before);
      longint start;
      longint cut;
      longint rises_before;
      bit core;
      bit ahb;
      core = (kind != RESET_AHB);
      ahb = (kind != RESET_CORE);
      start = taps_free_edge() + 20;
      queue_aligned(0, start);
      expect_case(0);
      queue_aligned(1, start + UNIT_CYCLES);
      expect_case(1, 0);
      cut = start + UNIT_CYCLES + $urandom_range(3000, 7000);
      wait_until_edge(cut);
      rises_before = out_rises;
      pulse_resets(core, ahb);
      if (!core && out_rises - rises_before < 4)
        fail($sformatf("out_clk rose %0d times during hresetn", out_rises - rises_before));
      if (core)
        close_segments();
      first_access_after(kind, 0, status_before, control_before);
      wait_decoder_ready();
      if (kind == RESET_CORE)
        status_check(status_before, "STATUS kept through rst_n");
      else
        status_check(0, "STATUS after hresetn");
      read_check(ADDRESS_CTRL, (kind == RESET_CORE) ? (control_before & 32'h2) : 0, "CTRL after a reset");
      read_check(ADDRESS_ID, ID_VALUE, "ID after a reset");
      if (ahb) begin
        read_check(ADDRESS_IRQ_MASK, 0, "IRQ_MASK after hresetn");
        read_check(ADDRESS_FRAME, 96, "FRAME after hresetn");
        read_check(ADDRESS_INDEX, 'h1000, "INDEX after hresetn");
        read_check(ADDRESS_PEAK_MIN, 0, "PEAK_MIN after hresetn");
      end else begin
        read_check(ADDRESS_IRQ_MASK, {28'b0, irq_mask_now}, "IRQ_MASK kept through rst_n");
        read_check(ADDRESS_FRAME, config_blocks(0), "FRAME kept through rst_n");
        read_check(ADDRESS_INDEX, {16'b0, config_index(0)}, "INDEX kept through rst_n");
        read_check(ADDRESS_PEAK_MIN, {16'b0, config_peak_min(0)}, "PEAK_MIN kept through rst_n");
      end

      // FIFO drains after hresetn
      wait_taps_idle();
      wait_core_edges(600);
      close_segments();
    endtask

    // Misplaced start, SOF_ERR set
    static task automatic misplaced_start();
      int offsets [4];
      int limits [4];
      longint start;
      offsets = '{0, 0, 0, 0};
      limits = '{100, 100, 100, 100};
      start = core_count + 30;
      queue_frame(0, start, offsets, limits);
      queue_aligned(0, start + 100);
      expect_case(0);
      wait_results(UNIT_CYCLES + 4000);
    endtask

    static task automatic run_reset(int kind);
      logic [31:0] status_before;
      logic [31:0] control_before;
      longint start;
      int recovery;
      irq_mask_now = 4'h2;
      standard_setup(0, irq_mask_now);
      set_ready(READY_STALLS);
      misplaced_start();
      status_check(SOF_ERR, "STATUS after a misplaced start of frame");
      if (!irq)
        fail("irq low with SOF_ERR set and unmasked");
      bus_write(ADDRESS_CTRL, 32'h3);
      control = 32'h3;
      status_before = SOF_ERR;
      control_before = 32'h3;
      reset_in_traffic(kind, status_before, control_before);
      if (kind == RESET_CORE) begin
        if (!irq)
          fail("irq low after rst_n with SOF_ERR kept");
        bus_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
        status_check(0, "STATUS after clearing");
      end
      control = (kind == RESET_CORE) ? 32'h2 : 32'h0;
      repeat (2) @(posedge hclk);
      if (irq)
        fail("irq high with STATUS clear");

      calibration_spot_check(4);

      // Recovery frame
      recovery = (kind == RESET_CORE) ? 10 : (kind == RESET_AHB) ? 2 : 11;
      load_registers(case_config(recovery));
      bus_write(ADDRESS_IRQ_MASK, 32'h0);
      irq_mask_now = 0;
      set_control(1'b1, 1'b0);
      set_ready(READY_STALLS);
      start = taps_free_edge() + 30;
      queue_aligned(recovery, start);
      expect_case(recovery);
      finish_run(0);
    endtask

    // Every reset swept over each transfer across clocks, then a frame with the coefficients at their reset values
    static task automatic run_bridge_reset();
      standard_setup(2, 4'h0);
      set_control(1'b0, 1'b0);
      sweep_resets(RESET_AHB, 2);
      sweep_resets(RESET_CORE, 2);
      sweep_resets(RESET_BOTH, 2);
      calibration_spot_check(4);
      load_registers(2);
      set_control(1'b1, 1'b0);
      set_ready(READY_STALLS);
      queue_aligned(10, taps_free_edge() + 30);
      expect_case(10);
      finish_run(0);
    endtask

    // Minimum-length resets

    // First hclk cycle after the last reset pin rises
    static task automatic first_cycle_access(int kind, int trial);
      logic [31:0] data;
      logic [31:0] read_data;
      logic [31:0] mask;
      bit error;
      bit aborted;
      int waits;
      int k;
      case (trial % 4)
        0: begin

          // Refused, and the next frame shows that nothing was written
          k = (7 * trial) % 64;
          data = {20'b0, ~coefficients[128 * coefficient_set_now + k][11:0]};
          ahb_access(1'b1, coefficient_address(k), data, SIZE_WORD, 1'b1, read_data, error, aborted, waits);
          if (!error)
            fail($sformatf("DARK write in the first cycle after %s answered OKAY", kind_name(kind)));
        end
        1: begin
          ahb_access(1'b0, ADDRESS_CAL + 4 * scratch_address(trial), 0, SIZE_WORD, 1'b1, data, error, aborted, waits);
          if (!error || data !== 0)
            fail($sformatf("CAL read in the first cycle after %s: %s, data %08h", kind_name(kind),
                           error ? "ERROR" : "OKAY", data));
        end
        2: begin
          mask = 32'(1 + trial % 15);
          if (mask == {28'b0, irq_mask_now})
            mask = mask ^ 32'h1;
          bus_write(ADDRESS_IRQ_MASK, mask, 1'b1);
          irq_mask_now = mask[3:0];
          read_check(ADDRESS_IRQ_MASK, mask, "IRQ_MASK written in the first cycle after a reset");
        end
        default: read_check(ADDRESS_STATUS, DECODER_RESET, "STATUS in the first cycle after a reset", 1'b1);
      endcase
    endtask

    // Every coefficient of a set, the first in the first cycle after STATUS.DECODER_RESET reads 0
    static task automatic reload_coefficients(int set, int first);
      write_coefficient(set, first, 1'b1);
      for (int k = 0; k < 128; k++)
        if (k != first)
          write_coefficient(set, k);
      coefficient_set_now = set;
    endtask

    // First access once the decoder side has left reset
    static task automatic ready_access(int trial);
      logic [31:0] data;
      int address;
      case (trial % 3)
        0: reload_coefficients((coefficient_set_now == 0) ? 2 : 0, (37 * trial) % 128);
        1: begin
          address = scratch_address(trial);
          calibration_write(address, 32'($urandom), 1'b1);
          read_check(ADDRESS_CAL + 4 * address, calibration_image[address], "CAL written after a reset");
        end
        default: begin
          address = scratch_address(trial + 1);
          bus_read(ADDRESS_CAL + 4 * address, data, 1'b1);
          if (data !== calibration_image[address])
            fail($sformatf("CAL[%0d] reads %08h after a reset, expected %08h", address, data,
                           calibration_image[address]));
        end
      endcase
    endtask

    // One reset in mid-frame with rst_n falling in a given superpixel phase
    static task automatic minimum_trial(int trial, int kind, int phase, real fraction);
      longint start;
      longint fall_edge;
      longint rises_before;
      int number;
      int offsets [4];
      int limits [4];
      bit core;
      bit ahb;
      core = (kind != RESET_AHB);
      ahb = (kind != RESET_CORE);
      number = (coefficient_set_now == 0) ? trial % 2 : 10 + trial % 2;

      // Taps stream through the fall and stop before the release
      start = taps_free_edge() + 20;
      fall_edge = start + 2300 + $urandom_range(0, 600);
      while (phase_of(fall_edge) != phase)
        fall_edge++;
      offsets = '{0, 0, 0, 0};
      for (int k = 0; k < 4; k++)
        limits[k] = int'(fall_edge - start) + 4;
      queue_frame(number, start, offsets, limits);
      expect_case(number, 0);
      status_check(0, "STATUS before the reset");

      // rst_n falls the same fraction of a clk_core period into that cycle in every kind
      wait_edge_time(fall_edge - 1, fraction * period_ns - ((kind == RESET_AHB_FIRST) ? RESET_MINIMUM_NS / 2.0 : 0.0));
      rises_before = out_rises;
      pulse_kind(kind);
      if (!core && out_rises - rises_before < 4)
        fail($sformatf("out_clk rose %0d times during hresetn", out_rises - rises_before));

      // A start of frame at the third clk_core edge after the release, the first active one after rst_n, which the
      // stopped decoder must ignore
      limits = '{64, 64, 64, 64};
      queue_frame(number, core_count + 3, offsets, limits);
      first_cycle_access(kind, trial);

      // The stopped frame's words leave the FIFO after hresetn alone
      if (!core)
        wait_core_edges(600);
      close_segments();
      wait_decoder_ready();
      status_check(0, $sformatf("STATUS after %s", kind_name(kind)));
      read_check(ADDRESS_CTRL, 0, $sformatf("CTRL after %s", kind_name(kind)));
      if (core)
        coefficient_set_now = 2;
      ready_access(trial);
      if (ahb) begin
        load_registers(0);
        bus_write(ADDRESS_IRQ_MASK, {28'b0, irq_mask_now});
      end else begin
        read_check(ADDRESS_FRAME, config_blocks(0), "FRAME kept through rst_n");
        read_check(ADDRESS_INDEX, {16'b0, config_index(0)}, "INDEX kept through rst_n");
        read_check(ADDRESS_PEAK_MIN, {16'b0, config_peak_min(0)}, "PEAK_MIN kept through rst_n");
      end
      set_control(1'b1, 1'b0);
    endtask

    // rst_n alone in each phase of the superpixel period, then hresetn alone, together and staggered
    static task automatic run_reset_minimum();
      int kind;
      int phase;
      real fraction;
      int number;
      irq_forbidden = 1'b1;
      irq_mask_now = 4'hF;
      standard_setup(0, irq_mask_now);
      coefficient_set_now = 0;
      set_ready(READY_STALLS);
      for (int trial = 0; trial < 24; trial++) begin
        if (trial < 16) begin
          kind = RESET_CORE;
          phase = trial;
        end else begin
          kind = (trial % 4 == 0) ? RESET_AHB : (trial % 4 == 1) ? RESET_BOTH : (trial % 4 == 2) ? RESET_CORE_FIRST
                 : RESET_AHB_FIRST;
          phase = (5 * trial) % 16;
        end
        fraction = ((3 * trial) % 8 + 0.5) / 8.0;
        minimum_trial(trial, kind, phase, fraction);
      end
      $display("%0.1f ns: 24 minimum-length resets in mid-frame, %0d rst_n releases phase-checked", $realtime,
               releases_checked);

      // Whole frame
      number = (coefficient_set_now == 0) ? 1 : 11;
      queue_aligned(number, taps_free_edge() + 30);
      expect_case(number);
      finish_run(0);
    endtask

    // Resets across clock crossings

    // Two frames of 50 pixels, whose second start of frame sets SOF_ERR in a running decoder
    static task automatic misplaced_pair(longint start);
      int offsets [4];
      int limits [4];
      offsets = '{0, 0, 0, 0};
      limits = '{50, 50, 50, 50};
      queue_frame(0, start, offsets, limits);
      queue_frame(0, start + 50, offsets, limits);
    endtask

    // The decoder runs exactly when a misplaced start of frame sets SOF_ERR
    static task automatic probe_decoder(bit running, string what);
      longint start;
      start = taps_free_edge() + (running ? 60 : 10);
      misplaced_pair(start);
      wait_until_edge(start + 110);
      status_check(running ? SOF_ERR : 0, what);
      bus_write(ADDRESS_STATUS, SOF_ERR);
    endtask

    // A reset in each clk_core cycle of the SOF_ERR toggle's way into hclk
    static task automatic event_step(int kind, real delay_ns, real latency_ns);
      logic [31:0] status;
      longint start;
      realtime assert_time;
      set_control(1'b1, 1'b0);
      start = taps_free_edge() + 60;
      misplaced_pair(start);
      wait_edge_time(start + 50, delay_ns);
      assert_time = $realtime;
      pulse_kind(kind);
      wait_taps_idle();
      wait_decoder_ready();
      bus_read(ADDRESS_STATUS, status);
      if (kind == RESET_CORE) begin
        if ((status & ~SOF_ERR) != 0)
          fail($sformatf("STATUS %03h after rst_n in the SOF_ERR crossing", status));
        if (assert_time > edge_time(start + 50) + latency_ns + 20.0 && (status & SOF_ERR) == 0)
          fail("SOF_ERR seen before rst_n was lost");
      end else if (status != 0) begin
        fail($sformatf("STATUS %03h after %s in the SOF_ERR crossing", status, kind_name(kind)));
      end

      // No stale toggle after the reset
      bus_write(ADDRESS_STATUS, 32'hF);
      repeat (8) @(posedge hclk);
      status_check(0, $sformatf("STATUS after %s in the SOF_ERR crossing and a clear", kind_name(kind)));
    endtask

    // A reset while the FIFO overflows in every clk_qtr cycle, so that a FIFO_OVF toggle is always on its way
    static task automatic overflow_step(int kind, int step);
      longint start;
      int offsets [4];
      int limits [4];
      logic [31:0] status;
      load_registers(2);
      set_control(1'b1, 1'b0);
      set_ready(READY_LOW);
      start = taps_free_edge() + 60;
      offsets = '{0, 0, 0, 0};
      limits = '{2600, 2600, 2600, 2600};
      queue_frame(10, start, offsets, limits);
      expect_case(10, 0, -1, 1'b1);
      wait_until_edge(start + 2380);
      status_check(FIFO_OVF, "STATUS while the FIFO overflows");
      wait_edge_time(start + 2400 + step / 2, (0.25 + 0.5 * (step % 2)) * period_ns);
      pulse_kind(kind);
      set_ready(READY_HIGH);
      if (kind == RESET_AHB)
        wait_core_edges(600);
      close_segments();
      wait_taps_idle();
      wait_decoder_ready();
      bus_read(ADDRESS_STATUS, status);
      if (status != ((kind == RESET_CORE) ? FIFO_OVF : 0))
        fail($sformatf("STATUS %03h after %s in the FIFO_OVF crossing", status, kind_name(kind)));
      bus_write(ADDRESS_STATUS, 32'hF);
      repeat (8) @(posedge hclk);
      status_check(0, $sformatf("STATUS after %s in the FIFO_OVF crossing and a clear", kind_name(kind)));
    endtask

    // A reset in each clk_core cycle of the ENABLE crossing, which must leave the decoder stopped
    static task automatic enable_step(int kind, real delay_ns, bit recheck);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      int waits;
      wait_core_edges(20);
      fork
        ahb_access(1'b1, ADDRESS_CTRL, 32'h1, SIZE_WORD, 1'b0, read_data, error, aborted, waits);
        begin
          wait (address_driven);
          #delay_ns;
          pulse_kind(kind);
        end
      join
      wait_decoder_ready();
      read_check(ADDRESS_CTRL, 0, $sformatf("CTRL after %s in the ENABLE crossing", kind_name(kind)));
      probe_decoder(1'b0, $sformatf("STATUS of a decoder stopped by %s", kind_name(kind)));
      if (recheck) begin
        set_control(1'b1, 1'b0);
        probe_decoder(1'b1, $sformatf("STATUS of a decoder enabled after %s", kind_name(kind)));
        set_control(1'b0, 1'b0);
      end
    endtask

    static task automatic run_reset_transfer();
      real step_ns;
      real latency_ns;
      longint start;
      int kinds [3];
      int count;
      kinds = '{RESET_AHB, RESET_CORE, RESET_BOTH};
      step_ns = 0.875 * period_ns;
      standard_setup(2, 4'h0);
      set_control(1'b0, 1'b0);

      // Bridge transfers
      for (int index = 0; index < 3; index++)
        sweep_resets(kinds[index], 2, step_ns);

      // SOF_ERR crossing, timed from the misplaced pixel to irq
      bus_write(ADDRESS_IRQ_MASK, SOF_ERR);
      set_control(1'b1, 1'b0);
      irq_rise_time = -1.0;
      start = taps_free_edge() + 60;
      misplaced_pair(start);
      wait_until_edge(start + 250);
      latency_ns = irq_rise_time - edge_time(start + 50);
      if (irq_rise_time < 0.0 || latency_ns < 0.0 || latency_ns > 300.0)
        fail($sformatf("irq after a misplaced start of frame at %0.1f ns", irq_rise_time));
      status_check(SOF_ERR, "STATUS after a misplaced start of frame");
      bus_write(ADDRESS_STATUS, SOF_ERR);
      bus_write(ADDRESS_IRQ_MASK, 0);
      set_control(1'b0, 1'b0);
      count = 0;
      for (int index = 0; index < 3; index++)
        for (real delay = -period_ns; delay < latency_ns + 20.0; delay += step_ns) begin
          event_step(kinds[index], delay, latency_ns);
          count++;
        end
      $display("%0.1f ns: %0d resets in the SOF_ERR crossing, which takes %0.1f ns to irq", $realtime, count,
               latency_ns);

      // FIFO_OVF crossing, the reset falling in each half of the four clk_core cycles of a clk_qtr period
      count = 0;
      for (int index = 0; index < 3; index++)
        for (int step = 0; step < ((kinds[index] == RESET_CORE) ? 4 : 8); step++) begin
          overflow_step(kinds[index], (kinds[index] == RESET_CORE) ? 2 * step + step % 2 : step);
          count++;
        end
      $display("%0.1f ns: %0d resets while the FIFO overflows", $realtime, count);
      set_control(1'b0, 1'b0);

      // ENABLE crossing
      count = 0;
      for (int index = 0; index < 3; index++)
        for (real delay = 0.3; delay < 260.0; delay += step_ns) begin
          enable_step(kinds[index], delay, count % 8 == 0);
          count++;
        end
      $display("%0.1f ns: %0d resets in the ENABLE crossing", $realtime, count);

      // Frame with the reset coefficients
      calibration_spot_check(4);
      load_registers(2);
      set_control(1'b1, 1'b0);
      set_ready(READY_STALLS);
      queue_aligned(10, taps_free_edge() + 30);
      expect_case(10);
      finish_run(0);
    endtask

    // Random start

    static task automatic run_random_start(int order, int number);
      if (start_probe === 64'd0 || $isunknown(start_probe))
        fail($sformatf("start state %016h is not random", start_probe));
      forget_calibration();
      control = '0;

      // The slave's state means nothing until hresetn
      bus_raw = 1'b1;
      bus_idle();
      #(150.0 + $urandom_range(0, 199) / 10.0);
      case (order)
        RESET_CORE_FIRST: begin
          monitor_on = 1'b1;
          pulse_resets(1'b1, 1'b0);
          phase_check_on = 1'b1;
          wait_core_edges(300);
          pulse_resets(1'b0, 1'b1);
          bus_raw = 1'b0;
          read_check(ADDRESS_STATUS, DECODER_RESET, "STATUS in the first cycle after hresetn", 1'b1);
        end
        RESET_AHB_FIRST: begin
          pulse_resets(1'b0, 1'b1);
          bus_raw = 1'b0;
          bus_write(ADDRESS_FRAME, config_blocks(case_config(number)), 1'b1);
          read_check(ADDRESS_CTRL, 0, "CTRL after hresetn");
          read_check(ADDRESS_IRQ_MASK, 0, "IRQ_MASK after hresetn");
          read_check(ADDRESS_INDEX, 'h1000, "INDEX after hresetn");
          read_check(ADDRESS_PEAK_MIN, 0, "PEAK_MIN after hresetn");
          repeat (20) @(posedge hclk);
          monitor_on = 1'b1;
          pulse_resets(1'b1, 1'b0);
          phase_check_on = 1'b1;
          expect_error(1'b1, 'h100, 32'h0FF, SIZE_WORD, "DARK in the first cycle after rst_n", 1'b1);
          wait_decoder_ready();

          // Events of the decoder's random state before rst_n may stand in STATUS
          bus_write(ADDRESS_STATUS, 32'hF);
        end
        default: begin
          monitor_on = 1'b1;
          pulse_resets(1'b1, 1'b1);
          phase_check_on = 1'b1;
          bus_raw = 1'b0;
          read_check(ADDRESS_STATUS, DECODER_RESET, "STATUS in the first cycle after both resets", 1'b1);
        end
      endcase
      wait_decoder_ready();
      status_check(0, "STATUS after the resets");
      read_check(ADDRESS_ID, ID_VALUE, "ID after the resets");
      read_check(ADDRESS_CTRL, 0, "CTRL after the resets");
      read_check(ADDRESS_IRQ_MASK, 0, "IRQ_MASK after the resets");
      read_check(ADDRESS_FRAME, (order == RESET_AHB_FIRST) ? config_blocks(case_config(number)) : 96,
                 "FRAME after the resets");
      read_check(ADDRESS_INDEX, 'h1000, "INDEX after the resets");
      read_check(ADDRESS_PEAK_MIN, 0, "PEAK_MIN after the resets");
      if (irq)
        fail("irq high after the resets");

      // A frame on the coefficients that rst_n left
      irq_forbidden = 1'b1;
      bus_write(ADDRESS_IRQ_MASK, 32'hF);
      load_registers(case_config(number));
      load_calibration();
      calibration_spot_check(2);
      set_control(1'b1, 1'b0);
      set_ready(READY_STALLS);
      queue_aligned(number, taps_free_edge() + 30);
      expect_case(number);
      finish_run(0);
    endtask

    static task automatic run_registers();
      int offsets [4];
      int limits [4];
      longint start;
      offsets = '{0, 0, 0, 0};
      bring_up();

      // Reset values
      read_check(ADDRESS_ID, ID_VALUE, "ID");
      read_check(ADDRESS_CTRL, 0, "CTRL reset value");
      read_check(ADDRESS_STATUS, 0, "STATUS reset value");
      read_check(ADDRESS_IRQ_MASK, 0, "IRQ_MASK reset value");
      read_check(ADDRESS_FRAME, 96, "FRAME reset value");
      read_check(ADDRESS_INDEX, 'h1000, "INDEX reset value");
      read_check(ADDRESS_PEAK_MIN, 0, "PEAK_MIN reset value");
      if (irq)
        fail("irq high after reset");
      for (int lane = 0; lane < 4; lane++)
        read_check('h100 + 'h84 * lane, 0, "DARK reads as zero");
      read_check('h140 + 'h80 * 3 + 4 * 15, 0, "GAIN reads as zero");
      read_check('h01C, 0, "unmapped 01C");
      read_check('h0FC, 0, "unmapped 0FC");
      read_check('h300, 0, "unmapped 300");
      read_check('h800, 0, "unmapped 800");

      // Fields, masks and ignored address bits
      bus_write(ADDRESS_IRQ_MASK, 32'hFFFF_FFFF);
      read_check(ADDRESS_IRQ_MASK, 32'hF, "IRQ_MASK field");
      bus_write(ADDRESS_IRQ_MASK, 32'hA5A5_A5A5);
      read_check(ADDRESS_IRQ_MASK, 32'h5, "IRQ_MASK field");
      bus_write(ADDRESS_FRAME, 32'hFFFF_FFFF);
      read_check(ADDRESS_FRAME, 32'h7F, "FRAME field");
      bus_write(ADDRESS_FRAME, 32'h5A5A_5A2A);
      read_check(ADDRESS_FRAME, 32'h2A, "FRAME field");
      bus_write(ADDRESS_INDEX, 32'hFFFF_FFFF);
      read_check(ADDRESS_INDEX, 32'hFFFF, "INDEX field");
      bus_write(ADDRESS_INDEX, 32'h1234_A55A);
      read_check(ADDRESS_INDEX, 32'hA55A, "INDEX field");
      bus_write(ADDRESS_PEAK_MIN, 32'hFFFF_FFFF);
      read_check(ADDRESS_PEAK_MIN, 32'hFFFF, "PEAK_MIN field");
      bus_write(ADDRESS_PEAK_MIN, 32'h8765_5AA5);
      read_check(ADDRESS_PEAK_MIN, 32'h5AA5, "PEAK_MIN field");
      bus_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
      read_check(ADDRESS_CTRL, 32'h2, "CTRL field");
      bus_write(ADDRESS_CTRL + 2, 32'h0);
      read_check(ADDRESS_CTRL + 1, 32'h0, "CTRL with haddr[1:0] set");
      bus_write(ADDRESS_IRQ_MASK + 3, 32'h9);
      read_check(ADDRESS_IRQ_MASK + 2, 32'h9, "IRQ_MASK with haddr[1:0] set");
      bus_write('h01C, 32'hFFFF_FFFF);
      bus_write('h80C, 32'hFFFF_FFFF);
      bus_write('h0F8, 32'hFFFF_FFFF);
      read_check(ADDRESS_IRQ_MASK, 32'h9, "IRQ_MASK after unmapped writes");
      read_check(ADDRESS_CTRL, 32'h0, "CTRL after unmapped writes");
      read_check(ADDRESS_FRAME, 32'h2A, "FRAME after unmapped writes");
      read_check(ADDRESS_ID, ID_VALUE, "ID after unmapped writes");
      bus_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
      read_check(ADDRESS_STATUS, 0, "STATUS after writing ones");

      // Transfers not taken
      bus_raw = 1'b1;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b10;
      hwrite = 1'b1;
      haddr = ADDRESS_IRQ_MASK;
      hsize = SIZE_WORD;
      @(negedge hclk);
      hwdata = 32'h6;
      hsel = 1'b1;
      htrans = 2'b00;
      @(negedge hclk);
      hwdata = 32'h6;
      htrans = 2'b01;
      @(negedge hclk);
      hwdata = 32'h6;
      bus_idle();
      read_check(ADDRESS_IRQ_MASK, 32'h9, "IRQ_MASK after transfers that were not taken");

      // Pipelined write and read
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b1;
      haddr = ADDRESS_INDEX;
      hsize = SIZE_WORD;
      @(posedge hclk);
      #0.1;
      hwdata = 32'h0000_3C3C;
      hwrite = 1'b0;
      @(posedge hclk);
      if (!hreadyout || hresp)
        fail("pipelined write not answered at once");
      #0.1;
      bus_idle();
      @(posedge hclk);
      if (!hreadyout || hresp || hrdata !== 32'h3C3C)
        fail($sformatf("pipelined read after write returned %08h", hrdata));
      #0.1;

      // INCR4 write burst
      burst_write(ADDRESS_IRQ_MASK, '{32'h5, 32'h11, 32'h2345, 32'h0321});
      read_check(ADDRESS_IRQ_MASK, 32'h5, "IRQ_MASK from a burst");
      read_check(ADDRESS_FRAME, 32'h11, "FRAME from a burst");
      read_check(ADDRESS_INDEX, 32'h2345, "INDEX from a burst");
      read_check(ADDRESS_PEAK_MIN, 32'h0321, "PEAK_MIN from a burst");
      bus_raw = 1'b0;
      bus_write(ADDRESS_IRQ_MASK, 32'h9);

      // Sizes other than a word
      for (int size = 0; size < 8; size++) begin
        if (size == SIZE_WORD)
          continue;
        expect_error(1'b1, ADDRESS_IRQ_MASK, 32'h3, 3'(size), "IRQ_MASK with a size other than word");
        expect_error(1'b0, ADDRESS_ID, 0, 3'(size), "ID with a size other than word");
      end
      read_check(ADDRESS_IRQ_MASK, 32'h9, "IRQ_MASK after writes of other sizes");

      // Coefficients and calibration
      load_registers(0);
      load_coefficients(0);
      expect_error(1'b1, 'h100, 32'h5, 3'b001, "DARK with a halfword size");
      load_calibration();
      calibration_write(scratch_address(0), 32'hFEDC_BA98);
      calibration_write(scratch_address(1), 32'h0123_4567);
      expect_error(1'b1, ADDRESS_CAL + 4 * scratch_address(0), 32'h1234_5678, 3'b000, "CAL with a byte size");
      expect_error(1'b0, ADDRESS_CAL + 4 * scratch_address(1), 0, 3'b011, "CAL with a doubleword size");
      calibration_spot_check(8);
      set_control(1'b0, 1'b1);
      read_check(ADDRESS_CTRL, 32'h2, "CTRL with CAL_SEL");
      read_check(ADDRESS_CAL + 4 * scratch_address(0), 32'hFEDC_BA98, "CAL from macro 1");
      set_control(1'b0, 1'b0);
      read_check(ADDRESS_CAL + 4 * scratch_address(1), 32'h0123_4567, "CAL from macro 0");

      // CAL access and ENABLE
      set_control(1'b1, 1'b0);
      expect_error(1'b1, ADDRESS_CAL + 4 * scratch_address(0), 32'h1111_1111, SIZE_WORD, "CAL write while enabled");
      begin
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int waits;
        ahb_access(1'b0, ADDRESS_CAL + 4 * scratch_address(1), 0, SIZE_WORD, 1'b0, read_data, error, aborted, waits);
        if (!error || read_data !== 0)
          fail($sformatf("CAL read while enabled: %s, data %08h", error ? "ERROR" : "OKAY", read_data));
      end
      write_coefficient(0, 70);
      set_control(1'b0, 1'b0);
      read_check(ADDRESS_CAL + 4 * scratch_address(0), 32'hFEDC_BA98, "CAL just after ENABLE was cleared", 1'b1);
      set_control(1'b1, 1'b0);
      set_control(1'b0, 1'b0);
      calibration_write(scratch_address(1), 32'h7654_3210, 1'b1);
      read_check(ADDRESS_CAL + 4 * scratch_address(1), 32'h7654_3210, "CAL written just after ENABLE was cleared");

      // Status events, IRQ_MASK and W1C
      bus_write(ADDRESS_IRQ_MASK, 32'h0);
      set_control(1'b1, 1'b0);
      limits = '{1, -1, -1, -1};
      start = core_count + 20;
      queue_frame(0, start, offsets, limits);
      wait_until_edge(start + 1100);
      status_check(SKEW_ERR, "STATUS after a lone start of frame");
      if (irq)
        fail("irq high with IRQ_MASK clear");
      limits = '{200, -1, -1, -1};
      queue_frame(0, core_count + 10, offsets, limits);
      wait_until_edge(core_count + 1300);
      status_check(SKEW_ERR | SOF_ERR, "STATUS after a misplaced start of frame");
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        bus_write(ADDRESS_IRQ_MASK, 32'(1 << bit_index));
        repeat (2) @(posedge hclk);
        if (irq !== (bit_index < 2))
          fail($sformatf("irq %0d with IRQ_MASK %0h and STATUS 3", irq, 1 << bit_index));
      end
      bus_write(ADDRESS_STATUS, 32'h0);
      status_check(SKEW_ERR | SOF_ERR, "STATUS after writing 0");
      bus_write(ADDRESS_STATUS, SKEW_ERR | DECODER_RESET | TAG_ERR);
      status_check(SOF_ERR, "STATUS after clearing SKEW_ERR");
      bus_write(ADDRESS_IRQ_MASK, 32'h1);
      repeat (2) @(posedge hclk);
      if (irq)
        fail("irq high after its bit was cleared");
      bus_write(ADDRESS_IRQ_MASK, 32'hE);
      repeat (2) @(posedge hclk);
      if (!irq)
        fail("irq low with SOF_ERR set and unmasked");
      bus_write(ADDRESS_STATUS, SOF_ERR);
      status_check(0, "STATUS after clearing SOF_ERR");
      repeat (2) @(posedge hclk);
      if (irq)
        fail("irq high with STATUS clear");

      // Configuration taken at enable
      set_control(1'b0, 1'b0);
      set_control(1'b1, 1'b0);
      set_ready(READY_STALLS);
      start = taps_free_edge() + 20;
      queue_aligned(0, start);
      expect_case(0);
      wait_until_edge(start + 2000);
      load_registers(3);
      queue_aligned(1, start + UNIT_CYCLES);
      expect_case(1);
      wait_taps_idle();
      wait_results(6000);
      set_control(1'b0, 1'b0);
      set_control(1'b1, 1'b0);
      queue_aligned(8, taps_free_edge() + 20);
      expect_case(8);
      finish_run(0);
    endtask

    // Pairs of neighbouring output words whose two peaks trade strength, at bands 5 and 10 with flat neighbours
    static task automatic check_swaps(int number);
      logic [63:0] one;
      logic [63:0] other;
      int count;
      count = 0;
      while (count < 128 && swap_offsets[count] != 16'hFFFF) begin
        one = taken[case_base(number) + int'(swap_offsets[count])];
        other = taken[case_base(number) + int'(swap_offsets[count]) + 1];
        if (one[62:61] != 2'b11 || other[62:61] != 2'b11 || one[59:0] != other[59:0]
            || one[59:40] != calibration_image[5 * 64][19:0]
            || one[39:20] != calibration_image[10 * 64][19:0])
          fail($sformatf("swapped peaks at word %0d: %s, then %s", swap_offsets[count], describe(one),
                         describe(other)));
        count++;
      end
      if (count == 0)
        fail("no pairs of swapped peaks listed");
      $display("%0d pairs of points with swapped peak strengths compared", count);
    endtask

    // ENABLE cleared while a strip's points are on their way and set again at once, with a table access or none between
    static task automatic run_restart();
      longint start;
      int offsets [4];
      int limits [4];
      logic [31:0] data;
      logic [31:0] macro0;
      logic [31:0] macro1;
      int address;
      irq_forbidden = 1'b1;
      standard_setup(0, 4'hF);
      set_ready(READY_STALLS);

      // Swapped peak strengths
      queue_aligned(5, core_count + 40);
      expect_case(5);
      wait_taps_idle();
      wait_results(6000);
      check_swaps(5);

      // Strip 0 of each frame is written by pixel 2048, and its points leave the lanes over the next 2048 cycles.
      offsets = '{0, 0, 0, 0};
      limits = '{3072, 3072, 3072, 3072};
      for (int trial = 0; trial < 12; trial++) begin
        start = taps_free_edge() + 20;
        queue_frame(0, start, offsets, limits);
        expect_case(0, 0, 512);
        wait_until_edge(start + 2200 + 61 * trial);
        bus_write(ADDRESS_CTRL, 32'h0, 1'b1);
        case (trial % 3)
          0: calibration_write(scratch_address(trial), 32'($urandom), 1'b1);
          1: begin
            address = 64 * 5;
            bus_read(ADDRESS_CAL + 4 * address, data, 1'b1);
            if (data !== calibration_image[address])
              fail($sformatf("CAL[%0d] read %08h while points were on their way, expected %08h", address, data,
                             calibration_image[address]));
          end
          default: ;
        endcase
        bus_write(ADDRESS_CTRL, 32'h1, 1'b1);
        wait_taps_idle();
      end

      // A whole frame after the last restart
      queue_aligned(1, taps_free_edge() + 20);
      expect_case(1);
      wait_taps_idle();
      wait_results(6000);
      set_control(1'b0, 1'b0);
      for (int trial = 0; trial < 12; trial += 3) begin
        calibration_pair(scratch_address(trial), macro0, macro1);
        if (macro0 !== calibration_image[scratch_address(trial)] || macro1 !== macro0)
          fail($sformatf("CAL[%0d] reads %08h and %08h, written %08h", scratch_address(trial), macro0, macro1,
                         calibration_image[scratch_address(trial)]));
      end
      finish_run(0);
    endtask

    static task automatic run_overflow();
      longint start;
      int gap_low;
      int gap_high;
      standard_setup(0, 4'h8);
      start = core_count + 40;
      queue_aligned(2, start);
      expect_case(2, -1, -1, 1'b1);
      queue_aligned(3, start + UNIT_CYCLES);
      expect_case(3, -1, -1, 1'b1);

      // Stalls at the guarantee
      ready_stall_limit = 28;
      set_ready(READY_LIMIT);
      wait_until_edge(start + 2048 + 3000);
      set_ready(READY_HIGH);
      wait_core_edges(200);
      status_check(0, "STATUS after stalls within the guarantee");
      if (irq)
        fail("irq high before an overflow");

      // Overflow
      @(negedge out_clk);
      set_ready(READY_LOW);
      repeat (200) @(negedge out_clk);
      set_ready(READY_HIGH);
      wait_core_edges(200);
      status_check(FIFO_OVF, "STATUS after a long stall");
      if (!irq)
        fail("irq low with FIFO_OVF set and unmasked");

      // Clear during an overflow
      wait_until_edge(start + UNIT_CYCLES + 3000);
      bus_write(ADDRESS_STATUS, FIFO_OVF);
      status_check(0, "STATUS after clearing FIFO_OVF");
      set_ready(READY_LOW);
      repeat (120) @(negedge out_clk);
      bus_write(ADDRESS_STATUS, FIFO_OVF);
      status_check(FIFO_OVF, "STATUS cleared while the FIFO overflows");
      repeat (100) @(negedge out_clk);
      set_ready(READY_HIGH);
      wait_results(4 * UNIT_CYCLES);
      bus_write(ADDRESS_STATUS, FIFO_OVF);

      // One gap per long stall
      foreach (finished[index]) begin
        gap_low = long_stalls[index] / 2 - 20;
        gap_high = long_stalls[index] / 2 - 12;
        $display("case %0d: stall of %0d cycles, %0d points dropped", finished[index].number, long_stalls[index],
                 finished[index].dropped);
        if (finished[index].gaps != 1 || finished[index].dropped < gap_low || finished[index].dropped > gap_high)
          fail($sformatf("case %0d: %0d points dropped in %0d gaps after a stall of %0d cycles",
                         finished[index].number, finished[index].dropped, finished[index].gaps, long_stalls[index]));
      end
      finish_run(0);
    endtask

    static task automatic run_sof_err();
      longint start;
      longint restart;
      int offsets [4];
      int limits [4];
      standard_setup(0, 4'h2);
      set_ready(READY_STALLS);

      // Tap 1 leads by 600 cycles and restarts after writing strip 1, which the sequencer must then not start.
      start = core_count + 40;
      offsets = '{600, 0, 600, 600};
      limits = '{4300 + 900 - 600, 4300, 4300 + 950 - 600, 4300 + 1000 - 600};
      queue_frame(5, start, offsets, limits);
      expect_case(5, 0, 512);
      restart = start + 4300;
      offsets = '{900, 0, 950, 1000};
      limits = '{0, 0, 0, 0};
      queue_frame(6, restart, offsets, limits);
      expect_case(6);
      wait_until_edge(restart + 1100);
      status_check(SOF_ERR, "STATUS after misplaced starts of frame");
      if (!irq)
        fail("irq low with SOF_ERR set and unmasked");
      bus_write(ADDRESS_STATUS, SOF_ERR);
      bus_write(ADDRESS_IRQ_MASK, 32'hF);

      // ENABLE cleared mid-frame
      start = restart + 1000 + UNIT_CYCLES;
      queue_aligned(7, start);
      expect_case(7, 0, 1024);
      wait_until_edge(start + 5000);
      set_control(1'b0, 1'b0);
      wait_core_edges(800);
      close_segments();

      // Misplaced starts of frame in two pairs of lanes two cycles apart
      for (int trial = 0; trial < 24; trial++) begin
        set_control(1'b1, 1'b0);
        start = taps_free_edge() + 20;
        offsets = '{0, 0, 0, 0};
        limits = '{50, 50, 50, 50};
        queue_frame(0, start, offsets, limits);
        case (trial % 3)
          0: offsets = '{0, 0, 2, 2};
          1: offsets = '{0, 2, 0, 2};
          default: offsets = '{2, 0, 0, 2};
        endcase
        queue_frame(0, start + 50, offsets, limits);
        wait_until_edge(start + 200);
        status_check(SOF_ERR, "STATUS after misplaced starts of frame two cycles apart");
        bus_write(ADDRESS_STATUS, SOF_ERR);
        set_control(1'b0, 1'b0);
      end
      set_control(1'b1, 1'b0);

      // Coefficients changed while enabled
      for (int k = 0; k < 128; k++)
        if (coefficients[128 + k] != coefficients[k])
          write_coefficient(1, k);
      start = taps_free_edge() + 20;
      queue_aligned(9, start);
      expect_case(9);
      finish_run(0);
    endtask

  endclass

  // Watchdog
  initial begin
    #3_000_000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    $readmemh("tests/cases/pixels.hex", pixels);
    $readmemh("tests/cases/expected.hex", expected);
    $readmemh("tests/cases/cases.hex", cases);
    $readmemh("tests/cases/configs.hex", configs);
    $readmemh("tests/cases/coefficients.hex", coefficients);
    $readmemh("tests/cases/peak_swap.hex", swap_offsets);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk_core period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": Bench::run_workload();
      "skew": Bench::run_skew();
      "sof_phase": Bench::run_sof_phase();
      "seams": Bench::run_seams();
      "reset_core": Bench::run_reset(RESET_CORE);
      "reset_ahb": Bench::run_reset(RESET_AHB);
      "reset_both": Bench::run_reset(RESET_BOTH);
      "bridge_reset": Bench::run_bridge_reset();
      "reset_minimum": Bench::run_reset_minimum();
      "reset_transfer": Bench::run_reset_transfer();
      "random_core_first": Bench::run_random_start(RESET_CORE_FIRST, 10);
      "random_ahb_first": Bench::run_random_start(RESET_AHB_FIRST, 11);
      "random_both": Bench::run_random_start(RESET_BOTH, 10);
      "registers": Bench::run_registers();
      "overflow": Bench::run_overflow();
      "sof_err": Bench::run_sof_err();
      "restart": Bench::run_restart();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
