// Horizontal luma scaler

module bsc_hscale
  import bsc_pkg::*;
#(
  parameter int H_TAPS = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          column_valid,
  input  logic [COL_W-1:0]              column_index,
  input  logic                          column_last,
  input  logic                          column_row,
  input  logic                          column_parity,
  input  logic                          column_first,
  input  logic [2*LUMA_W-1:0]           column_luma,
  input  logic [3*RATIO_W-1:0]          column_ratio,
  input  logic [SIZE_W-1:0]             frame_width,
  input  logic [SIZE_W-1:0]             frame_out_width,
  input  logic [STEP_W-1:0]             frame_xstep,
  input  logic [START_W-1:0]            frame_xstart,
  input  logic [1:0]                    frame_cfa,
  input  logic [16*H_TAPS*COEF_W-1:0]   hcoef,
  output logic [1:0]                    ratio_valid,
  output logic [2*RATIO_W-1:0]          ratio_near,
  output logic [2*RATIO_W-1:0]          ratio_far,
  output logic [2*PHASE_W-1:0]          ratio_phase,
  output logic [1:0]                    scaled_valid,
  output logic [2*LUMA_W-1:0]           scaled_luma,
  output logic [1:0]                    scaled_odd,
  output logic [1:0]                    scaled_sof,
  output logic [1:0]                    scaled_eol
);

  // Taps run from column j - CENTER to j + REACH. An output is due in the slot that brings its
  // right-most tap, so the accumulator keeps positions offset by REACH columns.
  localparam int CENTER = (H_TAPS - 1) / 2;
  localparam int REACH  = H_TAPS - 1 - CENTER;
  localparam int WINDOW = (H_TAPS == 6) ? 8 : H_TAPS + 1;
  localparam int INDEX_W = $clog2(WINDOW);

  localparam logic [POS_W-1:0] REACH_POS = POS_W'(REACH) << 12;

  // Assemble the windows
  // Entries 0 and 1 are the columns of the current slot (odd, even), older columns follow.
  // Drain cycles shift too, so the finished line sits two columns further on in each of them
  // whether or not the next line has started. The luma of a slot arrives one cycle after its
  // fields and the ratios one cycle after the luma, so each window shifts on its own delayed
  // copy of the slot shift.
  logic                   shift;
  logic                   luma_shift;
  logic                   ratio_shift;
  logic [LUMA_W-1:0]      luma_history  [2:WINDOW-1];
  logic [3*RATIO_W-1:0]   ratio_history [1:2];
  logic [LUMA_W-1:0]      luma_window   [WINDOW];
  logic [3*RATIO_W-1:0]   ratio_window  [3];
  logic                   drain_active;
  logic                   drain_second;

  assign shift = column_valid || drain_active || drain_second;

  always_ff @(posedge clk)
    if (!rst_n || shift || luma_shift || ratio_shift) begin
      luma_shift  <= !rst_n ? 1'b0 : shift;
      ratio_shift <= !rst_n ? 1'b0 : luma_shift;
    end

  always_ff @(posedge clk)
    if (luma_shift)
      for (int k = 2; k < WINDOW; k++)
        luma_history[k] <= luma_window[k-2];

  always_ff @(posedge clk)
    if (ratio_shift) begin
      ratio_history[1] <= ratio_window[0];
      ratio_history[2] <= ratio_window[1];
    end

  assign luma_window[0]  = column_luma[LUMA_W +: LUMA_W];
  assign luma_window[1]  = column_luma[0 +: LUMA_W];
  assign ratio_window[0] = column_ratio;
  assign ratio_window[1] = ratio_history[1];
  assign ratio_window[2] = ratio_history[2];

  for (genvar k = 2; k < WINDOW; k++) begin : g_window
    assign luma_window[k] = luma_history[k];
  end

  // Find the outputs due in this slot
  logic [POS_W-1:0]  start_pos;
  logic [POS_W-1:0]  start_next;
  logic [POS_W-1:0]  step;
  logic [POS_W-1:0]  double_step;
  logic [POS_W-1:0]  pos [2];
  logic [SIZE_W-1:0] remain;
  logic              at_start;
  logic              row_slot;
  logic [1:0]        hit;
  logic [1:0]        main_due;

  assign start_pos   = POS_W'(frame_xstart) + REACH_POS;
  assign start_next  = start_pos + POS_W'(frame_xstep);
  assign step        = POS_W'(frame_xstep);
  assign double_step = POS_W'(frame_xstep) << 1;
  assign row_slot    = column_valid && column_row;

  for (genvar i = 0; i < 2; i++) begin : g_hit
    assign hit[i] = pos[i][POS_W-1:13] == (POS_W-13)'(column_index);
  end

  assign main_due[0] = row_slot && (remain != '0) && hit[0];
  assign main_due[1] = main_due[0] && (remain[SIZE_W-1:1] != '0) && hit[1];

  // Advance the phase accumulator
  logic [POS_W-1:0]  pos_plus1;
  logic [POS_W-1:0]  pos_plus2;
  logic [POS_W-1:0]  next_pos [2];
  logic [SIZE_W-1:0] next_remain;

  assign pos_plus1   = pos[1] + step;
  assign pos_plus2   = pos[1] + double_step;
  assign next_pos[0] = main_due[1] ? pos_plus1 : main_due[0] ? pos[1] : pos[0];
  assign next_pos[1] = main_due[1] ? pos_plus2 : main_due[0] ? pos_plus1 : pos[1];
  assign next_remain = remain - SIZE_W'(main_due[0]) - SIZE_W'(main_due[1]);

  // The last slot of every pass reloads the accumulator, so a line always starts at XSTART.
  always_ff @(posedge clk)
    if (column_valid) begin
      if (column_last) begin
        pos[0]   <= start_pos;
        pos[1]   <= start_next;
        remain   <= frame_out_width;
        at_start <= 1'b1;
      end else begin
        pos[0]   <= next_pos[0];
        pos[1]   <= next_pos[1];
        remain   <= next_remain;
        at_start <= at_start && !main_due[0];
      end
    end

  // Keep the line end for the drain
  // Outputs still open after the last slot all reach past the right edge. They are made in the
  // cycle after the last slot (and the one after that for six taps, the third output).
  logic              drain_start;
  logic [POS_W-1:0]  drain_pos [2];
  logic [SIZE_W-1:0] drain_remain;
  logic              drain_parity;

  assign drain_start = row_slot && column_last && (next_remain != '0);

  always_ff @(posedge clk)
    if (!rst_n || drain_start || drain_active)
      drain_active <= !rst_n ? 1'b0 : drain_start;

  always_ff @(posedge clk)
    if (!rst_n || drain_active || drain_second)
      drain_second <= !rst_n ? 1'b0 : (H_TAPS == 6) && drain_active && (drain_remain > SIZE_W'(2));

  always_ff @(posedge clk)
    if (drain_start) begin
      drain_pos[0] <= next_pos[0];
      drain_pos[1] <= next_pos[1];
      drain_remain <= next_remain;
      drain_parity <= column_parity;
    end else if (H_TAPS == 6 && drain_active) begin
      drain_pos[0] <= drain_pos[1] + step;
      drain_remain <= drain_remain - SIZE_W'(2);
    end

  // Assign outputs to lanes
  // A drain cycle gives lane 0 to the finished line. The new line can then have one output at
  // most, and it takes lane 1 unless the drain needs both lanes.
  logic             drain_any;
  logic             lane_due       [2];
  logic             lane_drain     [2];
  logic [POS_W-1:0] lane_pos       [2];
  logic             lane_odd_next  [2];
  logic             lane_eol_next  [2];
  logic             lane_sof_next  [2];
  logic             lane_left_edge [2];
  logic             lane_parity    [2];
  logic [1:0]       lane_span      [2];
  logic             main_left_edge;
  logic             main_sof;

  assign drain_any      = drain_active || drain_second;
  assign main_left_edge = at_start && (frame_xstart[START_W-1:12] == '0);
  assign main_sof       = at_start && column_first;

  always_comb begin
    if (drain_any) begin
      lane_due[0]       = 1'b1;
      lane_drain[0]     = 1'b1;
      lane_pos[0]       = drain_pos[0];
      lane_odd_next[0]  = drain_remain[0];
      lane_eol_next[0]  = drain_remain == SIZE_W'(1);
      lane_sof_next[0]  = 1'b0;
      lane_left_edge[0] = 1'b0;
      lane_parity[0]    = drain_parity;
      lane_span[0]      = drain_second ? 2'd2 : 2'd1;
    end else begin
      lane_due[0]       = main_due[0];
      lane_drain[0]     = 1'b0;
      lane_pos[0]       = pos[0];
      lane_odd_next[0]  = remain[0];
      lane_eol_next[0]  = remain == SIZE_W'(1);
      lane_sof_next[0]  = main_sof;
      lane_left_edge[0] = main_left_edge;
      lane_parity[0]    = column_parity;
      lane_span[0]      = 2'd0;
    end

    if (drain_active && H_TAPS != 3) begin
      lane_due[1]       = drain_remain[SIZE_W-1:1] != '0;
      lane_drain[1]     = 1'b1;
      lane_pos[1]       = drain_pos[1];
      lane_odd_next[1]  = !drain_remain[0];
      lane_eol_next[1]  = drain_remain == SIZE_W'(2);
      lane_sof_next[1]  = 1'b0;
      lane_left_edge[1] = 1'b0;
      lane_parity[1]    = drain_parity;
      lane_span[1]      = 2'd1;
    end else if (drain_any) begin
      lane_due[1]       = main_due[0];
      lane_drain[1]     = 1'b0;
      lane_pos[1]       = pos[0];
      lane_odd_next[1]  = remain[0];
      lane_eol_next[1]  = remain == SIZE_W'(1);
      lane_sof_next[1]  = main_sof;
      lane_left_edge[1] = main_left_edge;
      lane_parity[1]    = column_parity;
      lane_span[1]      = 2'd0;
    end else begin
      lane_due[1]       = main_due[1];
      lane_drain[1]     = 1'b0;
      lane_pos[1]       = pos[1];
      lane_odd_next[1]  = !remain[0];
      lane_eol_next[1]  = remain == SIZE_W'(2);
      lane_sof_next[1]  = 1'b0;
      lane_left_edge[1] = 1'b0;
      lane_parity[1]    = column_parity;
      lane_span[1]      = 2'd0;
    end
  end

  // Plan taps per lane
  logic [1:0] slot_near;

  assign slot_near = (column_index > COL_W'(3)) ? 2'd3 : column_index[1:0];

  logic [1:0]               plan_due;
  logic [1:0]               lane_valid;
  logic [LUMA_W-1:0]        lane_tap  [2][H_TAPS];
  logic signed [COEF_W-1:0] lane_coef [2][H_TAPS];
  logic [1:0]               lane_odd;
  logic [1:0]               lane_sof;
  logic [1:0]               lane_eol;
  logic [1:0]               site_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_select
    logic [2:0]         edge_gap;
    logic [PHASE_W-1:0] hph;
    logic [PHASE_W-1:0] th;
    logic [1:0]         colour;
    logic               green;
    logic [INDEX_W-1:0] luma_index [H_TAPS];
    logic [1:0]         near_index;
    logic [1:0]         far_index;

    // Columns between the output and the right edge, needed only in a drain
    assign edge_gap = 3'(frame_width[2:0] + 3'(REACH - 1) - lane_pos[lane][14:12]);

    assign hph = lane_pos[lane][11:8];
    assign th  = {lane_pos[lane][12] ^ REACH[0] ^ 1'b1, lane_pos[lane][11:9]};

    // Pick the colour of the site
    assign green  = lane_parity[lane] ^ lane_odd_next[lane] ^ frame_cfa[1] ^ frame_cfa[0];
    assign colour = green ? 2'(COLOUR_G) : (lane_parity[lane] == frame_cfa[1]) ? 2'(COLOUR_R) : 2'(COLOUR_B);

    // Index the windows, mirrored at both ends
    always_comb begin
      int offset;
      int gap;
      int half;

      offset = 0;
      gap    = 0;
      half   = 0;

      for (int t = 0; t < H_TAPS; t++) begin
        if (lane_drain[lane]) begin
          gap = int'(edge_gap) + CENTER - t;
          if (gap < 0)
            gap = -gap;
          luma_index[t] = INDEX_W'(2*int'(lane_span[lane]) + gap);
        end else begin
          offset = int'(lane_pos[lane][12]) - (H_TAPS - 1) + t;
          if (2*int'(slot_near) + offset < 0)
            luma_index[t] = INDEX_W'(4*int'(slot_near) + 1 + offset);
          else
            luma_index[t] = INDEX_W'(1 - offset);
        end
      end

      if (lane_drain[lane]) begin
        half = (int'(edge_gap) + 1) / 2;
        if (edge_gap == 3'd0) begin
          near_index = lane_span[lane];
          far_index  = lane_span[lane];
        end else begin
          near_index = 2'(int'(lane_span[lane]) + half);
          far_index  = 2'(int'(lane_span[lane]) + half - 1);
        end
      end else if (lane_left_edge[lane]) begin
        near_index = slot_near;
        far_index  = slot_near;
      end else begin
        half       = (REACH + 2 - int'(lane_pos[lane][12])) / 2;
        near_index = 2'(half);
        far_index  = 2'(half - 1);
      end
    end

    // Register the plan
    logic [INDEX_W-1:0] plan_luma_index [H_TAPS];
    logic [15:0]        plan_phase;
    logic [PHASE_W-1:0] plan_th;
    logic [1:0]         plan_colour;
    logic [1:0]         plan_near_index;
    logic [1:0]         plan_far_index;
    logic               plan_odd;
    logic               plan_sof;
    logic               plan_eol;

    always_ff @(posedge clk)
      if (!rst_n || lane_due[lane] || plan_due[lane])
        plan_due[lane] <= !rst_n ? 1'b0 : lane_due[lane];

    always_ff @(posedge clk)
      if (lane_due[lane]) begin
        for (int t = 0; t < H_TAPS; t++)
          plan_luma_index[t] <= luma_index[t];
        plan_phase      <= 16'(1) << hph;
        plan_th         <= th;
        plan_colour     <= colour;
        plan_near_index <= near_index;
        plan_far_index  <= far_index;
        plan_odd        <= lane_odd_next[lane];
        plan_sof        <= lane_sof_next[lane];
        plan_eol        <= lane_eol_next[lane];
      end

    // Select luma taps and coefficients
    logic [PHASE_W-1:0] site_th;
    logic [1:0]         site_colour;
    logic [1:0]         site_near_index;
    logic [1:0]         site_far_index;

    always_ff @(posedge clk)
      if (!rst_n || plan_due[lane] || lane_valid[lane])
        lane_valid[lane] <= !rst_n ? 1'b0 : plan_due[lane];

    // Pick the phase's coefficients with a one-hot phase
    // A binary phase index into the flat table became a wide shifter whose select bits reached
    // every coefficient bit through long buffer chains; the decoded phase keeps the pick to an
    // AND-OR of depth five.
    logic [COEF_W-1:0] picked_coef [H_TAPS];

    always_comb
      for (int t = 0; t < H_TAPS; t++) begin
        picked_coef[t] = '0;
        for (int f = 0; f < 16; f++)
          picked_coef[t] = picked_coef[t] | ({COEF_W{plan_phase[f]}} & hcoef[(H_TAPS*f + t)*COEF_W +: COEF_W]);
      end

    always_ff @(posedge clk)
      if (plan_due[lane]) begin
        for (int t = 0; t < H_TAPS; t++) begin
          lane_tap[lane][t]  <= luma_window[plan_luma_index[t]];
          lane_coef[lane][t] <= picked_coef[t];
        end
        lane_odd[lane]  <= plan_odd;
        lane_sof[lane]  <= plan_sof;
        lane_eol[lane]  <= plan_eol;
        site_th         <= plan_th;
        site_colour     <= plan_colour;
        site_near_index <= plan_near_index;
        site_far_index  <= plan_far_index;
      end

    // Select the ratios of the site
    always_ff @(posedge clk)
      if (!rst_n || lane_valid[lane] || site_valid[lane])
        site_valid[lane] <= !rst_n ? 1'b0 : lane_valid[lane];

    always_ff @(posedge clk)
      if (lane_valid[lane]) begin
        ratio_near[lane*RATIO_W +: RATIO_W]  <= ratio_window[site_near_index][site_colour*RATIO_W +: RATIO_W];
        ratio_far[lane*RATIO_W +: RATIO_W]   <= ratio_window[site_far_index][site_colour*RATIO_W +: RATIO_W];
        ratio_phase[lane*PHASE_W +: PHASE_W] <= site_th;
      end
  end

  assign ratio_valid = site_valid;

  // Filter each lane
  logic [1:0] mac_valid [1:4];
  logic       mac_busy;

  assign mac_busy = (lane_valid != '0) || (mac_valid[1] != '0) || (mac_valid[2] != '0)
                 || (mac_valid[3] != '0) || (mac_valid[4] != '0);

  always_ff @(posedge clk)
    if (!rst_n || mac_busy) begin
      mac_valid[1] <= !rst_n ? '0 : lane_valid;
      mac_valid[2] <= !rst_n ? '0 : mac_valid[1];
      mac_valid[3] <= !rst_n ? '0 : mac_valid[2];
      mac_valid[4] <= !rst_n ? '0 : mac_valid[3];
    end

  for (genvar lane = 0; lane < 2; lane++) begin : g_mac
    logic        [18:0]   product_0   [H_TAPS];
    logic        [17:0]   product_1   [H_TAPS];
    logic        [18:0]   product_2   [H_TAPS];
    logic signed [18:0]   product_3   [H_TAPS];
    logic        [20:0]   product_low  [H_TAPS];
    logic signed [21:0]   product_high [H_TAPS];
    logic signed [29:0]   sum;
    logic signed [29:0]   total;
    logic [2:0]           flags [1:4];
    logic [LUMA_W-1:0]    luma;

    // Multiply by slices of each coefficient
    // Slicing the 10-bit coefficient into 3, 2, 3 and 2 bits keeps each product at three
    // partial rows at most, so the multipliers fit a cycle with the carry chain that follows.
    always_ff @(posedge clk)
      if (lane_valid[lane]) begin
        for (int t = 0; t < H_TAPS; t++) begin
          product_0[t] <= lane_tap[lane][t] * lane_coef[lane][t][2:0];
          product_1[t] <= lane_tap[lane][t] * lane_coef[lane][t][4:3];
          product_2[t] <= lane_tap[lane][t] * lane_coef[lane][t][7:5];
          product_3[t] <= $signed(lane_coef[lane][t][9:8]) * $signed({1'b0, lane_tap[lane][t]});
        end
        flags[1] <= {lane_eol[lane], lane_sof[lane], lane_odd[lane]};
      end

    // Rebuild both halves of each tap product
    always_ff @(posedge clk)
      if (mac_valid[1][lane]) begin
        for (int t = 0; t < H_TAPS; t++) begin
          product_low[t]  <= 21'(product_0[t]) + (21'(product_1[t]) << 3);
          product_high[t] <= 22'($signed({1'b0, product_2[t]})) + (22'(product_3[t]) <<< 3);
        end
        flags[2] <= flags[1];
      end

    // Sum the taps with rounding
    // The signed halves go first and the rounding constant last, so that synthesis builds the
    // sum as one carry-save tree. Starting from the constant split off an adder ahead of it.
    always_comb begin
      sum = '0;
      for (int t = 0; t < H_TAPS; t++)
        sum = sum + (30'(product_high[t]) <<< 5);
      for (int t = 0; t < H_TAPS; t++)
        sum = sum + 30'($signed({1'b0, product_low[t]}));
      sum = sum + 30'sd128;
    end

    always_ff @(posedge clk)
      if (mac_valid[2][lane]) begin
        total    <= sum;
        flags[3] <= flags[2];
      end

    // Shift and clamp
    always_ff @(posedge clk)
      if (mac_valid[3][lane]) begin
        if (total[29])
          luma <= '0;
        else if (total[28:24] != '0)
          luma <= '1;
        else
          luma <= total[23:8];
        flags[4] <= flags[3];
      end

    assign scaled_luma[lane*LUMA_W +: LUMA_W] = luma;
    assign scaled_odd[lane] = flags[4][0];
    assign scaled_sof[lane] = flags[4][1];
    assign scaled_eol[lane] = flags[4][2];
    assign scaled_valid[lane] = mac_valid[4][lane];
  end

`ifndef SYNTHESIS
  // Check the lane plan
  always_ff @(posedge clk)
    if (rst_n) begin
      if (drain_active && H_TAPS != 3)
        assert (!main_due[0])
          else $error("bsc_hscale: output due in the first slot of a line during the drain");
      if (drain_any)
        assert (!main_due[1])
          else $error("bsc_hscale: two outputs due in a drain cycle");
      if (drain_second)
        assert (int'(drain_pos[0][POS_W-1:12]) == int'(frame_width) - 1 + REACH)
          else $error("bsc_hscale: third drain output is not on the last column");
    end
`endif

endmodule
