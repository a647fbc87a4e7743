// Tap input: frame position of every pixel and start-of-frame checks
module hsd_lane_input (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [11:0] tap_data,
  input  logic        tap_valid,
  input  logic        tap_sof,
  input  logic        cfg_enable,
  input  logic [6:0]  cfg_blocks,

  output logic        enable,
  output logic        flush,
  output logic        pixel_valid,
  output logic [11:0] pixel,
  output logic [1:0]  pixel_slot,
  output logic [1:0]  pixel_r,
  output logic [6:0]  pixel_c,
  output logic [1:0]  pixel_j,

  output logic        stat_sof,
  output logic        stat_sof_err
);

  logic [11:0] data_in;
  logic        valid_in;
  logic        sof_in;

  logic        in_frame;
  logic [10:0] row;
  logic [8:0]  column;

  logic        start;
  logic        accept;
  logic        misplaced;
  logic [10:0] position_row;
  logic [8:0]  position_column;
  logic        frame_end;

  // Tap registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_in <= 1'b0;
      sof_in <= 1'b0;
      enable <= 1'b0;
    end else begin
      valid_in <= tap_valid;
      sof_in <= tap_sof;
      enable <= cfg_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    data_in <= tap_data;
  end

  // Pixel position
  always_comb begin
    start = valid_in & sof_in & enable;
    accept = valid_in & enable & (sof_in | in_frame);
    misplaced = start & in_frame;
    position_row = sof_in ? 11'd0 : row;
    position_column = sof_in ? 9'd0 : column;
    frame_end = (position_row[10:4] == cfg_blocks - 7'd1)
              & (position_row[3:0] == 4'd15)
              & (position_column == 9'd511);
  end

  // Frame counters
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_frame <= 1'b0;
      row <= '0;
      column <= '0;
    end else if (!enable) begin
      in_frame <= 1'b0;
    end else if (accept) begin
      in_frame <= !frame_end;
      column <= position_column + 9'd1;
      if (position_column == 9'd511)
        row <= position_row + 11'd1;
      else
        row <= position_row;
    end
  end

  // Pixel stage
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pixel_valid <= 1'b0;
      flush <= 1'b0;
      stat_sof <= 1'b0;
      stat_sof_err <= 1'b0;
    end else begin
      pixel_valid <= accept;
      flush <= misplaced | !enable;
      stat_sof <= start;
      stat_sof_err <= misplaced;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      pixel <= data_in;
      pixel_slot <= position_row[3:2];
      pixel_r <= position_row[1:0];
      pixel_c <= position_column[8:2];
      pixel_j <= position_column[1:0];
    end
  end

endmodule
