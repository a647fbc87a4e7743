// Result port on clk_half, with out_valid and out_data straight from flops
module hsd_out (
  input  logic        clk_half,
  input  logic        rst_half_n,

  input  logic        fifo_empty,
  input  logic [63:0] fifo_rdata,
  output logic        fifo_read,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  assign fifo_read = ~fifo_empty & (~out_valid | out_ready);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
    end else if (fifo_read) begin
      out_valid <= 1'b1;
      out_data <= fifo_rdata;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
