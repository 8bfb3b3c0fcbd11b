// 5x5 binomial luma estimator

module bsc_luma_est
  import bsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                beat_valid,
  input  logic [COL_W-1:0]    beat_col,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [5:0]          quad_win,
  input  logic                ratio_we,
  input  logic                top_edge,
  input  logic                out_row,
  input  logic [PHASE_W-1:0]  out_vph,
  input  logic [PHASE_W-1:0]  out_tv,
  input  logic                out_parity,
  input  logic                out_first,
  input  logic                out_last,

  input  logic [5*BEAT_W-1:0] win_rows,

  output logic                luma_valid,
  output logic [COL_W-1:0]    luma_col,
  output logic                luma_last,
  output logic [2*LUMA_W-1:0] luma_live,
  output logic [2*BEAT_W-1:0] quad_pix,
  output logic                lambda_ratio_we,
  output logic                lambda_top_edge,
  output logic                lambda_out_row,
  output logic [PHASE_W-1:0]  lambda_vph,
  output logic [PHASE_W-1:0]  lambda_tv,
  output logic                lambda_parity,
  output logic                lambda_first,
  output logic                lambda_last_row
);

  localparam int VSUM_W = PIX_W + 4;
  localparam int HSUM_W = PIX_W + 8;
  localparam int FIELD_W = 3 + 2 * PHASE_W + 3;
  localparam int INFO_W = COL_W + 2 + FIELD_W;

  // Stage S1 and E1 copies of the beat
  logic               s1_valid;
  logic [INFO_W-1:0]  s1_info;
  logic [5:0]         s1_quad_win;
  logic               e1_valid;
  logic [INFO_W-1:0]  e1_info;
  logic [5:0]         e1_quad_win;
  logic               e1_first;
  logic               e1_last;

  always_ff @(posedge clk)
    if (!rst_n || beat_valid || s1_valid)
      s1_valid <= !rst_n ? 1'b0 : beat_valid;

  always_ff @(posedge clk)
    if (beat_valid) begin
      s1_info <= {beat_col, beat_first, beat_last, ratio_we, top_edge, out_row, out_vph, out_tv,
                  out_parity, out_first, out_last};
      s1_quad_win <= quad_win;
    end

  always_ff @(posedge clk)
    if (!rst_n || s1_valid || e1_valid)
      e1_valid <= !rst_n ? 1'b0 : s1_valid;

  always_ff @(posedge clk)
    if (s1_valid) begin
      e1_info <= s1_info;
      e1_quad_win <= s1_quad_win;
    end

  assign e1_first = e1_info[FIELD_W+1];
  assign e1_last = e1_info[FIELD_W];

  // Shift once per beat, and once more after the last beat of a line for its virtual slot.
  // When the next line starts at once, its first beat does that shift.
  logic after_last;
  logic shift;
  logic center_go;

  always_ff @(posedge clk)
    if (!rst_n || e1_valid || after_last)
      after_last <= !rst_n ? 1'b0 : e1_valid && e1_last;

  assign shift = e1_valid || after_last;

  always_ff @(posedge clk)
    if (!rst_n || shift || center_go)
      center_go <= !rst_n ? 1'b0 : (e1_valid && !e1_first) || after_last;

  // Vertical sums of the newest beat
  // Each sum is a single expression, so that synthesis builds one carry-save tree for it
  // rather than a separate adder for the outer pair ahead of the tree.
  function automatic logic [VSUM_W-1:0] vertical_sum(input logic [5*PIX_W-1:0] column);
    vertical_sum = VSUM_W'(column[0 +: PIX_W]) + (VSUM_W'(column[PIX_W +: PIX_W]) << 2)
                 + (VSUM_W'(column[2*PIX_W +: PIX_W]) << 2) + (VSUM_W'(column[2*PIX_W +: PIX_W]) << 1)
                 + (VSUM_W'(column[3*PIX_W +: PIX_W]) << 2) + VSUM_W'(column[4*PIX_W +: PIX_W]);
  endfunction

  logic [5*PIX_W-1:0]  column_even;
  logic [5*PIX_W-1:0]  column_odd;
  logic [VSUM_W-1:0]   vsum_new_even;
  logic [VSUM_W-1:0]   vsum_new_odd;
  logic [2*BEAT_W-1:0] quad_new;

  always_comb
    for (int k = 0; k < 5; k++) begin
      column_even[PIX_W*k +: PIX_W] = win_rows[BEAT_W*k +: PIX_W];
      column_odd[PIX_W*k +: PIX_W] = win_rows[BEAT_W*k + PIX_W +: PIX_W];
    end

  assign vsum_new_even = vertical_sum(column_even);
  assign vsum_new_odd = vertical_sum(column_odd);
  assign quad_new = {win_rows[BEAT_W*e1_quad_win[5:3] +: BEAT_W], win_rows[BEAT_W*e1_quad_win[2:0] +: BEAT_W]};

  // Column sums of the newest and center beats, and the beats waiting for them
  logic [VSUM_W-1:0]   right_even;
  logic [VSUM_W-1:0]   right_odd;
  logic [VSUM_W-1:0]   center_even;
  logic [VSUM_W-1:0]   center_odd;
  logic [INFO_W-1:0]   held_info;
  logic [2*BEAT_W-1:0] held_quad;
  logic [INFO_W-1:0]   center_info;
  logic [2*BEAT_W-1:0] center_quad;

  always_ff @(posedge clk)
    if (shift) begin
      right_even <= vsum_new_even;
      right_odd <= vsum_new_odd;
      center_even <= right_even;
      center_odd <= right_odd;
      held_info <= e1_info;
      held_quad <= quad_new;
      center_info <= held_info;
      center_quad <= held_quad;
    end

  // Outer columns of the next center, mirrored at the line ends (-2, -1 read 2, 1 and W, W+1 read
  // W-2, W-3). The selects are applied while shifting to keep them off the adder stage.
  logic              held_first;
  logic              held_last;
  logic              center_last;
  logic [VSUM_W-1:0] left_odd;
  logic [VSUM_W-1:0] outer_left_even;
  logic [VSUM_W-1:0] outer_right_even;
  logic [VSUM_W-1:0] outer_right_odd;

  assign held_first = held_info[FIELD_W+1];
  assign held_last = held_info[FIELD_W];
  assign center_last = center_info[FIELD_W];
  assign left_odd = held_first ? right_odd : center_odd;

  always_ff @(posedge clk)
    if (shift) begin
      outer_left_even <= held_first ? vsum_new_even : center_even;
      outer_right_even <= held_last ? right_even : vsum_new_even;
      outer_right_odd <= held_last ? center_odd : vsum_new_odd;
    end

  // Weight the center while shifting
  // The center columns, the left odd column and the rounding constant are summed in the shift
  // step, so that the Lambda stage adds three operands instead of seven.
  logic [HSUM_W-1:0] inner_even;
  logic [HSUM_W-1:0] inner_odd;

  always_ff @(posedge clk)
    if (shift) begin
      inner_even <= (HSUM_W'(right_even) << 2) + (HSUM_W'(right_even) << 1) + (HSUM_W'(right_odd) << 2)
                  + (HSUM_W'(left_odd) << 2) + HSUM_W'(8);
      inner_odd <= (HSUM_W'(right_even) << 2) + (HSUM_W'(right_odd) << 2) + (HSUM_W'(right_odd) << 1)
                 + HSUM_W'(left_odd) + HSUM_W'(8);
    end

  // Horizontal sums with rounding
  logic [HSUM_W-1:0] hsum_even;
  logic [HSUM_W-1:0] hsum_odd;

  assign hsum_even = HSUM_W'(outer_left_even) + HSUM_W'(outer_right_even) + inner_even;
  assign hsum_odd = (HSUM_W'(outer_right_even) << 2) + HSUM_W'(outer_right_odd) + inner_odd;

  // Luma stream at Lambda
  always_ff @(posedge clk)
    if (!rst_n || center_go || luma_valid)
      luma_valid <= !rst_n ? 1'b0 : center_go;

  always_ff @(posedge clk)
    if (center_go) begin
      luma_live <= {hsum_odd[HSUM_W-1:4], hsum_even[HSUM_W-1:4]};
      quad_pix <= center_quad;
      luma_col <= center_info[INFO_W-1 -: COL_W];
      luma_last <= center_last;
      {lambda_ratio_we, lambda_top_edge, lambda_out_row, lambda_vph, lambda_tv, lambda_parity, lambda_first,
       lambda_last_row} <= center_info[FIELD_W-1:0];
    end

endmodule
