// Lane partition: one tap's stripe from pixel to peak positions
module hsd_lane #(
  parameter int INTERPOLATORS = 2
) (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        rst_core_n,
  input  logic        rst_half_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [11:0] tap_data,
  input  logic        tap_valid,
  input  logic        tap_sof,

  input  logic        cfg_enable,
  input  logic [6:0]  cfg_blocks,
  input  logic [15:0] cfg_peak_min,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  input  logic        seq_start,
  input  logic        seq_first,
  output logic        stat_sof,
  output logic        stat_strip_done,
  output logic        stat_sof_err,

  input  logic        edge_west,
  input  logic        edge_in_valid,
  input  logic [3:0]  edge_in_addr,
  input  logic [63:0] edge_in_data,
  output logic        edge_out_valid,
  output logic [3:0]  edge_out_addr,
  output logic [63:0] edge_out_data,

  output logic        res_valid,
  output logic        res_first,
  output logic [1:0]  res_tag,
  output logic [1:0]  res_peak_valid,
  output logic [9:0]  res_peak0,
  output logic [9:0]  res_peak1
);

  localparam int BITS_PER_STEP = (INTERPOLATORS > 2) ? 2 : 1;

  logic         enable;
  logic         flush;
  logic         pixel_valid;
  logic [11:0]  pixel;
  logic [1:0]   pixel_slot;
  logic [1:0]   pixel_r;
  logic [6:0]   pixel_c;
  logic [1:0]   pixel_j;

  logic [3:0]   band;
  logic [11:0]  dark;
  logic [15:0]  gain;
  logic [15:0]  peak_min;

  logic         sample_valid;
  logic [15:0]  sample;
  logic [1:0]   sample_slot;
  logic [1:0]   sample_r;
  logic [6:0]   sample_c;
  logic [1:0]   sample_j;

  logic         load;
  logic [1:0]   load_bank;
  logic [8:0]   load_address;
  logic         load_last;
  logic [63:0]  word;
  logic [1:0]   word_bank;
  logic [8:0]   word_address;
  logic         word_last;

  logic [2:0]   phase_pair;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [35:0]  bank_address;
  logic [255:0] bank_data;
  logic         strip_active;
  logic         strip_first;
  logic [1:0]   strip_slot;
  logic         column_zero;
  logic [1:0]   ring_slot;

  logic [255:0] capture_stack;
  logic [255:0] ring_stack;

  logic [2:0]   half_phase;
  logic [255:0] upper_left;
  logic [255:0] upper_right;
  logic [255:0] lower_left;
  logic [255:0] lower_right;
  logic         point_valid;
  logic         point_first;
  logic [1:0]   point_tag;

  logic [16*INTERPOLATORS-1:0] values;

  logic         peak0_valid;
  logic [3:0]   peak0_index;
  logic [15:0]  peak0_left;
  logic [15:0]  peak0_middle;
  logic [15:0]  peak0_right;
  logic         peak1_valid;
  logic [3:0]   peak1_index;
  logic [15:0]  peak1_left;
  logic [15:0]  peak1_middle;
  logic [15:0]  peak1_right;

  logic         position0_valid;
  logic [9:0]   position0;
  logic         position1_valid;
  logic [9:0]   position1;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Write side
  hsd_lane_input u_input (
    .clk_core,
    .rst_core_n,
    .tap_data,
    .tap_valid,
    .tap_sof,
    .cfg_enable,
    .cfg_blocks,
    .enable,
    .flush,
    .pixel_valid,
    .pixel,
    .pixel_slot,
    .pixel_r,
    .pixel_c,
    .pixel_j,
    .stat_sof,
    .stat_sof_err
  );

  hsd_lane_config u_config (
    .clk_core,
    .rst_core_n,
    .scan_enable,
    .cfg_valid,
    .cfg_addr,
    .cfg_data,
    .cfg_peak_min,
    .band,
    .peak_min,
    .dark,
    .gain
  );

  hsd_lane_correct u_correct (
    .clk_core,
    .rst_core_n,
    .flush,
    .pixel_valid,
    .pixel,
    .pixel_slot,
    .pixel_r,
    .pixel_c,
    .pixel_j,
    .band,
    .dark,
    .gain,
    .sample_valid,
    .sample,
    .sample_slot,
    .sample_r,
    .sample_c,
    .sample_j
  );

  hsd_lane_pack u_pack (
    .clk_core,
    .rst_core_n,
    .sample_valid,
    .sample,
    .sample_slot,
    .sample_r,
    .sample_c,
    .sample_j,
    .load,
    .load_bank,
    .load_address,
    .load_last,
    .word,
    .word_bank,
    .word_address,
    .word_last,
    .edge_out_valid,
    .edge_out_addr
  );

  assign edge_out_data = word;

  // Corner turn
  hsd_lane_arbiter u_arbiter (
    .clk_core,
    .rst_core_n,
    .test_mode,
    .enable,
    .flush,
    .sof_err(stat_sof_err),
    .seq_start,
    .seq_first,
    .load,
    .load_bank,
    .load_address,
    .load_last,
    .word_bank,
    .word_address,
    .word_last,
    .phase_pair,
    .bank_enable,
    .bank_write,
    .bank_address,
    .stat_strip_done,
    .strip_active,
    .strip_first,
    .strip_slot,
    .column_zero,
    .ring_slot
  );

  for (genvar r = 0; r < 4; r++) begin : g_bank
    hsd_sram_512x64 u_bank (
      .clk(clk_core),
      .enable(bank_enable[r]),
      .write(bank_write[r]),
      .addr(bank_address[9 * r +: 9]),
      .wdata(word),
      .rdata(bank_data[64 * r +: 64])
    );
  end

  hsd_lane_capture u_capture (
    .clk_core,
    .rst_core_n,
    .scan_enable,
    .bank_enable,
    .bank_data,
    .stack(capture_stack)
  );

  hsd_lane_edge u_edge (
    .clk_core,
    .rst_core_n,
    .scan_enable,
    .edge_in_valid,
    .edge_in_addr,
    .edge_in_data,
    .ring_slot,
    .stack(ring_stack)
  );

  // Co-registration
  hsd_lane_window u_window (
    .clk_half,
    .rst_half_n,
    .scan_enable,
    .phase_pair,
    .strip_active,
    .strip_first,
    .strip_slot,
    .column_zero,
    .edge_west,
    .capture_stack,
    .ring_stack,
    .half_phase,
    .upper_left,
    .upper_right,
    .lower_left,
    .lower_right,
    .point_valid,
    .point_first,
    .point_tag
  );

  for (genvar k = 0; k < INTERPOLATORS; k++) begin : g_interp
    hsd_lane_interp #(
      .INTERPOLATORS(INTERPOLATORS),
      .INDEX(k)
    ) u_interp (
      .clk_half,
      .half_phase,
      .upper_left,
      .upper_right,
      .lower_left,
      .lower_right,
      .value(values[16 * k +: 16])
    );
  end

  // Peak fit
  hsd_lane_peak #(
    .INTERPOLATORS(INTERPOLATORS)
  ) u_peak (
    .clk_half,
    .rst_half_n,
    .half_phase,
    .peak_min,
    .values,
    .peak0_valid,
    .peak0_index,
    .peak0_left,
    .peak0_middle,
    .peak0_right,
    .peak1_valid,
    .peak1_index,
    .peak1_left,
    .peak1_middle,
    .peak1_right
  );

  hsd_lane_divider #(
    .BITS_PER_STEP(BITS_PER_STEP)
  ) u_divider0 (
    .clk_half,
    .rst_half_n,
    .half_phase,
    .peak_valid(peak0_valid),
    .peak_index(peak0_index),
    .peak_left(peak0_left),
    .peak_middle(peak0_middle),
    .peak_right(peak0_right),
    .position_valid(position0_valid),
    .position(position0)
  );

  hsd_lane_divider #(
    .BITS_PER_STEP(BITS_PER_STEP)
  ) u_divider1 (
    .clk_half,
    .rst_half_n,
    .half_phase,
    .peak_valid(peak1_valid),
    .peak_index(peak1_index),
    .peak_left(peak1_left),
    .peak_middle(peak1_middle),
    .peak_right(peak1_right),
    .position_valid(position1_valid),
    .position(position1)
  );

  hsd_lane_result u_result (
    .clk_half,
    .rst_half_n,
    .half_phase,
    .enable,
    .point_valid,
    .point_first,
    .point_tag,
    .position0_valid,
    .position0,
    .position1_valid,
    .position1,
    .res_valid,
    .res_first,
    .res_tag,
    .res_peak_valid,
    .res_peak0,
    .res_peak1
  );

endmodule
