// Four samples to a bank word, held in a one-word write buffer
module hsd_lane_pack (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic [1:0]  sample_slot,
  input  logic [1:0]  sample_r,
  input  logic [6:0]  sample_c,
  input  logic [1:0]  sample_j,

  output logic        load,
  output logic [1:0]  load_bank,
  output logic [8:0]  load_address,
  output logic        load_last,

  output logic [63:0] word,
  output logic [1:0]  word_bank,
  output logic [8:0]  word_address,
  output logic        word_last,

  output logic        edge_out_valid,
  output logic [3:0]  edge_out_addr
);

  logic [15:0] partial [3];

  assign load = sample_valid & (sample_j == 2'd3);
  assign load_bank = sample_r;
  assign load_address = {sample_slot, sample_c};
  assign load_last = (sample_r == 2'd3) & (sample_c == 7'd127);

  // Samples 0 to 2
  always_ff @(posedge clk_core) begin
    if (sample_valid) begin
      case (sample_j)
        2'd0: partial[0] <= sample;
        2'd1: partial[1] <= sample;
        2'd2: partial[2] <= sample;
        default: ;
      endcase
    end
  end

  // Write buffer
  always_ff @(posedge clk_core) begin
    if (load)
      word <= {sample, partial[2], partial[1], partial[0]};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_bank <= 2'd0;
      word_address <= 9'd0;
      word_last <= 1'b0;
    end else if (load) begin
      word_bank <= load_bank;
      word_address <= load_address;
      word_last <= load_last;
    end
  end

  // Column-127 words go east from the buffer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      edge_out_valid <= 1'b0;
    else
      edge_out_valid <= load & (sample_c == 7'd127);
  end

  assign edge_out_addr = {word_address[8:7], word_bank};

endmodule
