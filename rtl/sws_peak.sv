module sws_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        lag_valid,
  input  logic [3:0]  lag_index,
  input  logic [4:0]  lag_pair,
  input  logic [29:0] lag_left,
  input  logic [29:0] lag_right,
  input  logic [28:0] energy_reference_left,
  input  logic [28:0] energy_reference_right,
  input  logic [28:0] energy_compared_left,
  input  logic [28:0] energy_compared_right,
  output logic        peak_valid,
  output logic [4:0]  peak_pair,
  output logic [9:0]  time_left,
  output logic [9:0]  time_right,
  output logic [11:0] confidence_left,
  output logic [11:0] confidence_right
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_FRACTION_SETUP = 4'd1;
  localparam logic [3:0] STATE_FRACTION_DIVIDE = 4'd2;
  localparam logic [3:0] STATE_ENERGY_SETUP = 4'd3;
  localparam logic [3:0] STATE_ENERGY_MULTIPLY = 4'd4;
  localparam logic [3:0] STATE_PEAK_SETUP = 4'd5;
  localparam logic [3:0] STATE_PEAK_MULTIPLY = 4'd6;
  localparam logic [3:0] STATE_CONFIDENCE_DIVIDE = 4'd7;
  localparam logic [3:0] STATE_FINISH = 4'd8;

  localparam logic [3:0] LAST_LAG = 4'd14;
  localparam logic [3:0] FRACTION_STEPS = 4'd6;
  localparam logic [3:0] MULTIPLY_STEPS = 4'd14;
  localparam logic [3:0] CONFIDENCE_STEPS = 4'd12;

  logic               control_clk;
  logic               track_clk;
  logic               capture_clk;
  logic               result_left_clk;
  logic               result_right_clk;

  // lag tracking
  logic signed [29:0] lag_value [2];
  logic signed [29:0] best [2];
  logic signed [29:0] previous [2];
  logic [3:0]         best_lag [2];
  logic [29:0]        rise [2];
  logic [29:0]        fall [2];
  logic               need_next [2];
  logic               higher [2];
  logic signed [30:0] rise_value [2];
  logic signed [30:0] fall_value [2];
  logic               pair_complete;
  logic [4:0]         tracked_pair;

  // captured pair
  logic signed [29:0] peak_value [2];
  logic [3:0]         peak_lag [2];
  logic [29:0]        peak_rise [2];
  logic [30:0]        peak_denominator [2];
  logic [28:0]        peak_energy_reference [2];
  logic [28:0]        peak_energy_compared [2];
  logic [4:0]         captured_pair;

  // sequential multiply and divide
  logic [3:0]         state;
  logic [3:0]         step;
  logic               direction;
  logic               first_step;
  logic               busy;
  logic [58:0]        remainder;
  logic [57:0]        divisor;
  logic [28:0]        multiplicand;
  logic [12:0]        quotient;
  logic               fraction_zero;
  logic signed [6:0]  fraction_value;
  logic               fraction_inexact;

  logic signed [29:0] current_value;
  logic [3:0]         current_lag;
  logic [29:0]        current_rise;
  logic [28:0]        current_energy_reference;
  logic [28:0]        current_energy_compared;
  logic [30:0]        fraction_denominator;

  logic [58:0]        trial;
  logic [59:0]        difference;
  logic               fits;
  logic [30:0]        partial;
  logic [30:0]        partial_sum;

  logic               confidence_zero;
  logic signed [6:0]  fraction;
  logic signed [9:0]  lag_time;
  logic [11:0]        confidence_value;

  sws_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (~hold),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  sws_clock_gate u_gate_track (
    .clk        (clk),
    .enable     (~hold & lag_valid),
    .test_enable(scan_en),
    .gated_clk  (track_clk)
  );

  sws_clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (~hold & pair_complete & ~busy),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  sws_clock_gate u_gate_result_left (
    .clk        (clk),
    .enable     (~hold & (state == STATE_FINISH) & ~direction),
    .test_enable(scan_en),
    .gated_clk  (result_left_clk)
  );

  sws_clock_gate u_gate_result_right (
    .clk        (clk),
    .enable     (~hold & (state == STATE_FINISH) & direction),
    .test_enable(scan_en),
    .gated_clk  (result_right_clk)
  );

  // running maximum with its neighbours, kept as the rise before and the fall after the peak
  assign lag_value[0] = lag_left;
  assign lag_value[1] = lag_right;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      rise_value[d] = lag_value[d] - previous[d];
      fall_value[d] = best[d] - lag_value[d];
      higher[d] = fall_value[d][30];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      need_next[0] <= 1'b0;
      need_next[1] <= 1'b0;
      pair_complete <= 1'b0;
    end else begin
      pair_complete <= lag_valid & (lag_index == LAST_LAG);
      if (lag_valid) begin
        for (int d = 0; d < 2; d++) begin
          if (lag_index == 4'd0 || higher[d]) begin
            need_next[d] <= 1'b1;
          end else if (need_next[d]) begin
            need_next[d] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge track_clk) begin
    tracked_pair <= lag_pair;
    for (int d = 0; d < 2; d++) begin
      if (lag_index == 4'd0 || higher[d]) begin
        best[d] <= lag_value[d];
        best_lag[d] <= lag_index;
        rise[d] <= rise_value[d][29:0];
      end else if (need_next[d]) begin
        fall[d] <= fall_value[d][29:0];
      end
      previous[d] <= lag_value[d];
    end
  end

  // pair hand-over, then both directions in turn
  assign busy = (state != STATE_IDLE);

  always_ff @(posedge capture_clk) begin
    captured_pair <= tracked_pair;
    for (int d = 0; d < 2; d++) begin
      peak_value[d] <= best[d];
      peak_lag[d] <= best_lag[d];
      peak_rise[d] <= rise[d];
      peak_denominator[d] <= {1'b0, rise[d]} + {1'b0, fall[d]};
    end
    peak_energy_reference[0] <= energy_reference_left;
    peak_energy_reference[1] <= energy_reference_right;
    peak_energy_compared[0] <= energy_compared_left;
    peak_energy_compared[1] <= energy_compared_right;
  end

  assign current_value = peak_value[direction];
  assign current_lag = peak_lag[direction];
  assign current_rise = peak_rise[direction];
  assign current_energy_reference = peak_energy_reference[direction];
  assign current_energy_compared = peak_energy_compared[direction];

  // fraction = 32 (rise - fall) / (rise + fall), formed as 64 rise / (rise + fall) - 32,
  // which needs no magnitude, and rounded up when negative and inexact to truncate toward zero
  // The sum is formed at capture, because the direction select and a 31-bit adder in one
  // cycle missed the clock after placement.
  assign fraction_denominator = peak_denominator[direction];
  assign fraction_inexact = (remainder != 59'd0) & ~quotient[5] & ~quotient[6];

  // restoring divide step, the first step without a shift
  assign trial = first_step ? remainder : {remainder[57:0], 1'b0};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign fits = ~difference[59];

  // radix-4 multiply step, multiplier bits taken from the low end of the remainder
  assign partial = (remainder[0] ? {2'b00, multiplicand} : 31'd0) + (remainder[1] ? {1'b0, multiplicand, 1'b0} : 31'd0);
  assign partial_sum = {2'b00, remainder[58:30]} + partial;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 4'd0;
      direction <= 1'b0;
      first_step <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= 1'b0;
      first_step <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (pair_complete) begin
            state <= STATE_FRACTION_SETUP;
            direction <= 1'b0;
          end
        end
        STATE_FRACTION_SETUP: begin
          state <= STATE_FRACTION_DIVIDE;
          step <= 4'd0;
          first_step <= 1'b1;
        end
        STATE_FRACTION_DIVIDE: begin
          step <= step + 4'd1;
          if (step == FRACTION_STEPS) begin
            state <= STATE_ENERGY_SETUP;
          end
        end
        STATE_ENERGY_SETUP: begin
          state <= STATE_ENERGY_MULTIPLY;
          step <= 4'd0;
        end
        STATE_ENERGY_MULTIPLY: begin
          step <= step + 4'd1;
          if (step == MULTIPLY_STEPS) begin
            state <= STATE_PEAK_SETUP;
          end
        end
        STATE_PEAK_SETUP: begin
          state <= STATE_PEAK_MULTIPLY;
          step <= 4'd0;
        end
        STATE_PEAK_MULTIPLY: begin
          step <= step + 4'd1;
          if (step == MULTIPLY_STEPS) begin
            state <= STATE_CONFIDENCE_DIVIDE;
            step <= 4'd0;
            first_step <= 1'b1;
          end
        end
        STATE_CONFIDENCE_DIVIDE: begin
          step <= step + 4'd1;
          if (step == CONFIDENCE_STEPS) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          direction <= ~direction;
          if (direction) begin
            state <= STATE_IDLE;
            peak_valid <= 1'b1;
          end else begin
            state <= STATE_FRACTION_SETUP;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge control_clk) begin
    case (state)
      STATE_FRACTION_SETUP: begin
        remainder <= {29'd0, current_rise};
        divisor <= {27'd0, fraction_denominator};
        fraction_zero <= (current_lag == 4'd0) | (current_lag == LAST_LAG) | (fraction_denominator == 31'd0);
      end
      STATE_FRACTION_DIVIDE, STATE_CONFIDENCE_DIVIDE: begin
        remainder <= fits ? difference[58:0] : trial;
        quotient <= {quotient[11:0], fits};
      end
      STATE_ENERGY_SETUP: begin
        fraction_value <= quotient[6:0] - 7'd32 + {6'd0, fraction_inexact};
        remainder <= {30'd0, current_energy_compared};
        multiplicand <= current_energy_reference;
      end
      STATE_ENERGY_MULTIPLY, STATE_PEAK_MULTIPLY: begin
        remainder <= {partial_sum, remainder[29:2]};
      end
      STATE_PEAK_SETUP: begin
        divisor <= remainder[57:0];
        remainder <= {30'd0, current_value[28:0]};
        multiplicand <= current_value[28:0];
      end
      default: begin
      end
    endcase
  end

  // results of one direction
  assign confidence_zero = (current_value <= 30'sd0) | (current_energy_reference == 29'd0) | (current_energy_compared == 29'd0);
  assign fraction = fraction_zero ? 7'sd0 : fraction_value;
  assign lag_time = {current_lag - 4'd7, 6'd0} + 10'(fraction);

  always_comb begin
    if (confidence_zero) begin
      confidence_value = 12'd0;
    end else if (quotient[12]) begin
      confidence_value = 12'd4095;
    end else begin
      confidence_value = quotient[11:0];
    end
  end

  always_ff @(posedge result_left_clk) begin
    time_left <= lag_time;
    confidence_left <= confidence_value;
  end

  always_ff @(posedge result_right_clk) begin
    time_right <= lag_time;
    confidence_right <= confidence_value;
    peak_pair <= captured_pair;
  end

  // the next pair's lags must not arrive while both directions are still being resolved
  always_ff @(posedge clk) begin
    if (rst_n & ~hold) begin
      assert (!(pair_complete & busy));
    end
  end

endmodule
