module sws_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] twiddle,
  input  logic        inverse,
  output logic [31:0] top,
  output logic [31:0] bottom
);

  logic enable;
  logic gated_clk;

  assign enable = ~hold;

  sws_clock_gate clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // lane input register
  // The half sums and the differences are formed ahead of the register, in the cycle of the bank
  // select, which has time to spare, so that the multiplier's first stage starts from them.
  logic signed [15:0] in_a_re;
  logic signed [15:0] in_a_im;
  logic signed [15:0] in_b_re;
  logic signed [15:0] in_b_im;
  logic signed [16:0] in_sum_re;
  logic signed [16:0] in_sum_im;
  logic signed [16:0] in_half_re;
  logic signed [16:0] in_half_im;

  assign in_a_re = a[15:0];
  assign in_a_im = a[31:16];
  assign in_b_re = b[15:0];
  assign in_b_im = b[31:16];
  assign in_sum_re = in_a_re + in_b_re;
  assign in_sum_im = in_a_im + in_b_im;

  // (sum + 1) >>> 1 always lies in [-32768, 32767], so the top output needs no clamp
  assign in_half_re = (in_sum_re + 17'sd1) >>> 1;
  assign in_half_im = (in_sum_im + 17'sd1) >>> 1;

  logic signed [15:0] half_re;
  logic signed [15:0] half_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [16:0] cross_re;
  logic signed [16:0] cross_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  // The inverse conjugates by flipping the signs of the cross terms, because the conjugate
  // of W64^16 would need +1.0. The sign goes onto the difference (b - a instead of a - b),
  // which is exact in 17 bits, so each part is a plain sum of two products.
  always_ff @(posedge gated_clk) begin
    half_re <= in_half_re[15:0];
    half_im <= in_half_im[15:0];
    diff_re <= in_a_re - in_b_re;
    diff_im <= in_a_im - in_b_im;
    cross_re <= inverse ? in_a_im - in_b_im : in_b_im - in_a_im;
    cross_im <= inverse ? in_b_re - in_a_re : in_a_re - in_b_re;
    w_re <= twiddle[15:0];
    w_im <= twiddle[31:16];
  end

  // 3:2 compressor, {carry, sum}
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry, sum};
  endfunction

  // Wallace tree, 19 rows down to {carry, sum}
  function automatic logic [67:0] reduce(input logic [18:0][33:0] rows);
    logic [12:0][33:0] level1;
    logic [8:0][33:0] level2;
    logic [5:0][33:0] level3;
    logic [3:0][33:0] level4;
    logic [2:0][33:0] level5;
    for (int i = 0; i < 6; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[12] = rows[18];
    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[8] = level1[12];
    for (int i = 0; i < 3; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    reduce = compress(level5[0], level5[1], level5[2]);
  endfunction

  // Low twiddle byte. The multiplicands are offset by 2^16 to make every row positive, so the
  // carry-save pair fits 26 bits; the offset comes back in the correction term.
  logic [16:0]  offset_diff_re;
  logic [16:0]  offset_diff_im;
  logic [16:0]  offset_cross_re;
  logic [16:0]  offset_cross_im;
  logic [18:0][33:0] low_rows_re;
  logic [18:0][33:0] low_rows_im;
  logic [67:0]  low_tree_re;
  logic [67:0]  low_tree_im;
  logic signed [26:0] correction;

  assign offset_diff_re = {~diff_re[16], diff_re[15:0]};
  assign offset_diff_im = {~diff_im[16], diff_im[15:0]};
  assign offset_cross_re = {~cross_re[16], cross_re[15:0]};
  assign offset_cross_im = {~cross_im[16], cross_im[15:0]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      low_rows_re[i] = w_re[i] ? 34'(offset_diff_re) << i : 34'd0;
      low_rows_re[i+8] = w_im[i] ? 34'(offset_cross_re) << i : 34'd0;
      low_rows_im[i] = w_re[i] ? 34'(offset_diff_im) << i : 34'd0;
      low_rows_im[i+8] = w_im[i] ? 34'(offset_cross_im) << i : 34'd0;
    end
    // spare tree rows
    for (int i = 16; i < 19; i++) begin
      low_rows_re[i] = 34'd0;
      low_rows_im[i] = 34'd0;
    end
  end

  assign low_tree_re = reduce(low_rows_re);
  assign low_tree_im = reduce(low_rows_im);

  // offsets of the low rows, the two's complement ones of the sign rows, and the rounding half
  assign correction = 27'sd32768 * (27'sd1 + 27'(w_re[15]) + 27'(w_im[15])) - 27'sd65536 * (27'(w_re[7:0]) + 27'(w_im[7:0]));

  // first multiplier stage
  logic signed [16:0] first_diff_re;
  logic signed [16:0] first_diff_im;
  logic signed [16:0] first_cross_re;
  logic signed [16:0] first_cross_im;
  logic [7:0]         first_w_re_high;
  logic [7:0]         first_w_im_high;
  logic [25:0]        first_low_sum_re;
  logic [25:0]        first_low_carry_re;
  logic [25:0]        first_low_sum_im;
  logic [25:0]        first_low_carry_im;
  logic signed [26:0] first_correction;
  logic [31:0]        first_top;

  always_ff @(posedge gated_clk) begin
    first_diff_re <= diff_re;
    first_diff_im <= diff_im;
    first_cross_re <= cross_re;
    first_cross_im <= cross_im;
    first_w_re_high <= w_re[15:8];
    first_w_im_high <= w_im[15:8];
    first_low_sum_re <= low_tree_re[25:0];
    first_low_carry_re <= low_tree_re[59:34];
    first_low_sum_im <= low_tree_im[25:0];
    first_low_carry_im <= low_tree_im[59:34];
    first_correction <= correction;
    first_top <= {half_im, half_re};
  end

  // high twiddle byte, sign row as one's complement
  logic [18:0][33:0] high_rows_re;
  logic [18:0][33:0] high_rows_im;
  logic [67:0] high_tree_re;
  logic [67:0] high_tree_im;
  logic [16:0] low_half_re;
  logic [16:0] low_half_im;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      high_rows_re[i] = first_w_re_high[i] ? 34'(first_diff_re) << (i + 8) : 34'd0;
      high_rows_re[i+7] = first_w_im_high[i] ? 34'(first_cross_re) << (i + 8) : 34'd0;
      high_rows_im[i] = first_w_re_high[i] ? 34'(first_diff_im) << (i + 8) : 34'd0;
      high_rows_im[i+7] = first_w_im_high[i] ? 34'(first_cross_im) << (i + 8) : 34'd0;
    end
    high_rows_re[14] = first_w_re_high[7] ? ~34'(first_diff_re) << 15 : 34'd0;
    high_rows_re[15] = first_w_im_high[7] ? ~34'(first_cross_re) << 15 : 34'd0;
    high_rows_im[14] = first_w_re_high[7] ? ~34'(first_diff_im) << 15 : 34'd0;
    high_rows_im[15] = first_w_im_high[7] ? ~34'(first_cross_im) << 15 : 34'd0;
    high_rows_re[16] = 34'(first_low_sum_re);
    high_rows_re[17] = 34'(first_low_carry_re);
    high_rows_re[18] = 34'(first_correction);
    high_rows_im[16] = 34'(first_low_sum_im);
    high_rows_im[17] = 34'(first_low_carry_im);
    high_rows_im[18] = 34'(first_correction);
  end

  assign high_tree_re = reduce(high_rows_re);
  assign high_tree_im = reduce(high_rows_im);

  // only the carry out of the 16 dropped bits is kept
  assign low_half_re = {1'b0, high_tree_re[15:0]} + {1'b0, high_tree_re[49:34]};
  assign low_half_im = {1'b0, high_tree_im[15:0]} + {1'b0, high_tree_im[49:34]};

  // second multiplier stage
  logic [17:0] second_sum_re;
  logic [17:0] second_carry_re;
  logic        second_round_re;
  logic [17:0] second_sum_im;
  logic [17:0] second_carry_im;
  logic        second_round_im;
  logic [31:0] second_top;

  always_ff @(posedge gated_clk) begin
    second_sum_re <= high_tree_re[33:16];
    second_carry_re <= high_tree_re[67:50];
    second_round_re <= low_half_re[16];
    second_sum_im <= high_tree_im[33:16];
    second_carry_im <= high_tree_im[67:50];
    second_round_im <= low_half_im[16];
    second_top <= first_top;
  end

  // final add, then saturate
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;

  assign scaled_re = second_sum_re + second_carry_re + 18'(second_round_re);
  assign scaled_im = second_sum_im + second_carry_im + 18'(second_round_im);

  always_comb begin
    if (scaled_re > 18'sd32767) begin
      bottom_re = 16'sh7fff;
    end else if (scaled_re < -18'sd32768) begin
      bottom_re = 16'sh8000;
    end else begin
      bottom_re = scaled_re[15:0];
    end
  end

  always_comb begin
    if (scaled_im > 18'sd32767) begin
      bottom_im = 16'sh7fff;
    end else if (scaled_im < -18'sd32768) begin
      bottom_im = 16'sh8000;
    end else begin
      bottom_im = scaled_im[15:0];
    end
  end

  // add-round-saturate register
  always_ff @(posedge gated_clk) begin
    top <= second_top;
    bottom <= {bottom_im, bottom_re};
  end

endmodule
