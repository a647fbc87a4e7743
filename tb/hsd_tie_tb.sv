// Four-state run of the tied outputs: scan_out of hsd, and of each lane inside it, reads 0 at all times in the RTL
// (doc/interface.rst, Top-level ports and Lane partition ports), through both resets, functional traffic and scan shift
`timescale 1ns/1ps

module hsd_tie_tb;

  localparam realtime CORE_HALF_PERIOD = 4.31;
  localparam realtime SHIFT_HALF_PERIOD = 20.0;
  localparam realtime HCLK_HALF_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 110.0;
  localparam int FUNCTION_CYCLES = 600;
  localparam int SHIFT_CYCLES = 200;
  localparam int MAX_REPORTS = 20;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  realtime core_half_period = CORE_HALF_PERIOD;

  logic [11:0] tap_data [4] = '{12'd0, 12'd0, 12'd0, 12'd0};
  logic [3:0] tap_valid = 4'b0;
  logic [3:0] tap_sof = 4'b0;

  wire hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;

  logic out_clk;
  logic [63:0] out_data;
  logic out_valid;
  logic out_ready = 1'b1;

  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = 8'd0;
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
    .hsel(1'b0),
    .haddr(13'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(32'd0),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(core_half_period) clk_core = ~clk_core;
  always #(HCLK_HALF_PERIOD) hclk = ~hclk;

  // The tied outputs: the eight ports of hsd and the four ports of each lane
  wire [23:0] tied = {scan_out, dut.u_lane3.scan_out, dut.u_lane2.scan_out, dut.u_lane1.scan_out,
                      dut.u_lane0.scan_out};

  typedef enum logic [1:0] {IN_RESET, FUNCTIONAL, SHIFT} phase_t;

  bit checking = 1'b0;
  phase_t phase = IN_RESET;
  int unsigned errors = 0;
  int unsigned reset_edges = 0;
  int unsigned function_edges = 0;
  int unsigned shift_edges = 0;

  task automatic report(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("%t: %s", $realtime, message);
  endtask

  function automatic string phase_name(phase_t value);
    case (value)
      IN_RESET: return "in reset";
      FUNCTIONAL: return "functional";
      default: return "in shift";
    endcase
  endfunction

  task automatic check(string when);
    if (tied !== 24'd0)
      report($sformatf("%s, %s: scan_out %b, lane scan_out %b %b %b %b", phase_name(phase), when, scan_out,
                       dut.u_lane3.scan_out, dut.u_lane2.scan_out, dut.u_lane1.scan_out, dut.u_lane0.scan_out));
  endtask

  always @(tied or checking)
    if (checking)
      check("change");

  always @(posedge clk_core) begin
    if (checking) begin
      check("clk_core edge");
      case (phase)
        IN_RESET: reset_edges++;
        FUNCTIONAL: function_edges++;
        default: shift_edges++;
      endcase
    end
  end

  // Tap traffic in the functional phases and new scan data in every cycle, both changed after the falling edge
  always @(negedge clk_core) begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_valid[tap] <= phase == FUNCTIONAL;
      tap_sof[tap] <= phase == FUNCTIONAL && $urandom_range(0, 255) == 0;
      tap_data[tap] <= 12'($urandom);
    end
    scan_in <= 8'($urandom);
  end

  initial begin : stimulus
    $timeformat(-9, 3, " ns", 0);

    // Both resets, from the start of the run
    #0.001;
    checking = 1'b1;
    #(RESET_LENGTH);
    hresetn = 1'b1;
    #(52.3);
    rst_n = 1'b1;

    // Functional traffic
    phase = FUNCTIONAL;
    repeat (FUNCTION_CYCLES) @(posedge clk_core);

    // rst_n alone in mid-traffic
    phase = IN_RESET;
    #(1.7);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    phase = FUNCTIONAL;
    repeat (FUNCTION_CYCLES) @(posedge clk_core);

    // Scan shift at 25 MHz with the divider bypassed, then one capture edge
    @(negedge clk_core);
    phase = SHIFT;
    test_mode = 1'b1;
    scan_enable = 1'b1;
    core_half_period = SHIFT_HALF_PERIOD;
    repeat (SHIFT_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    scan_enable = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    scan_enable = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk_core);

    // Back to functional operation through a reset
    @(negedge clk_core);
    phase = IN_RESET;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    core_half_period = CORE_HALF_PERIOD;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    hresetn = 1'b1;
    rst_n = 1'b1;
    phase = FUNCTIONAL;
    repeat (FUNCTION_CYCLES) @(posedge clk_core);

    if (reset_edges == 0 || function_edges == 0 || shift_edges == 0)
      report($sformatf("a phase ran no clk_core edge: %0d in reset, %0d functional, %0d in shift", reset_edges,
                       function_edges, shift_edges));
    if (errors == 0)
      $display({"XPROP PASS: scan_out of hsd and its four lanes 0 at every change and at %0d clk_core edges ",
                "(%0d in reset, %0d functional, %0d in shift)"},
               reset_edges + function_edges + shift_edges, reset_edges, function_edges, shift_edges);
    else begin
      $display("XPROP FAIL: %0d tied outputs not 0", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
