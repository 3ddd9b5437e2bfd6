module sws_compound (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic [11:0] conf_floor,
  input  logic        peak_valid,
  input  logic [4:0]  peak_pair,
  input  logic [9:0]  time_left,
  input  logic [9:0]  time_right,
  input  logic [11:0] confidence_left,
  input  logic [11:0] confidence_right,
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        result_last
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_MULTIPLY = 3'd1;
  localparam logic [2:0] STATE_DIVIDE_SETUP = 3'd2;
  localparam logic [2:0] STATE_DIVIDE = 3'd3;
  localparam logic [2:0] STATE_OUTPUT = 3'd4;

  localparam logic [3:0] LAST_STEP = 4'd9;
  localparam logic [4:0] LAST_PAIR = 5'd29;

  logic               control_clk;
  logic               capture_clk;
  logic               output_clk;

  logic [2:0]         state;
  logic [3:0]         step;
  logic               busy;

  logic [4:0]         pair;
  logic [9:0]         arrival_left;
  logic [9:0]         arrival_right;
  logic [11:0]        captured_left;
  logic [11:0]        captured_right;
  logic [11:0]        weight_left;
  logic [11:0]        weight_right;
  logic [12:0]        weight_sum;
  logic [9:0]         multiplier_left;
  logic [9:0]         multiplier_right;
  logic signed [22:0] numerator;
  logic signed [13:0] term_left;
  logic signed [13:0] term_right;
  logic signed [22:0] numerator_next;
  logic               negative;
  logic [21:0]        remainder;
  logic [21:0]        divisor;
  logic [22:0]        difference;
  logic               fits;
  logic [9:0]         quotient;
  logic               weighted;
  logic [11:0]        compound_time;

  logic               output_valid;
  logic               output_last;
  logic               fresh;

  sws_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (~hold),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  sws_clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (~hold & peak_valid & ~busy),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  sws_clock_gate u_gate_output (
    .clk        (clk),
    .enable     (~hold & (state == STATE_OUTPUT)),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  assign busy = (state != STATE_IDLE);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 4'd0;
      output_valid <= 1'b0;
      output_last <= 1'b0;
    end else begin
      output_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (peak_valid) begin
            state <= STATE_MULTIPLY;
            step <= 4'd0;
          end
        end
        STATE_MULTIPLY: begin
          step <= step + 4'd1;
          if (step == LAST_STEP) begin
            state <= STATE_DIVIDE_SETUP;
          end
        end
        STATE_DIVIDE_SETUP: begin
          state <= STATE_DIVIDE;
          step <= 4'd0;
        end
        STATE_DIVIDE: begin
          step <= step + 4'd1;
          if (step == LAST_STEP) begin
            state <= STATE_OUTPUT;
          end
        end
        STATE_OUTPUT: begin
          state <= STATE_IDLE;
          output_valid <= 1'b1;
          output_last <= (pair == LAST_PAIR);
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // weighted sum, both directions a bit a cycle from the top bit (negative weight) down
  assign term_left = multiplier_left[9] ? ((step == 4'd0) ? -(14'(weight_left)) : 14'(weight_left)) : 14'sd0;
  assign term_right = multiplier_right[9] ? ((step == 4'd0) ? -(14'(weight_right)) : 14'(weight_right)) : 14'sd0;
  assign numerator_next = ((step == 4'd0) ? 23'sd0 : (numerator <<< 1)) + term_left + term_right;

  // restoring divide of the magnitude, divisor shifted down from weight_sum << 9
  assign difference = {1'b0, remainder} - {1'b0, divisor};
  assign fits = ~difference[22];

  always_ff @(posedge capture_clk) begin
    pair <= peak_pair;
    arrival_left <= -time_left;
    arrival_right <= time_right;
    captured_left <= confidence_left;
    captured_right <= confidence_right;
    weight_left <= (confidence_left >= conf_floor) ? confidence_left : 12'd0;
    weight_right <= (confidence_right >= conf_floor) ? confidence_right : 12'd0;
  end

  always_ff @(posedge control_clk) begin
    case (state)
      STATE_IDLE: begin
        multiplier_left <= -time_left;
        multiplier_right <= time_right;
      end
      STATE_MULTIPLY: begin
        numerator <= numerator_next;
        multiplier_left <= {multiplier_left[8:0], 1'b0};
        multiplier_right <= {multiplier_right[8:0], 1'b0};
        weight_sum <= {1'b0, weight_left} + {1'b0, weight_right};
      end
      STATE_DIVIDE_SETUP: begin
        negative <= numerator[22];
        remainder <= numerator[22] ? 22'(-numerator) : numerator[21:0];
        divisor <= {weight_sum, 9'd0};
      end
      STATE_DIVIDE: begin
        remainder <= fits ? difference[21:0] : remainder;
        divisor <= {1'b0, divisor[21:1]};
        quotient <= {quotient[8:0], fits};
      end
      default: begin
      end
    endcase
  end

  // output beat
  assign weighted = (weight_sum != 13'd0);
  assign compound_time = ~weighted ? 12'd0 : (negative ? -{2'b00, quotient} : {2'b00, quotient});

  always_ff @(posedge output_clk) begin
    result_data <= {2'b00, weighted, pair, arrival_right, arrival_left, captured_right, captured_left, compound_time};
  end

  // a result held by the hold enable is offered once, in the first cycle after its edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= ~hold;
    end
  end

  assign result_valid = output_valid & fresh;
  assign result_last = output_last;

  // a peak result must not arrive while the previous pair is being compounded
  always_ff @(posedge clk) begin
    if (rst_n & ~hold) begin
      assert (!(peak_valid & busy));
    end
  end

endmodule
