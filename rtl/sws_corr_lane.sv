module sws_corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        accumulate,
  input  logic [11:0] ref_left,
  input  logic [11:0] ref_right,
  input  logic [11:0] cmp_left,
  input  logic [11:0] cmp_right,
  output logic [29:0] sum_left,
  output logic [29:0] sum_right
);

  logic               control_clk;
  logic               input_clk;
  logic               partial_clk;
  logic               product_clk;
  logic               sum_clk;

  logic               accumulate_input;
  logic               clear_input;
  logic               accumulate_partial;
  logic               clear_partial;
  logic               accumulate_product;
  logic               clear_product;
  logic               finish_product;
  logic               finish;

  logic signed [11:0] ref_left_input;
  logic signed [11:0] ref_right_input;
  logic signed [11:0] cmp_left_input;
  logic signed [11:0] cmp_right_input;
  logic signed [6:0]  cmp_low_left;
  logic signed [6:0]  cmp_low_right;
  logic signed [5:0]  cmp_high_left;
  logic signed [5:0]  cmp_high_right;
  logic signed [17:0] partial_low_left;
  logic signed [17:0] partial_low_right;
  logic signed [17:0] partial_high_left;
  logic signed [17:0] partial_high_right;
  logic signed [23:0] product_left;
  logic signed [23:0] product_right;
  logic [23:0]        term_left;
  logic [23:0]        term_right;
  logic [15:0]        low_sum_left;
  logic [15:0]        low_sum_right;
  logic [14:0]        high_sum_left;
  logic [14:0]        high_sum_right;
  logic [14:0]        low_left;
  logic [14:0]        low_right;
  logic [14:0]        high_left;
  logic [14:0]        high_right;
  logic               carry_left;
  logic               carry_right;

  // clock gates
  sws_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (~hold),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  sws_clock_gate u_gate_input (
    .clk        (clk),
    .enable     (~hold & accumulate),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  sws_clock_gate u_gate_partial (
    .clk        (clk),
    .enable     (~hold & accumulate_input),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  sws_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (~hold & accumulate_partial),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  sws_clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (~hold & (accumulate_product | finish)),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // step flags
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_input <= 1'b0;
      clear_input <= 1'b0;
      accumulate_partial <= 1'b0;
      clear_partial <= 1'b0;
      accumulate_product <= 1'b0;
      clear_product <= 1'b0;
      finish_product <= 1'b0;
    end else begin
      accumulate_input <= accumulate;
      clear_input <= clear;
      accumulate_partial <= accumulate_input;
      clear_partial <= clear_input;
      accumulate_product <= accumulate_partial;
      clear_product <= clear_partial;
      finish_product <= accumulate_product;
    end
  end

  // input register, next to the lane
  always_ff @(posedge input_clk) begin
    ref_left_input <= ref_left;
    ref_right_input <= ref_right;
    cmp_left_input <= cmp_left;
    cmp_right_input <= cmp_right;
  end

  // products from two partial products, split at bit 6 of the compared sample
  assign cmp_low_left = {1'b0, cmp_left_input[5:0]};
  assign cmp_low_right = {1'b0, cmp_right_input[5:0]};
  assign cmp_high_left = cmp_left_input[11:6];
  assign cmp_high_right = cmp_right_input[11:6];

  always_ff @(posedge partial_clk) begin
    partial_low_left <= ref_left_input * cmp_low_left;
    partial_low_right <= ref_right_input * cmp_low_right;
    partial_high_left <= ref_left_input * cmp_high_left;
    partial_high_right <= ref_right_input * cmp_high_right;
  end

  always_ff @(posedge product_clk) begin
    product_left <= partial_low_left + (partial_high_left <<< 6);
    product_right <= partial_low_right + (partial_high_right <<< 6);
  end

  // accumulators in two halves, the carry between them is added one cycle later,
  // and once more in the cycle after the last product so that the sums are complete
  assign finish = finish_product & ~accumulate_product;
  assign term_left = accumulate_product ? product_left : 24'd0;
  assign term_right = accumulate_product ? product_right : 24'd0;
  assign low_sum_left = {1'b0, clear_product ? 15'd0 : low_left} + {1'b0, term_left[14:0]};
  assign low_sum_right = {1'b0, clear_product ? 15'd0 : low_right} + {1'b0, term_right[14:0]};
  assign high_sum_left = (clear_product ? 15'd0 : high_left) + {{6{term_left[23]}}, term_left[23:15]} + {14'd0, carry_left & ~clear_product};
  assign high_sum_right = (clear_product ? 15'd0 : high_right) + {{6{term_right[23]}}, term_right[23:15]} + {14'd0, carry_right & ~clear_product};

  always_ff @(posedge sum_clk) begin
    low_left <= low_sum_left[14:0];
    low_right <= low_sum_right[14:0];
    carry_left <= low_sum_left[15];
    carry_right <= low_sum_right[15];
    high_left <= high_sum_left;
    high_right <= high_sum_right;
  end

  assign sum_left = {high_left, low_left};
  assign sum_right = {high_right, low_right};

endmodule
