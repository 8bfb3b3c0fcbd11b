// Raw line store and window rows

module bsc_raw_store
  import bsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                beat_valid,
  input  logic [COL_W-1:0]    beat_col,
  input  logic                beat_last,
  input  logic [BEAT_W-1:0]   beat_pix,
  input  logic                pass_live,
  input  logic [14:0]         raw_src,
  input  logic [1:0]          raw_wr_macro,

  output logic [5*BEAT_W-1:0] win_rows
);

  localparam int WORD_W = 4 * BEAT_W;

  // Read issue, all macros at once
  logic               read_issue;
  logic [SRAM_AW-1:0] read_addr;

  assign read_issue = beat_valid && beat_col[1:0] == 2'd3;
  assign read_addr = beat_last ? '0 : beat_col[COL_W-1:2] + 1'b1;

  // Stage S1 copy of the beat
  logic                s1_valid;
  logic [COL_W-1:0]    s1_col;
  logic [BEAT_W-1:0]   s1_pix;
  logic                s1_live;
  logic [1:0]          s1_wr_macro;
  logic                read_data_valid;

  always_ff @(posedge clk)
    if (!rst_n || beat_valid || s1_valid)
      s1_valid <= !rst_n ? 1'b0 : beat_valid;

  always_ff @(posedge clk)
    if (beat_valid) begin
      s1_col <= beat_col;
      s1_pix <= beat_pix;
      s1_live <= pass_live;
      s1_wr_macro <= raw_wr_macro;
    end

  // Window selects, a source for each row and a one-hot beat for each word
  // Keep every copy, because flat synthesis merges equal registers into one flop whose fanout spans
  // the window. The beat is one-hot so that no other unit's beat column equals it and merges in.
  logic [14:0] s1_src;
  logic [15:0] s1_word_beat;

  (* keep *)
  always_ff @(posedge clk)
    if (beat_valid) begin
      s1_src <= raw_src;
      s1_word_beat <= {4{4'(1) << beat_col[1:0]}};
    end

  always_ff @(posedge clk)
    if (!rst_n || read_issue || read_data_valid)
      read_data_valid <= !rst_n ? 1'b0 : read_issue;

  // Write of the live row, one word after its fourth beat
  logic                pair_load;
  logic [BEAT_W-1:0]   pair_held [3];
  logic                write_issue;
  logic [SRAM_AW-1:0]  write_addr;
  logic [SRAM_DW-1:0]  write_data;

  assign pair_load = s1_valid && s1_col[1:0] != 2'd3;
  assign write_issue = s1_valid && s1_live && s1_col[1:0] == 2'd3;
  assign write_addr = s1_col[COL_W-1:2];
  assign write_data = {(SRAM_DW - WORD_W)'(0), s1_pix, pair_held[2], pair_held[1], pair_held[0]};

  always_ff @(posedge clk)
    if (pair_load)
      pair_held[s1_col[1:0]] <= s1_pix;

  // Macros
  logic [3:0]         macro_ce;
  logic [3:0]         macro_we;
  logic [SRAM_AW-1:0] macro_addr;
  logic [SRAM_DW-1:0] macro_rdata [4];

  assign macro_addr = read_issue ? read_addr : write_addr;

  always_comb
    for (int m = 0; m < 4; m++) begin
      macro_we[m] = write_issue && s1_wr_macro == 2'(m);
      macro_ce[m] = read_issue || macro_we[m];
    end

  bsc_sram_256x128 u_raw_sram0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr),
    .wdata (write_data),
    .rdata (macro_rdata[0])
  );

  bsc_sram_256x128 u_raw_sram1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr),
    .wdata (write_data),
    .rdata (macro_rdata[1])
  );

  bsc_sram_256x128 u_raw_sram2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr),
    .wdata (write_data),
    .rdata (macro_rdata[2])
  );

  bsc_sram_256x128 u_raw_sram3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr),
    .wdata (write_data),
    .rdata (macro_rdata[3])
  );

  // Capture read words in the cycle after the read
  logic [WORD_W-1:0] word_held [4];

  always_ff @(posedge clk)
    if (read_data_valid)
      for (int m = 0; m < 4; m++)
        word_held[m] <= macro_rdata[m][WORD_W-1:0];

  // Pick the beat of each word
  // Every word is read at a fixed index. A read indexed by the source would become a memory read
  // port, and synthesis would move the source copies into it as new address flops, not kept.
  logic [4*BEAT_W-1:0] word_beats;

  always_comb
    for (int m = 0; m < 4; m++) begin
      word_beats[BEAT_W*m +: BEAT_W] = '0;
      for (int j = 0; j < 4; j++)
        word_beats[BEAT_W*m +: BEAT_W] = word_beats[BEAT_W*m +: BEAT_W]
                                       | ({BEAT_W{s1_word_beat[4*m + j]}} & word_held[m][BEAT_W*j +: BEAT_W]);
    end

  // Select the five window rows of this beat
  logic [5*BEAT_W-1:0] rows_next;
  logic [2:0]          source;

  always_comb
    for (int k = 0; k < 5; k++) begin
      source = s1_src[3*k +: 3];
      if (source[2])
        rows_next[BEAT_W*k +: BEAT_W] = s1_pix;
      else
        rows_next[BEAT_W*k +: BEAT_W] = word_beats[BEAT_W*source[1:0] +: BEAT_W];
    end

  always_ff @(posedge clk)
    if (s1_valid)
      win_rows <= rows_next;

  // Reads are issued on the fourth beat of a word and writes one cycle later, so they never meet.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(read_issue && write_issue));

endmodule
