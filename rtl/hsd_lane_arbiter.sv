// Bank schedule: superpixel phase, strip reads and buffered writes.
// Every period of 16 clk_core cycles has a write slot at p = 0, 4, 8 and 12
// and reads the two stacks of one lane column at p = 7 (strip s - 1) and
// p = 9 (strip s), so both captures are followed by a clk_half edge. The
// macro pins are driven from per-bank flops set in the cycle before a slot.
module hsd_lane_arbiter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        flush,
  input  logic        sof_err,

  input  logic        seq_start,
  input  logic        seq_first,

  input  logic        load,
  input  logic [1:0]  load_bank,
  input  logic [8:0]  load_address,
  input  logic        load_last,
  input  logic [1:0]  word_bank,
  input  logic [8:0]  word_address,
  input  logic        word_last,

  output logic [2:0]  phase_pair,
  output logic [3:0]  bank_enable,
  output logic [3:0]  bank_write,
  output logic [35:0] bank_address,
  output logic        stat_strip_done,

  output logic        strip_active,
  output logic        strip_first,
  output logic [1:0]  strip_slot,
  output logic        column_zero,
  output logic [1:0]  ring_slot
);

  logic [3:0] phase;
  logic [6:0] column;
  logic [1:0] upper_slot;
  logic       cut;
  logic       err_period;

  logic       pending;
  logic       write_issue;
  logic [1:0] write_bank;
  logic [8:0] write_address;
  logic       write_last;
  logic       last_written;

  logic       read_issue;
  logic [8:0] read_address;
  logic [3:0] enable_next;
  logic [3:0] enable_q;

  // Superpixel phase
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      phase <= 4'd0;
    else
      phase <= phase + 4'd1;
  end

  assign phase_pair = phase[3:1];

  // Strip sequencing, one lane column per period
  // A misplaced start of frame ends the strip in progress, because the new
  // frame's strip 0 goes into ring slot 0, which that strip may still read.
  // No start is taken at the end of the period in which the misplaced start
  // of frame came, with or without seq_first: the sequencer sees the error
  // a cycle after the lane, so a start decided at p = 14 may still arrive.
  // Later, until the next frame's strip 0, a start of the dropped frame's
  // next strip that was already on its way is ignored.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      err_period <= 1'b0;
    else
      err_period <= (sof_err | err_period) & (phase != 4'd15);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      strip_active <= 1'b0;
      strip_first <= 1'b0;
      strip_slot <= 2'd0;
      column <= 7'd0;
      column_zero <= 1'b0;
      cut <= 1'b0;
    end else if (!enable) begin
      strip_active <= 1'b0;
    end else if (sof_err) begin
      strip_active <= 1'b0;
      cut <= 1'b1;
    end else if (phase == 4'd15) begin
      if (seq_start && !err_period && (seq_first || !cut)) begin
        cut <= 1'b0;
        strip_active <= 1'b1;
        strip_first <= seq_first;
        strip_slot <= seq_first ? 2'd0 : strip_slot + 2'd1;
        column <= 7'd0;
        column_zero <= 1'b1;
      end else if (strip_active) begin
        strip_active <= (column != 7'd127);
        column <= column + 7'd1;
        column_zero <= 1'b0;
      end
    end
  end

  // Strip 0 of a frame reads its own stacks in place of the strip above
  assign upper_slot = strip_first ? strip_slot : strip_slot - 2'd1;

  // Stack reads
  assign read_issue = strip_active & ((phase == 4'd6) | (phase == 4'd8));
  assign read_address = {phase[3] ? strip_slot : upper_slot, column};

  // Write buffer slot
  assign write_issue = (load | pending) & (phase[1:0] == 2'd3) & !flush;
  assign write_bank = load ? load_bank : word_bank;
  assign write_address = load ? load_address : word_address;
  assign write_last = load ? load_last : word_last;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      pending <= 1'b0;
    else if (flush | write_issue)
      pending <= 1'b0;
    else if (load)
      pending <= 1'b1;
  end

  // Macro pins
  always_comb begin
    for (int k = 0; k < 4; k++)
      enable_next[k] = read_issue | (write_issue & (write_bank == 2'(k)));
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_q <= 4'd0;
      bank_write <= 4'd0;
      bank_address <= '0;
    end else begin
      enable_q <= enable_next;
      for (int k = 0; k < 4; k++) begin
        bank_write[k] <= write_issue & (write_bank == 2'(k));
        if (enable_next[k])
          bank_address[9 * k +: 9] <= read_issue ? read_address : write_address;
      end
    end
  end

  // The enables stay low in scan test, when the chains shift arbitrary data
  // through these flops. The gate input is static in functional mode.
  assign bank_enable = enable_q & {4{!test_mode}};

  // Strip written
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_written <= 1'b0;
      stat_strip_done <= 1'b0;
    end else begin
      last_written <= write_issue & write_last;
      stat_strip_done <= last_written & !flush;
    end
  end

  // Edge ring slot for the window loads at p = 9 (upper) and p = 11 (lower)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      ring_slot <= 2'd0;
    else
      ring_slot <= (phase[3:1] == 3'd5) ? strip_slot : upper_slot;
  end

endmodule
