// Frame testbench of hsd_lane: a misplaced start of frame while strip 1 is processed
`timescale 1ns/1ps

module hsd_lane_frame_tb #(
  parameter int INTERPOLATORS = 2
);

  localparam int UNIT_CYCLES = 8192;
  localparam int UNITS = 6;
  localparam int ENTRIES = 12;
  localparam int LANE_POINTS = 512;
  localparam int MESSAGE_LIMIT = 24;
  localparam int DRAIN_CYCLES = 6000;
  localparam int START_WINDOW = 64;
  localparam int CUT_MARGIN_COLUMNS = 6;

  localparam int RING_0 = 0;
  localparam int RING_1 = 1;
  localparam int RING_2 = 2;

  // Clocks and resets, as the divider of the top gives them
  logic clk = 1'b0;
  wire  clk_core;
  wire  clk_half;
  logic [3:0] p = 4'd0;
  logic rst_core_n = 1'b0;
  logic rst_half_n = 1'b0;

  hsd_clock_gate u_gate_core (
    .clk(clk),
    .enable(1'b1),
    .test_enable(1'b0),
    .gated_clk(clk_core)
  );

  hsd_clock_gate u_gate_half (
    .clk(clk),
    .enable(p[0]),
    .test_enable(1'b0),
    .gated_clk(clk_half)
  );

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      p <= 4'd0;
    else
      p <= p + 4'd1;

  always @(posedge clk_core)
    if (!rst_core_n)
      rst_half_n <= 1'b0;
    else if (p == 4'd2)
      rst_half_n <= 1'b1;

  // Ports of the lane
  logic [11:0] tap_data = '0;
  logic        tap_valid = 1'b0;
  logic        tap_sof = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [6:0]  cfg_blocks = 7'd1;
  logic [15:0] cfg_peak_min = '0;
  logic        cfg_valid = 1'b0;
  logic [4:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        seq_start = 1'b0;
  logic        seq_first = 1'b0;
  wire         stat_sof;
  wire         stat_strip_done;
  wire         stat_sof_err;
  wire         edge_out_valid;
  wire  [3:0]  edge_out_addr;
  wire  [63:0] edge_out_data;
  wire         res_valid;
  wire         res_first;
  wire  [1:0]  res_tag;
  wire  [1:0]  res_peak_valid;
  wire  [9:0]  res_peak0;
  wire  [9:0]  res_peak1;
  wire  [3:0]  scan_out;

  // A lane netlist has no parameter, so the default count takes the plain instance. Verilator checks the override
  // even in the branch that is not built, so its missing-parameter error is waived there.
  if (INTERPOLATORS == 2) begin : g_lane
    hsd_lane dut (
      .clk_core       (clk_core),
      .clk_half       (clk_half),
      .rst_core_n     (rst_core_n),
      .rst_half_n     (rst_half_n),
      .test_mode      (1'b0),
      .scan_enable    (1'b0),
      .scan_in        (4'h0),
      .scan_out       (scan_out),
      .tap_data       (tap_data),
      .tap_valid      (tap_valid),
      .tap_sof        (tap_sof),
      .cfg_enable     (cfg_enable),
      .cfg_blocks     (cfg_blocks),
      .cfg_peak_min   (cfg_peak_min),
      .cfg_valid      (cfg_valid),
      .cfg_addr       (cfg_addr),
      .cfg_data       (cfg_data),
      .seq_start      (seq_start),
      .seq_first      (seq_first),
      .stat_sof       (stat_sof),
      .stat_strip_done(stat_strip_done),
      .stat_sof_err   (stat_sof_err),
      .edge_west      (1'b0),
      .edge_in_valid  (1'b0),
      .edge_in_addr   (4'h0),
      .edge_in_data   (64'h0),
      .edge_out_valid (edge_out_valid),
      .edge_out_addr  (edge_out_addr),
      .edge_out_data  (edge_out_data),
      .res_valid      (res_valid),
      .res_first      (res_first),
      .res_tag        (res_tag),
      .res_peak_valid (res_peak_valid),
      .res_peak0      (res_peak0),
      .res_peak1      (res_peak1)
    );
  end else begin : g_lane
    /* verilator lint_off PINNOTFOUND */
    hsd_lane #(
      .INTERPOLATORS(INTERPOLATORS)
    ) dut (
      .clk_core       (clk_core),
      .clk_half       (clk_half),
      .rst_core_n     (rst_core_n),
      .rst_half_n     (rst_half_n),
      .test_mode      (1'b0),
      .scan_enable    (1'b0),
      .scan_in        (4'h0),
      .scan_out       (scan_out),
      .tap_data       (tap_data),
      .tap_valid      (tap_valid),
      .tap_sof        (tap_sof),
      .cfg_enable     (cfg_enable),
      .cfg_blocks     (cfg_blocks),
      .cfg_peak_min   (cfg_peak_min),
      .cfg_valid      (cfg_valid),
      .cfg_addr       (cfg_addr),
      .cfg_data       (cfg_data),
      .seq_start      (seq_start),
      .seq_first      (seq_first),
      .stat_sof       (stat_sof),
      .stat_strip_done(stat_strip_done),
      .stat_sof_err   (stat_sof_err),
      .edge_west      (1'b0),
      .edge_in_valid  (1'b0),
      .edge_in_addr   (4'h0),
      .edge_in_data   (64'h0),
      .edge_out_valid (edge_out_valid),
      .edge_out_addr  (edge_out_addr),
      .edge_out_data  (edge_out_data),
      .res_valid      (res_valid),
      .res_first      (res_first),
      .res_tag        (res_tag),
      .res_peak_valid (res_peak_valid),
      .res_peak0      (res_peak0),
      .res_peak1      (res_peak1)
    );
    /* verilator lint_on PINNOTFOUND */
  end

  // Test data; the lane stands in for lane 0, whose column 0 takes no west neighbour
  logic [47:0] pixels [UNITS * UNIT_CYCLES];
  logic [71:0] entries [ENTRIES];
  logic [15:0] coefficients [128];
  logic [23:0] lane_expected [3 * LANE_POINTS];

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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.62;
    #0.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint core_count = 0;

  always @(posedge clk_core)
    core_count <= core_count + 1;

  // Tap, playing a list of pixel runs; a run with start 0 follows the previous one with no gap
  typedef struct {
    longint start;
    int     first;
    int     count;
    bit     sof;
  } run_t;

  run_t tap_runs [$];
  int   tap_position = 0;

  function automatic void tap_add(longint start, int first, int count, bit sof);
    run_t run;
    run.start = start;
    run.first = first;
    run.count = count;
    run.sof = sof;
    tap_runs.push_back(run);
  endfunction

  always @(negedge clk) begin
    tap_data = 12'($urandom);
    tap_valid = 1'b0;
    tap_sof = 1'b0;
    if (tap_runs.size() > 0 && core_count + 1 >= tap_runs[0].start) begin
      tap_data = pixels[tap_runs[0].first + tap_position][11:0];
      tap_valid = 1'b1;
      tap_sof = tap_runs[0].sof && tap_position == 0;
      tap_position++;
      if (tap_position == tap_runs[0].count) begin
        tap_position = 0;
        void'(tap_runs.pop_front());
      end
    end
  end

  // The enable rises only at the edge that ends p = 15
  bit enable_request = 1'b0;

  always @(posedge clk_core)
    if (enable_request && p == 4'd15)
      cfg_enable <= 1'b1;

  // Sequencer. A start of frame is taken only near a start that the bench scheduled, where the three other taps
  // of the top would show theirs. A misplaced start of frame ends the frame in progress and the queued one.
  longint starts_due [$];
  bit     frame_active = 1'b0;
  bit     frame_queued = 1'b0;
  int     strip = 0;
  int     strips_ready = 0;
  int     strips_started = 0;
  bit     stat_sof_seen = 1'b0;
  bit     stat_sof_err_seen = 1'b0;
  bit     stat_strip_done_seen = 1'b0;

  function automatic bit start_due(longint now);
    for (int i = 0; i < starts_due.size(); i++)
      if (now >= starts_due[i] && now <= starts_due[i] + START_WINDOW) begin
        starts_due.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    stat_sof_seen <= stat_sof;
    stat_sof_err_seen <= stat_sof_err;
    stat_strip_done_seen <= stat_strip_done;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      seq_start <= 1'b0;
      seq_first <= 1'b0;
    end else begin
      if (stat_sof_err_seen) begin
        frame_active = 1'b0;
        frame_queued = 1'b0;
      end
      if ((stat_sof_seen || stat_sof_err_seen) && start_due(core_count)) begin
        if (frame_active) begin
          frame_queued = 1'b1;
        end else begin
          frame_active = 1'b1;
          strip = 0;
          strips_ready = 0;
        end
      end
      if (stat_strip_done_seen && frame_active)
        strips_ready++;
      seq_start <= 1'b0;
      seq_first <= 1'b0;
      if (p == 4'd14 && frame_active && strips_ready > 0) begin
        seq_start <= 1'b1;
        seq_first <= strip == 0;
        strips_ready--;
        strips_started++;
        strip++;
        if (strip == 4 * int'(cfg_blocks)) begin
          strip = 0;
          frame_active = frame_queued;
          frame_queued = 1'b0;
        end
      end
    end
  end

  // Result checker, one point per period, sampled in mid-period
  typedef struct {
    int    entry;
    bit    whole;
    int    points_min;
    int    points_max;
    string name;
  } frame_t;

  frame_t frames_due [$];
  int     frame_position = 0;
  int     points_compared = 0;
  int     frames_complete = 0;
  int     scenario_errors = 0;
  int     scenarios = 0;
  int     scenarios_failed = 0;

  function automatic logic [23:0] expected_point(int entry, int position);
    return lane_expected[LANE_POINTS * entry + position];
  endfunction

  function automatic logic [23:0] result_point();
    return {2'b00, res_peak_valid[0], res_peak_valid[1], res_peak0, res_peak1};
  endfunction

  function automatic string describe(logic [23:0] point);
    return $sformatf("peaks %0d%0d at %0d and %0d", point[21], point[20], point[19:10], point[9:0]);
  endfunction

  function automatic void close_cut_frame();
    $display("%0.1f ns: frame %s cut after %0d of %0d points", $realtime, frames_due[0].name, frame_position,
             LANE_POINTS);
    if (frame_position < frames_due[0].points_min || frame_position > frames_due[0].points_max) begin
      fail($sformatf("frame %s: %0d points before the next frame, %0d to %0d expected", frames_due[0].name,
                     frame_position, frames_due[0].points_min, frames_due[0].points_max));
      scenario_errors++;
    end
    void'(frames_due.pop_front());
    frame_position = 0;
  endfunction

  function automatic void take_point();
    frame_t frame;
    logic [23:0] want;
    logic [23:0] got;
    int strip_number;
    got = result_point();
    if (frames_due.size() > 1 && !frames_due[0].whole && frame_position > 0 && res_first)
      close_cut_frame();
    if (frames_due.size() == 0) begin
      fail($sformatf("result with no frame due: first %0d tag %0d %s", res_first, res_tag, describe(got)));
      scenario_errors++;
      return;
    end
    frame = frames_due[0];
    want = expected_point(frame.entry, frame_position);
    strip_number = frame_position / 128;
    points_compared++;
    if (got !== want || res_first !== (frame_position == 0) || res_tag !== 2'(strip_number)) begin
      fail($sformatf("frame %s strip %0d column %0d: expected first %0d tag %0d %s, got first %0d tag %0d %s",
                     frame.name, strip_number, frame_position % 128, frame_position == 0, strip_number % 4,
                     describe(want), res_first, res_tag, describe(got)));
      scenario_errors++;
    end
    frame_position++;
    if (frame_position == LANE_POINTS) begin
      void'(frames_due.pop_front());
      frame_position = 0;
      frames_complete++;
    end
  endfunction

  always @(posedge clk_core)
    if (rst_core_n && p == 4'd7 && res_valid)
      take_point();

  function automatic void expect_frame(int entry, bit whole, int points_min, int points_max, string name);
    frame_t frame;
    frame.entry = entry;
    frame.whole = whole;
    frame.points_min = points_min;
    frame.points_max = points_max;
    frame.name = name;
    frames_due.push_back(frame);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic finish_scenario(string name);
    int waited;
    waited = 0;
    while (tap_runs.size() > 0)
      @(posedge clk_core);
    while (frames_due.size() > 0 && waited < DRAIN_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(300);
    while (frames_due.size() > 0) begin
      fail($sformatf("frame %s: %0d of %0d points arrived", frames_due[0].name, frame_position, LANE_POINTS));
      scenario_errors++;
      void'(frames_due.pop_front());
      frame_position = 0;
    end
    if (starts_due.size() > 0) begin
      fail($sformatf("%s: %0d scheduled starts of frame not shown", name, starts_due.size()));
      scenario_errors++;
      starts_due.delete();
    end
    $display("%0.1f ns: scenario %s %s, %0d points compared so far", $realtime, name,
             (scenario_errors == 0) ? "right" : $sformatf("WRONG in %0d checks", scenario_errors), points_compared);
    scenarios++;
    if (scenario_errors != 0)
      scenarios_failed++;
    scenario_errors = 0;
  endtask

  // A second start of frame at row 9, column 64 + x, then frames 1 and 2 back to back
  task automatic ring_scenario(int x);
    longint start;
    int misplaced;
    int unit_0;
    misplaced = 9 * 512 + 64 + x;
    unit_0 = int'(entries[RING_0][71:64]) * UNIT_CYCLES;
    start = core_count + 40;
    tap_add(start, unit_0, misplaced, 1'b1);
    tap_add(0, unit_0 + misplaced, UNIT_CYCLES - misplaced, 1'b1);
    tap_add(0, int'(entries[RING_1][71:64]) * UNIT_CYCLES, UNIT_CYCLES, 1'b1);
    tap_add(0, int'(entries[RING_2][71:64]) * UNIT_CYCLES, UNIT_CYCLES, 1'b1);
    starts_due.push_back(start);
    starts_due.push_back(start + UNIT_CYCLES);
    starts_due.push_back(start + 2 * UNIT_CYCLES);

    // Strip 1 reads one column per period from shortly after row 7 is written, and ends at the misplaced start
    expect_frame(RING_0, 1'b0, 128 + (misplaced - 4096) / 16 - CUT_MARGIN_COLUMNS,
                 128 + (misplaced - 4096) / 16 + CUT_MARGIN_COLUMNS, $sformatf("0 (x %0d)", x));
    expect_frame(RING_1, 1'b1, 0, 0, "1");
    expect_frame(RING_2, 1'b1, 0, 0, "2");
    finish_scenario($sformatf("ring x %0d", x));
  endtask

  // Watchdog
  initial begin
    #5_000_000.0;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/frame_scene_pixels.hex", pixels);
    $readmemh("tests/cases/frame_scene_frames.hex", entries);
    $readmemh("tests/cases/frame_scene_coefficients.hex", coefficients);
    $readmemh("tests/cases/frame_scene_lane.hex", lane_expected);
    $display("test %s, INTERPOLATORS %0d, clk_core period %0.3f ns", test_name, INTERPOLATORS, period_ns);

    // Reset released just after an edge, as the top's synchronizer does
    wait_cycles(10);
    rst_core_n <= 1'b1;
    wait_cycles(20);

    // Lane 0 coefficients, then the settings of the entries, then the enable at p = 15
    for (int band = 0; band < 32; band++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr = 5'(band);
      cfg_data = coefficients[(band < 16) ? band : 64 + band - 16];
      @(negedge clk);
      cfg_valid = 1'b0;
      wait_cycles(2);
    end
    cfg_blocks = 7'(entries[RING_0][63:56]);
    cfg_peak_min = entries[RING_0][31:16];
    wait_cycles(4);
    enable_request = 1'b1;
    wait_cycles(100);

    if (test_name == "ring_sof") begin
      ring_scenario(0);
      ring_scenario(150);
      ring_scenario(299);
      ring_scenario(60);
    end else begin
      fail($sformatf("no test %s", test_name));
    end

    $display("SUMMARY %s INTERPOLATORS %0d: %0d scenarios, %0d wrong, %0d points compared, %0d frames whole, %0d errors",
             test_name, INTERPOLATORS, scenarios, scenarios_failed, points_compared, frames_complete, errors);
    if (errors == 0 && scenarios > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "test %s failed", test_name);
    end
  end

endmodule
