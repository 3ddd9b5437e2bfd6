module sws_mask (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        apply,
  input  logic        inner,
  input  logic [4:0]  p_a,
  input  logic [4:0]  j_a,
  input  logic [4:0]  p_b,
  input  logic [4:0]  j_b,
  input  logic [4:0]  band_lo,
  input  logic [4:0]  band_hi,
  input  logic [31:0] lane0_top,
  input  logic [31:0] lane0_bottom,
  input  logic [31:0] lane1_top,
  input  logic [31:0] lane1_bottom,
  output logic [63:0] word_a,
  output logic [63:0] word_b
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

  // bin of one sample: {rotate, keep}, both low to clear it
  function automatic logic [1:0] bin_action(
    input logic [4:0] position,
    input logic [4:0] column,
    input logic       odd,
    input logic [4:0] low,
    input logic [4:0] high
  );
    logic [4:0] k;
    logic [5:0] f;
    logic [4:0] magnitude;
    logic       in_band;
    logic       same_sign;
    k = {position[0], position[1], position[2], position[3], position[4]};
    f = {odd, column[0], column[1], column[2], column[3], column[4]};
    magnitude = f[5] ? 5'd0 - f[4:0] : f[4:0];
    in_band = (k[3:0] != 4'd0) && (f[4:0] != 5'd0) && (magnitude >= low) && (magnitude <= high);
    same_sign = k[4] == f[5];
    bin_action = {in_band & ~same_sign, in_band & same_sign};
  endfunction

  // index register, same edge as the lane input register
  logic       index_apply;
  logic       index_inner;
  logic [4:0] index_p_a;
  logic [4:0] index_j_a;
  logic [4:0] index_p_b;
  logic [4:0] index_j_b;
  logic [4:0] index_band_lo;
  logic [4:0] index_band_hi;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_apply <= 1'b0;
      index_inner <= 1'b0;
      index_p_a <= 5'd0;
      index_j_a <= 5'd0;
      index_p_b <= 5'd0;
      index_j_b <= 5'd0;
      index_band_lo <= 5'd0;
      index_band_hi <= 5'd0;
    end else begin
      index_apply <= apply;
      index_inner <= inner;
      index_p_a <= p_a;
      index_j_a <= j_a;
      index_p_b <= p_b;
      index_j_b <= j_b;
      index_band_lo <= band_lo;
      index_band_hi <= band_hi;
    end
  end

  // actions for A.even, A.odd, B.even, B.odd
  logic [7:0] action;

  always_comb begin
    if (index_apply) begin
      action[1:0] = bin_action(index_p_a, index_j_a, 1'b0, index_band_lo, index_band_hi);
      action[3:2] = bin_action(index_p_a, index_j_a, 1'b1, index_band_lo, index_band_hi);
      action[5:4] = bin_action(index_p_b, index_j_b, 1'b0, index_band_lo, index_band_hi);
      action[7:6] = bin_action(index_p_b, index_j_b, 1'b1, index_band_lo, index_band_hi);
    end else begin
      action = 8'b0101_0101;
    end
  end

  // action pipeline, level with the lane's multiplier stages and output register
  logic [7:0] first_action;
  logic [7:0] second_action;
  logic [7:0] output_action;
  logic       first_inner;
  logic       second_inner;
  logic       output_inner;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_action <= 8'd0;
      second_action <= 8'd0;
      output_action <= 8'd0;
      first_inner <= 1'b0;
      second_inner <= 1'b0;
      output_inner <= 1'b0;
    end else begin
      first_action <= action;
      second_action <= first_action;
      output_action <= second_action;
      first_inner <= index_inner;
      second_inner <= first_inner;
      output_inner <= second_inner;
    end
  end

  // keep, rotate by j, or clear
  function automatic logic [31:0] masked(input logic [31:0] sample, input logic [1:0] sample_action);
    logic [15:0] negated_im;
    negated_im = (sample[31:16] == 16'h8000) ? 16'h7fff : 16'd0 - sample[31:16];
    case (sample_action)
      2'b01: masked = sample;
      2'b10: masked = {sample[15:0], negated_im};
      default: masked = 32'd0;
    endcase
  endfunction

  // lanes to word samples
  // The inner select follows the mask of both candidates, so that it does not lead the
  // negation on the way to the far working banks.
  logic [31:0] a_odd_inner;
  logic [31:0] a_odd_outer;
  logic [31:0] b_even_inner;
  logic [31:0] b_even_outer;

  assign a_odd_inner = masked(lane0_bottom, output_action[3:2]);
  assign a_odd_outer = masked(lane1_top, output_action[3:2]);
  assign b_even_inner = masked(lane1_top, output_action[5:4]);
  assign b_even_outer = masked(lane0_bottom, output_action[5:4]);

  assign word_a = {output_inner ? a_odd_inner : a_odd_outer, masked(lane0_top, output_action[1:0])};
  assign word_b = {masked(lane1_bottom, output_action[7:6]), output_inner ? b_even_inner : b_even_outer};

endmodule
