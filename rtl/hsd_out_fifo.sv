// Output FIFO of 16 words, written on clk_qtr and read on clk_half.
// Both clocks come from one divider, so each side reads the other's pointer
// directly under a single-cycle check. A write into a full FIFO is dropped
// and reported. Each entry has a clock gate of its own that opens only for
// the edge that writes it.
module hsd_out_fifo (
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        scan_enable,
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
  logic        push;

  // Write side
  assign full = (write_ptr[4] != read_ptr[4]) & (write_ptr[3:0] == read_ptr[3:0]);
  assign push = write & ~full;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      write_ptr <= 5'd0;
      overflow_event <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      overflow_event <= write & full;
    end
  end

  // Entries
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_word;

    hsd_clock_gate u_gate (
      .clk(clk_qtr),
      .enable(push && write_ptr[3:0] == 4'(entry)),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= wdata;
    end

    assign storage[entry] = entry_word;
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
