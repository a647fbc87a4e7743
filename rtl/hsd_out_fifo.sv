// Output FIFO of 16 words, written on clk_qtr and read on clk_half.
// Both clocks come from one divider, so each side reads the other's pointer
// directly under a single-cycle check. A write into a full FIFO is dropped
// and reported.
module hsd_out_fifo (
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        write,
  input  logic [63:0] wdata,
  output logic        overflow_event,

  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        read,
  output logic        empty,
  output logic [63:0] rdata
);

  logic [63:0] storage [16];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic        full;

  // Write side
  assign full = (write_ptr[4] != read_ptr[4]) & (write_ptr[3:0] == read_ptr[3:0]);

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      write_ptr <= 5'd0;
      overflow_event <= 1'b0;
    end else begin
      if (write && !full) begin
        write_ptr <= write_ptr + 5'd1;
      end
      overflow_event <= write & full;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (write && !full) begin
      storage[write_ptr[3:0]] <= wdata;
    end
  end

  // Read side
  assign empty = write_ptr == read_ptr;
  assign rdata = storage[read_ptr[3:0]];

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      read_ptr <= 5'd0;
    end else if (read) begin
      read_ptr <= read_ptr + 5'd1;
    end
  end

endmodule
