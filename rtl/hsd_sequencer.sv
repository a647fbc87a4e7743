// Strip sequencer for the four lanes.
// A frame is accepted once every lane has shown its start of frame within
// 1,024 cycles of the first. Each strip is then started in all lanes
// together, at p = 15 once every lane has written it, until 4 * BLOCKS strips
// have started. A frame accepted while the last strip of the previous one is
// still waiting is queued and follows it without a lost period.
module hsd_sequencer (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [3:0] p,

  input  logic       enable,
  input  logic [6:0] blocks,

  input  logic [3:0] lane_sof,
  input  logic [3:0] lane_strip_done,
  input  logic [3:0] lane_sof_err,

  output logic       seq_start,
  output logic       seq_first,
  output logic       skew_event,
  output logic       sof_event
);

  localparam logic [10:0] SkewLimit = 11'd1024;
  localparam logic [5:0]  StaleLimit = 6'd63;

  logic [3:0]      sof_seen;
  logic [3:0]      strip_done_seen;
  logic [3:0]      sof_err_seen;

  logic [10:0]     window_age;
  logic [3:0]      window_lanes;
  logic [3:0]      window_lanes_next;
  logic            accept;
  logic            timeout;

  logic            active;
  logic            queued;
  logic            first_pending;
  logic [8:0]      starts_left;
  logic [3:0][2:0] strips_ready;
  logic            all_ready;
  logic            start;
  logic            last_start;
  logic            frame_free;
  logic            launch;
  logic            load;
  logic            sof_err_any;
  logic [3:0]      lane_start;
  logic [3:0][5:0] lane_age;
  logic [3:0]      lane_young;
  logic [3:0]      stale;

  // Lane status inputs
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sof_seen <= 4'd0;
      strip_done_seen <= 4'd0;
      sof_err_seen <= 4'd0;
    end else begin
      sof_seen <= lane_sof;
      strip_done_seen <= lane_strip_done;
      sof_err_seen <= lane_sof_err;
    end
  end

  assign sof_err_any = |sof_err_seen;

  // Start of frame window
  // A misplaced start of frame also begins a new frame in its lane, so it
  // counts as that lane's start of frame here.
  assign window_lanes_next = window_lanes | sof_seen | sof_err_seen;
  assign accept = enable & (&window_lanes_next);
  assign timeout = enable & (|window_lanes) & (window_age == SkewLimit) & ~accept;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_age <= 11'd0;
      window_lanes <= 4'd0;
    end else if (!enable || accept || timeout) begin
      window_age <= 11'd0;
      window_lanes <= 4'd0;
    end else if (|window_lanes_next) begin
      window_age <= window_age + 11'd1;
      window_lanes <= window_lanes_next;
    end
  end

  // Strip starts
  // The start is decided at p = 14 so that the registered pulse is high
  // during p = 15.
  assign all_ready = (strips_ready[0] != 3'd0) & (strips_ready[1] != 3'd0) &
                     (strips_ready[2] != 3'd0) & (strips_ready[3] != 3'd0);
  assign start = enable & active & ~sof_err_any & (p == 4'd14) & all_ready;
  assign last_start = start & (starts_left == 9'd1);
  assign frame_free = ~active | last_start | sof_err_any;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seq_start <= 1'b0;
      seq_first <= 1'b0;
    end else begin
      seq_start <= start;
      seq_first <= start & first_pending;
    end
  end

  // Frame state
  assign launch = accept & frame_free;
  assign load = launch | (last_start & queued);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      queued <= 1'b0;
    end else if (!enable) begin
      active <= 1'b0;
      queued <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
      queued <= 1'b0;
    end else if (sof_err_any) begin
      active <= 1'b0;
      queued <= 1'b0;
    end else if (last_start) begin
      active <= queued;
      queued <= 1'b0;
    end else if (accept) begin
      queued <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_pending <= 1'b0;
      starts_left <= 9'd0;
    end else if (load) begin
      first_pending <= 1'b1;
      starts_left <= {blocks, 2'b00};
    end else if (start) begin
      first_pending <= 1'b0;
      starts_left <= starts_left - 9'd1;
    end
  end

  // Strips written and not yet started
  // A lane reports the last strip of its previous frame a few cycles after
  // its next start of frame, and strip 0 of the new frame at least 2,048
  // cycles after it. Once the counts have been cleared for a new frame, a
  // report within 64 cycles of the lane's start of frame is therefore stale
  // and is not counted.
  assign lane_start = sof_seen | sof_err_seen;

  for (genvar lane = 0; lane < 4; lane++) begin : g_ready
    assign lane_young[lane] = lane_start[lane] | (lane_age[lane] != StaleLimit);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        lane_age[lane] <= StaleLimit;
        stale[lane] <= 1'b0;
      end else begin
        if (lane_start[lane]) begin
          lane_age[lane] <= 6'd0;
        end else if (lane_age[lane] != StaleLimit) begin
          lane_age[lane] <= lane_age[lane] + 6'd1;
        end
        stale[lane] <= launch ? lane_young[lane] : stale[lane] & lane_young[lane];
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        strips_ready[lane] <= 3'd0;
      end else if (!active || launch) begin
        strips_ready[lane] <= 3'd0;
      end else begin
        strips_ready[lane] <= strips_ready[lane] + {2'b00, strip_done_seen[lane] & ~stale[lane]} - {2'b00, start};
      end
    end
  end

  // Status events
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skew_event <= 1'b0;
      sof_event <= 1'b0;
    end else begin
      skew_event <= timeout;
      sof_event <= sof_err_any;
    end
  end

endmodule
