// Clock divider and the resets of every domain of the block.
// Three gates of one cell type pass clk_core, every edge that ends an odd
// superpixel phase p (clk_half) and every edge that ends p[1:0] = 3
// (clk_qtr). rst_n and hresetn reach every domain through a synchronizer,
// so each domain enters and leaves reset at its own clock edges. The half
// and quarter resets are released by clk_core registers at edges where their
// clock does not tick, which fixes the phase of both divided domains against
// clk_core.
module hsd_clocks (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,

  output logic       clk_core_gated,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [3:0] p,

  output logic       rst_core_n,
  output logic       rst_half_n,
  output logic       rst_qtr_n,
  output logic       link_core_rst_n,
  output logic       link_qtr_rst_n,
  output logic       link_hclk_rst_n
);

  logic core_released;
  logic half_released;
  logic qtr_released;
  logic decoder_hclk_released;
  logic bus_core_released;
  logic bus_qtr_released;
  logic decoder_hclk_rst_n;
  logic bus_core_rst_n;
  logic bus_qtr_rst_n;

  // Clock gates
  hsd_clock_gate u_gate_core (
    .clk(clk_core),
    .enable(1'b1),
    .test_enable(test_mode),
    .gated_clk(clk_core_gated)
  );

  hsd_clock_gate u_gate_half (
    .clk(clk_core),
    .enable(p[0]),
    .test_enable(test_mode),
    .gated_clk(clk_half)
  );

  hsd_clock_gate u_gate_qtr (
    .clk(clk_core),
    .enable(p[1] & p[0]),
    .test_enable(test_mode),
    .gated_clk(clk_qtr)
  );

  // Core reset
  // Synchronize both edges of rst_n, since an asynchronous clear of p could
  // move a gate enable inside its latch's setup window and cut a clk_half or
  // clk_qtr pulse short.
  hsd_sync u_sync_core (
    .clk(clk_core_gated),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_released)
  );

  assign rst_core_n = test_mode ? rst_n : core_released;

  // Superpixel phase
  always_ff @(posedge clk_core_gated or negedge rst_core_n) begin
    if (!rst_core_n) begin
      p <= 4'd0;
    end else begin
      p <= p + 4'd1;
    end
  end

  // Divided domain resets
  // Assert them one edge after rst_core_n, once p has closed both gates, so
  // that out_clk and the calibration macros get a whole last pulse and no pin
  // moves near an edge.
  always_ff @(posedge clk_core_gated) begin
    if (!rst_core_n) begin
      half_released <= 1'b0;
      qtr_released <= 1'b0;
    end else begin
      if (p == 4'd2) begin
        half_released <= 1'b1;
      end
      if (p == 4'd6) begin
        qtr_released <= 1'b1;
      end
    end
  end

  assign rst_half_n = test_mode ? rst_n : half_released;
  assign rst_qtr_n = test_mode ? rst_n : qtr_released;

  // Resets seen across the bus crossing
  // Both edges are synchronized, so that no bridge end clears between the
  // edges of the AHB slave, the lanes' configuration bus or the calibration
  // macros. The clk_qtr copy of hresetn is cleared with its domain, since
  // clk_qtr stops while rst_n is low.
  hsd_sync u_sync_decoder_hclk (
    .clk(hclk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(decoder_hclk_released)
  );

  hsd_sync u_sync_bus_core (
    .clk(clk_core_gated),
    .rst_n(1'b1),
    .d(hresetn),
    .q(bus_core_released)
  );

  hsd_sync u_sync_bus_qtr (
    .clk(clk_qtr),
    .rst_n(rst_qtr_n),
    .d(hresetn),
    .q(bus_qtr_released)
  );

  assign decoder_hclk_rst_n = test_mode ? rst_n : decoder_hclk_released;
  assign bus_core_rst_n = test_mode ? hresetn : bus_core_released;
  assign bus_qtr_rst_n = test_mode ? hresetn : bus_qtr_released;

  // Either reset clears both ends of every bridge handshake.
  assign link_core_rst_n = rst_core_n & bus_core_rst_n;
  assign link_qtr_rst_n = rst_qtr_n & bus_qtr_rst_n;
  assign link_hclk_rst_n = hresetn & decoder_hclk_rst_n;

endmodule
