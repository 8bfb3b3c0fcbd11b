// Ratio lane

module bsc_ratio_lane (
  input  logic        clk,
  input  logic [7:1]  load,
  input  logic [15:0] luma,
  input  logic [11:0] pix,
  output logic [15:0] ratio_base,
  output logic        ratio_round
);

  // Compute the seed tables in constant functions
  // Entry i of SEEDS is X0 = ((2^24 / (129 + 2i)) + 1) >> 1. Entry i of SEED_PRODUCTS is
  // (64 + i) * X0 modulo 2^17, the part of M * X0 that the table index alone decides.
  function automatic logic [1023:0] seed_table();
    logic [1023:0] table_bits;
    for (int i = 0; i < 64; i++)
      table_bits[16*i +: 16] = 16'((((2 ** 24) / (129 + 2 * i)) + 1) >> 1);
    return table_bits;
  endfunction

  function automatic logic [1087:0] seed_product_table();
    logic [1087:0] table_bits;
    for (int i = 0; i < 64; i++)
      table_bits[17*i +: 17] = 17'((64 + i) * ((((2 ** 24) / (129 + 2 * i)) + 1) >> 1));
    return table_bits;
  endfunction

  localparam logic [1023:0] SEEDS         = seed_table();
  localparam logic [1087:0] SEED_PRODUCTS = seed_product_table();

  // Find the leading one
  logic [3:0]  lead;
  logic [15:0] mantissa;

  always_comb begin
    lead = 4'd0;
    for (int i = 1; i < 16; i++)
      if (luma[i])
        lead = 4'(i);
  end

  // Normalise the luma
  assign mantissa = luma << (4'd15 - lead);

  logic [14:0] mantissa_1;
  logic [3:0]  lead_1;
  logic [11:0] pix_1;

  // Zero the pixel for a black luma, so the ratio comes out 0 whatever the mantissa holds.
  always_ff @(posedge clk)
    if (load[1]) begin
      mantissa_1 <= mantissa[14:0];
      lead_1     <= lead;
      pix_1      <= (luma == 16'd0) ? 12'd0 : pix;
    end

  // Look up the seed
  logic [5:0]  index;
  logic [7:0]  fraction_2;
  logic [3:0]  lead_2;
  logic [15:0] seed_2;
  logic [17:0] error_partial_2;
  logic [11:0] pix_2;
  logic [15:0] seed_1;
  logic [16:0] seed_product_1;

  assign index = mantissa_1[14:9];

  // Decode the tables as an AND-OR of the index
  // An indexed select of a constant table becomes a ROM, and synthesis then moves the
  // mantissa register past it into the normalising stage. That stage starts at the luma
  // registers of other units, so the table is kept here.
  always_comb begin
    seed_1         = '0;
    seed_product_1 = '0;
    for (int i = 0; i < 64; i++) begin
      seed_1         = seed_1 | ({16{index == 6'(i)}} & SEEDS[16*i +: 16]);
      seed_product_1 = seed_product_1 | ({17{index == 6'(i)}} & SEED_PRODUCTS[17*i +: 17]);
    end
  end

  always_ff @(posedge clk)
    if (load[2]) begin
      fraction_2      <= mantissa_1[7:0];
      lead_2          <= lead_1;
      seed_2          <= seed_1;
      error_partial_2 <= {seed_product_1, 1'b0} + (mantissa_1[8] ? 18'(seed_1) : 18'd0);
      pix_2           <= pix_1;
    end

  // Form the error product D = (M * X0) >> 15
  // D stays within 2^16 - 508 .. 2^16 + 506 for every mantissa, so only its low 10 bits
  // (product bits 24:15) are formed, from the table part and a 9 x 16 multiply.
  logic [25:0] error_product;

  // The table stage adds the top row of the 9 x 16 multiply, and this stage the other eight.
  assign error_product = {error_partial_2, 8'd0} + fraction_2 * seed_2;

  logic [9:0]  error_3;
  logic [3:0]  lead_3;
  logic [15:0] seed_3;
  logic [11:0] pix_3;

  always_ff @(posedge clk)
    if (load[3]) begin
      error_3 <= error_product[24:15];
      lead_3  <= lead_2;
      seed_3  <= seed_2;
      pix_3   <= pix_2;
    end

  // Split the correction product X0 * (2^16 - D)
  // 2^16 - D is the signed 10-bit two's complement of error_3. It is taken as the
  // complement plus one, and the +1 enters the low half as one more X0 row. The other terms
  // of the sum are multiples of 32, so the low half's bits 4:0 cannot change the result and
  // are dropped.
  logic [9:0]         error_inverse;
  logic [20:0]        correction_low;
  logic signed [20:0] correction_high;

  assign error_inverse   = ~error_3;
  assign correction_low  = seed_3 * error_inverse[4:0] + {5'd0, seed_3};
  assign correction_high = $signed({1'b0, seed_3}) * $signed(error_inverse[9:5]);

  logic [15:0]        correction_low_4;
  logic signed [20:0] correction_high_4;
  logic [3:0]         lead_4;
  logic [15:0]        seed_4;
  logic [11:0]        pix_4;

  always_ff @(posedge clk)
    if (load[4]) begin
      correction_low_4  <= correction_low[20:5];
      correction_high_4 <= correction_high;
      lead_4            <= lead_3;
      seed_4            <= seed_3;
      pix_4             <= pix_3;
    end

  // Sum the reciprocal X1 = (X0 * 2^16 + X0 * (2^16 - D)) >> 16
  logic signed [27:0] reciprocal_sum;

  assign reciprocal_sum = 28'(correction_high_4) + $signed({1'b0, seed_4, 11'd0}) + $signed({12'd0, correction_low_4});

  logic [15:0] reciprocal_5;
  logic [3:0]  lead_5;
  logic [11:0] pix_5;

  always_ff @(posedge clk)
    if (load[5]) begin
      reciprocal_5 <= reciprocal_sum[26:11];
      lead_5       <= lead_4;
      pix_5        <= pix_4;
    end

  // Multiply by the pixel
  logic [27:0] product_6;
  logic [3:0]  lead_6;

  always_ff @(posedge clk)
    if (load[6]) begin
      product_6 <= pix_5 * reciprocal_5;
      lead_6    <= lead_5;
    end

  // Scale by 2^(1 - e) and saturate
  // Shifting 4P right by e keeps one fraction bit for every exponent, including the left
  // shift at e = 0. The rounding increment is left to the averaging stage, and a value that
  // would round past 65535 is clamped here with no increment.
  logic [29:0] scaled;
  logic        saturate;

  assign scaled   = {product_6, 2'b00} >> lead_6;
  assign saturate = (scaled[29:17] != 13'd0) || (scaled[16:0] == 17'h1FFFF);

  always_ff @(posedge clk)
    if (load[7]) begin
      ratio_base  <= saturate ? 16'hFFFF : scaled[16:1];
      ratio_round <= saturate ? 1'b0 : scaled[0];
    end

endmodule
