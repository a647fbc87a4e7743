// Lane merge on clk_qtr.
// Each clk_qtr cycle reads one lane, in slot order 0 to 3, from the results
// that all lanes loaded at the end of the previous period. The round is
// judged in slot 0 from all four valid flags and tags, which hold for the
// whole period, and its four points are passed on only if it qualifies.
module hsd_merge (
  input  logic            clk_qtr,
  input  logic            rst_qtr_n,
  input  logic            enable,

  input  logic [3:0]      res_valid,
  input  logic [3:0]      res_first,
  input  logic [3:0][1:0] res_tag,
  input  logic [3:0][1:0] res_peak_valid,
  input  logic [3:0][9:0] res_peak0,
  input  logic [3:0][9:0] res_peak1,

  output logic            point_valid,
  output logic            point_first,
  output logic [1:0]      point_found,
  output logic [9:0]      point_peak0,
  output logic [9:0]      point_peak1,
  output logic            tag_event
);

  logic [1:0] slot;
  logic       qualifies;
  logic       tags_differ;
  logic       round_valid;

  // Lane slot
  // The first clk_qtr edge after reset ends p = 7, which is slot 1.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      slot <= 2'd1;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Round check
  assign qualifies = (&res_valid) & (res_tag[1] == res_tag[0]) & (res_tag[2] == res_tag[0]) & (res_tag[3] == res_tag[0]);

  // A lane ends its strip at its own misplaced start of frame while the
  // others finish theirs, so rounds with some lanes missing are dropped
  // without an error. Only lanes with results are compared.
  always_comb begin
    tags_differ = 1'b0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++)
        if (res_valid[i] && res_valid[j] && res_tag[i] != res_tag[j])
          tags_differ = 1'b1;
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      round_valid <= 1'b0;
      tag_event <= 1'b0;
    end else begin
      if (slot == 2'd0) begin
        round_valid <= qualifies;
      end
      tag_event <= enable & (slot == 2'd0) & tags_differ;
    end
  end

  // Lane select
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      point_valid <= 1'b0;
      point_first <= 1'b0;
      point_found <= 2'd0;
      point_peak0 <= 10'd0;
      point_peak1 <= 10'd0;
    end else begin
      point_valid <= (slot == 2'd0) ? qualifies : round_valid;
      point_first <= (slot == 2'd0) & res_first[0];
      point_found <= res_peak_valid[slot];
      point_peak0 <= res_peak0[slot];
      point_peak1 <= res_peak1[slot];
    end
  end

endmodule
