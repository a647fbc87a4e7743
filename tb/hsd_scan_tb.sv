// Scan shift through every chain of the stitched netlist, hsd or hsd_lane (SCAN_LANE)
`timescale 1ns/1ps

module hsd_scan_tb;

`ifdef SCAN_LANE
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 8;
`endif
  localparam realtime SHIFT_HALF_PERIOD = 20.0;
  localparam int EXTRA_SHIFTS = 128;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic shifting = 1'b0;

  always #(SHIFT_HALF_PERIOD) clk = ~clk;

  // Design under test
`ifdef SCAN_LANE
  hsd_lane dut (
    .clk_core(clk),
    .clk_half(clk),
    .rst_core_n(rst_n),
    .rst_half_n(rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tap_data(12'd0),
    .tap_valid(1'b0),
    .tap_sof(1'b0),
    .cfg_enable(1'b0),
    .cfg_blocks(7'd0),
    .cfg_peak_min(16'd0),
    .cfg_valid(1'b0),
    .cfg_addr(5'd0),
    .cfg_data(16'd0),
    .seq_start(1'b0),
    .seq_first(1'b0),
    .edge_west(1'b0),
    .edge_in_valid(1'b0),
    .edge_in_addr(4'd0),
    .edge_in_data(64'd0)
  );
`else
  // hclk runs with clk_core for chain 7, and hresetn is held high with rst_n, since test_mode routes it to the
  // bridge resets.
  hsd dut (
    .clk_core(clk),
    .rst_n(rst_n),
    .tap0_data(12'd0),
    .tap0_valid(1'b0),
    .tap0_sof(1'b0),
    .tap1_data(12'd0),
    .tap1_valid(1'b0),
    .tap1_sof(1'b0),
    .tap2_data(12'd0),
    .tap2_valid(1'b0),
    .tap2_sof(1'b0),
    .tap3_data(12'd0),
    .tap3_valid(1'b0),
    .tap3_sof(1'b0),
    .hclk(clk),
    .hresetn(rst_n),
    .hsel(1'b0),
    .haddr(13'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'd0),
    .hprot(4'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .out_ready(1'b0),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generated resets at the lanes
  // With test_mode high they follow rst_n, so they must stay released for the whole shift.
  logic [7:0] lane_resets;
  int reset_errors = 0;

  assign lane_resets = {
    dut.u_lane3.rst_half_n, dut.u_lane3.rst_core_n,
    dut.u_lane2.rst_half_n, dut.u_lane2.rst_core_n,
    dut.u_lane1.rst_half_n, dut.u_lane1.rst_core_n,
    dut.u_lane0.rst_half_n, dut.u_lane0.rst_core_n
  };

  always @(lane_resets) begin
    if (shifting && lane_resets !== 8'hff) begin
      reset_errors++;
      $display("lane resets %b at %0t ns during shift", lane_resets, $time);
    end
  end
`endif

  // Chain lengths
  int length [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int number;
    int flops;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %d\n", number, flops) == 2) begin
      if (number >= 0 && number < CHAINS) begin
        length[number] = flops;
      end
    end
    $fclose(file);
  end

  // Shift
  // Bit m of the pattern enters before rising edge m + 1 and must be on scan_out in the low phase after edge m + L. The pattern is random,
  // so a chain one flop short or long shows up as mismatches.
  logic [CHAINS-1:0] pattern [];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int reports = 0;
  int failed = 0;

  initial begin
    int shifts;
    logic [CHAINS-1:0] entered;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    shifts = longest + EXTRA_SHIFTS;
    pattern = new[shifts];
    for (int shift = 0; shift < shifts; shift++) begin
      pattern[shift] = $urandom;
    end

    // Reset in test mode, then rst_n stays high
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    shifting = 1'b1;

    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = pattern[shift];
      @(posedge clk);
      @(negedge clk);
      // Sampled midway through the low phase: a lockup latch at a chain's end opens only after the falling edge has
      // come through its clock tree.
      #(SHIFT_HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift + 1 >= length[chain]) begin
          entered = pattern[shift + 1 - length[chain]];
          compared[chain]++;
          if (scan_out[chain] !== entered[chain]) begin
            mismatches[chain]++;
            if (reports < MAX_REPORTS) begin
              reports++;
              $display("chain %0d: shift %0d gave %b, expected bit %0d (%b)", chain, shift + 1, scan_out[chain],
                       shift + 1 - length[chain], entered[chain]);
            end
          end
        end
      end
    end
    shifting = 1'b0;

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits out after %0d shifts, %0d wrong", chain, length[chain],
               compared[chain], length[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != shifts - length[chain] + 1) begin
        failed++;
      end
    end
`ifndef SCAN_LANE
    if (reset_errors != 0) begin
      $display("lane resets changed %0d times during shift", reset_errors);
      failed++;
    end
`endif
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts at %0.0f ns", CHAINS, shifts, 2 * SHIFT_HALF_PERIOD);
    end else begin
      $display("SCAN FAIL: %0d failed checks", failed);
    end
    $finish;
  end

endmodule
