// Divider phase around rst_n, watched at the three clock gate outputs and the enables of the divided ones
`timescale 1ns/1ps

// A flattened netlist keeps the gate instances as escaped names in hsd itself.
`ifdef NETLIST_FLAT
`define GATE_CORE dut.\u_clocks.u_gate_core.u_cell .GCLK
`define GATE_HALF dut.\u_clocks.u_gate_half.u_cell .GCLK
`define GATE_QTR dut.\u_clocks.u_gate_qtr.u_cell .GCLK
`define ENABLE_HALF dut.\u_clocks.u_gate_half.u_cell .GATE
`define ENABLE_QTR dut.\u_clocks.u_gate_qtr.u_cell .GATE
`else
`define GATE_CORE dut.u_clocks.u_gate_core.u_cell.GCLK
`define GATE_HALF dut.u_clocks.u_gate_half.u_cell.GCLK
`define GATE_QTR dut.u_clocks.u_gate_qtr.u_cell.GCLK
`define ENABLE_HALF dut.u_clocks.u_gate_half.u_cell.GATE
`define ENABLE_QTR dut.u_clocks.u_gate_qtr.u_cell.GATE
`endif

module hsd_phase_tb;

  localparam realtime CORE_HALF_PERIOD = 4.31;
  localparam realtime HCLK_HALF_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 110.0;
  localparam int CYCLES_PER_RUN = 40;
  localparam int MAX_REPORTS = 20;

  localparam int GATES = 3;

  // rst_n reaches the divider through a two-stage synchronizer, so the divider runs on for two edges after it falls.
  localparam int RUN_ON_EDGES = 2;

  logic clk_core = 1'b0;
  logic rst_n;
  logic hclk = 1'b0;
  logic hresetn;

  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic out_clk;
  logic [63:0] out_data;
  logic out_valid;
  logic [7:0] scan_out;

  hsd dut (
    .clk_core(clk_core),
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
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  wire [GATES-1:0] gate_clk = {`GATE_QTR, `GATE_HALF, `GATE_CORE};

  // Edge count since release
  int unsigned core_edge = 0;
  int unsigned edges_in_reset = 0;
  realtime core_rise_time = 0.0;
  realtime core_fall_time = 0.0;
  bit checking = 1'b0;
  int unsigned errors = 0;
  int unsigned checked_edges = 0;
  int unsigned releases = 0;

  // Each gate event in the current clk_core cycle
  int unsigned rises [GATES];
  int unsigned falls [GATES];
  realtime rise_time [GATES];
  realtime fall_time [GATES];

  // The clk_core gate is open even in reset, where core_edge stays 0.
  function automatic bit pulse_expected(int gate, int unsigned edge_number);
    case (gate)
      0: return 1'b1;
      1: return edge_number >= 4 && edge_number % 2 == 0;
      default: return edge_number >= 6 && (edge_number - 6) % 4 == 0;
    endcase
  endfunction

  function automatic string gate_name(int gate);
    case (gate)
      0: return "clk_core";
      1: return "clk_half";
      default: return "clk_qtr";
    endcase
  endfunction

  function automatic string edge_text(int unsigned edge_number);
    if (edge_number == 0)
      return "a clk_core edge in reset";
    return $sformatf("clk_core edge %0d", edge_number);
  endfunction

  task automatic report(realtime at, string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("%t: %s", at, message);
  endtask

  // Compare the cycle that ends now against the table, then clear its record.
  task automatic close_cycle();
    for (int gate = 0; gate < GATES; gate++) begin
      if (checking) begin
        if (pulse_expected(gate, core_edge)) begin
          if (rises[gate] != 1 || rise_time[gate] != core_rise_time)
            report(core_rise_time, $sformatf("%s: no rising edge at %s", gate_name(gate), edge_text(core_edge)));
          if (falls[gate] != 1 || fall_time[gate] != core_fall_time)
            report(core_fall_time, $sformatf("%s: no falling edge half a cycle after %s", gate_name(gate), edge_text(core_edge)));
          checked_edges += 2;
        end else begin
          if (rises[gate] != 0 || falls[gate] != 0)
            report(core_rise_time, $sformatf("%s: %0d rising and %0d falling edges in the cycle of %s, none expected", gate_name(gate), rises[gate], falls[gate], edge_text(core_edge)));
        end
        if (gate_clk[gate] !== 1'b0)
          report($realtime, $sformatf("%s is %b at the end of the cycle of %s", gate_name(gate), gate_clk[gate], edge_text(core_edge)));
      end
      rises[gate] = 0;
      falls[gate] = 0;
    end
  endtask

  // Clocks
  always begin
    #(CORE_HALF_PERIOD);
    close_cycle();
    if (rst_n)
      edges_in_reset = 0;
    else
      edges_in_reset++;
    if (rst_n || (core_edge > 0 && edges_in_reset <= RUN_ON_EDGES))
      core_edge++;
    else
      core_edge = 0;
    core_rise_time = $realtime;
    clk_core = 1'b1;
    #(CORE_HALF_PERIOD);
    core_fall_time = $realtime;
    clk_core = 1'b0;
  end

  always #(HCLK_HALF_PERIOD) hclk = ~hclk;

  // Gate edge record
  for (genvar gate = 0; gate < GATES; gate++) begin : g_watch
    always @(posedge gate_clk[gate]) begin
      rises[gate]++;
      rise_time[gate] = $realtime;
    end

    always @(negedge gate_clk[gate]) begin
      falls[gate]++;
      fall_time[gate] = $realtime;
    end
  end

  // Gate enables
  // The gate latches are open while clk_core is low, so an enable that moves away from a rising edge can cut a
  // pulse short. In a zero-delay run every legal change falls in the time step of a clk_core rising edge.
  wire [1:0] gate_enable = {`ENABLE_QTR, `ENABLE_HALF};
  int unsigned enable_changes = 0;

  for (genvar gate = 0; gate < 2; gate++) begin : g_enable
    always @(gate_enable[gate]) begin
      if (checking) begin
        enable_changes++;
        if ($realtime != core_rise_time)
          report($realtime, $sformatf("%s gate enable changed to %b %0.3f ns after a clk_core rising edge",
                                      gate_name(gate + 1), gate_enable[gate], $realtime - core_rise_time));
      end
    end
  end

  // Release rst_n at an offset after a clk_core rising edge, then run.
  task automatic release_at(realtime offset);
    @(posedge clk_core);
    #(offset);
    rst_n = 1'b1;
    releases++;
    repeat (CYCLES_PER_RUN) @(posedge clk_core);
  endtask

  task automatic assert_reset(realtime offset, realtime length);
    @(posedge clk_core);
    #(offset);
    rst_n = 1'b0;
    #(length);
  endtask

  initial begin : stimulus
    $timeformat(-9, 3, " ns", 0);
`ifdef NETLIST_FLAT
    $display("phase bench: flattened netlist");
`else
    $display("phase bench: hierarchical design");
`endif

    // Power-up, both resets
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH + 20.0);
    hresetn = 1'b1;
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    release_at(0.5);

    // Resets in mid-run, released at different phases of clk_core
    assert_reset(1.0, RESET_LENGTH);
    release_at(2.0);
    assert_reset(4.8, RESET_LENGTH + 13.0);
    release_at(4.5);
    assert_reset(7.0, RESET_LENGTH);
    release_at(6.9);
    assert_reset(3.3, 3.0 * RESET_LENGTH);
    release_at(8.5);

    // Reset while all three gates are high
    do
      @(posedge clk_core);
    while (!pulse_expected(2, core_edge));
    #(1.0);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    release_at(0.1);

    // hresetn alone leaves the divider running
    hresetn = 1'b0;
    #(RESET_LENGTH);
    hresetn = 1'b1;
    repeat (CYCLES_PER_RUN) @(posedge clk_core);

    @(negedge clk_core);
    if (errors == 0 && checked_edges > 0)
      $display("PHASE PASS: %0d releases, %0d gate edges and %0d enable changes checked", releases, checked_edges,
               enable_changes);
    else begin
      $display("PHASE FAIL: %0d mismatches, %0d releases, %0d gate edges checked", errors, releases, checked_edges);
      $fatal(1);
    end
    $finish;
  end

endmodule
