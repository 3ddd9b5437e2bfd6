module sws_corr_feed #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic        read_valid,
  output logic [4:0]  read_p,
  output logic [4:0]  read_j,
  input  logic [63:0] read_data,
  input  logic [11:0] conf_floor,
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        result_last
);

  // a pass runs LANES adjacent lags of one pair, from lag -7 up
  localparam int PASSES = (15 + LANES - 1) / LANES;
  localparam int FILL = LANES / 2 + 1;
  localparam int PASS_CYCLES = 2 * FILL + 64;
  localparam int ZERO_PASS = 7 / LANES;
  localparam int ZERO_STAGE = LANES - 1 - (7 - ZERO_PASS * LANES);
  localparam int REFERENCE_DELAY = 6;
  localparam int LANE_LATENCY = 5;
  localparam int COLLECT_DELAY = REFERENCE_DELAY + LANE_LATENCY - 1;

  localparam logic [6:0] LAST_CYCLE = 7'(PASS_CYCLES - 1);
  localparam logic [6:0] FIRST_STEP = 7'(2 * FILL);
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam logic [2:0] ENERGY_COMPARED_PASS = 3'(ZERO_PASS);
  localparam logic [4:0] LAST_PAIR = 5'd29;
  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);
  localparam logic signed [7:0] FILL_WORDS = 8'(FILL);

  // first compared word of a pass, relative to its first reference word, and whether
  // the compared stream runs one sample behind its word boundary (even highest lag)
  function automatic logic signed [7:0] compared_offset(input logic [2:0] pass_index);
    int lag_high;
    lag_high = (int'(pass_index) + 1) * LANES - 8;
    compared_offset = 8'((lag_high >>> 1) + 1 - FILL);
  endfunction

  function automatic logic compared_shift(input logic [2:0] pass_index);
    int lag_high;
    lag_high = (int'(pass_index) + 1) * LANES - 8;
    compared_shift = ~lag_high[0];
  endfunction

  logic               control_clk;
  logic               reference_clk;
  logic               compared_clk;
  logic               energy_reference_clk;
  logic               energy_compared_clk;

  logic               running;
  logic [4:0]         pair;
  logic [2:0]         pass;
  logic [6:0]         cycle;
  logic signed [7:0]  pass_offset;
  logic               pass_shift;
  logic [4:0]         finished_pair;
  logic [2:0]         finished_pass;
  logic               pass_end;
  logic               row_end;
  logic [2:0]         next_pass;

  logic signed [7:0]  slot_index;
  logic signed [7:0]  reference_index;
  logic signed [7:0]  compared_index;
  logic signed [7:0]  word_index;
  logic               word_in_range;

  logic [4:1]         tag_reference;
  logic [4:1]         tag_compared;
  logic [4:1]         tag_use;
  logic [4:1]         tag_shift;
  logic [4:1]         tag_final;

  logic [63:0]        reference_word;
  logic [63:0]        compared_word;
  logic [31:0]        compared_previous;
  logic               reference_loaded;
  logic               compared_loaded;
  logic               compared_late;
  logic [31:0]        reference_sample;
  logic [31:0]        compared_sample;

  logic [11:0]        reference_left;
  logic [11:0]        reference_right;
  logic [11:0]        stage_left [LANES];
  logic [11:0]        stage_right [LANES];

  logic               step_accumulate;
  logic               step_clear;
  logic [REFERENCE_DELAY:1] accumulate_pipe;
  logic [REFERENCE_DELAY:1] clear_pipe;
  logic [REFERENCE_DELAY:1] energy_reference_pipe;
  logic [REFERENCE_DELAY:1] energy_compared_pipe;
  logic [COLLECT_DELAY:1]   collect_pipe;
  logic               lane_accumulate;
  logic               lane_clear;

  logic signed [11:0] square_input_left;
  logic signed [11:0] square_input_right;
  logic               square_input_valid;
  logic               square_input_clear;
  logic               square_input_reference;
  logic signed [23:0] square_left;
  logic signed [23:0] square_right;
  logic               square_valid;
  logic               square_clear;
  logic               square_reference;
  logic               add_reference;
  logic               add_compared;
  logic               added_reference;
  logic               added_compared;
  logic               finish_reference;
  logic               finish_compared;
  logic [22:0]        reference_term_left;
  logic [22:0]        reference_term_right;
  logic [22:0]        compared_term_left;
  logic [22:0]        compared_term_right;
  logic [14:0]        reference_low_left;
  logic [14:0]        reference_low_right;
  logic [13:0]        reference_high_left;
  logic [13:0]        reference_high_right;
  logic               reference_carry_left;
  logic               reference_carry_right;
  logic [14:0]        compared_low_left;
  logic [14:0]        compared_low_right;
  logic [13:0]        compared_high_left;
  logic [13:0]        compared_high_right;
  logic               compared_carry_left;
  logic               compared_carry_right;
  logic [15:0]        reference_low_sum_left;
  logic [15:0]        reference_low_sum_right;
  logic [15:0]        compared_low_sum_left;
  logic [15:0]        compared_low_sum_right;
  logic [28:0]        energy_reference_left;
  logic [28:0]        energy_reference_right;
  logic [28:0]        energy_compared_left;
  logic [28:0]        energy_compared_right;

  logic [29:0]        lane_sum_left [LANES];
  logic [29:0]        lane_sum_right [LANES];
  logic               collecting;
  logic [2:0]         collect_lane;
  logic [4:0]         collect_lag;
  logic               lag_valid;
  logic [3:0]         lag_index;
  logic [4:0]         lag_pair;
  logic [29:0]        lag_left;
  logic [29:0]        lag_right;

  logic               peak_valid;
  logic [4:0]         peak_pair;
  logic [9:0]         time_left;
  logic [9:0]         time_right;
  logic [11:0]        confidence_left;
  logic [11:0]        confidence_right;

  sws_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (~hold),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  sws_clock_gate u_gate_reference (
    .clk        (clk),
    .enable     (~hold & tag_reference[4]),
    .test_enable(scan_en),
    .gated_clk  (reference_clk)
  );

  sws_clock_gate u_gate_compared (
    .clk        (clk),
    .enable     (~hold & tag_compared[4]),
    .test_enable(scan_en),
    .gated_clk  (compared_clk)
  );

  sws_clock_gate u_gate_energy_reference (
    .clk        (clk),
    .enable     (~hold & (add_reference | finish_reference)),
    .test_enable(scan_en),
    .gated_clk  (energy_reference_clk)
  );

  sws_clock_gate u_gate_energy_compared (
    .clk        (clk),
    .enable     (~hold & (add_compared | finish_compared)),
    .test_enable(scan_en),
    .gated_clk  (energy_compared_clk)
  );

  // pass counters
  assign pass_end = running & (cycle == LAST_CYCLE);
  assign row_end = pass_end & (pass == LAST_PASS) & (pair == LAST_PAIR);
  assign next_pass = (pass == LAST_PASS) ? 3'd0 : pass + 3'd1;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pair <= 5'd0;
      pass <= 3'd0;
      cycle <= 7'd0;
      pass_offset <= 8'sd0;
      pass_shift <= 1'b0;
      finished_pair <= 5'd0;
      finished_pass <= 3'd0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        pair <= 5'd0;
        pass <= 3'd0;
        cycle <= 7'd0;
        pass_offset <= compared_offset(3'd0);
        pass_shift <= compared_shift(3'd0);
      end
    end else if (pass_end) begin
      cycle <= 7'd0;
      pass <= next_pass;
      pass_offset <= compared_offset(next_pass);
      pass_shift <= compared_shift(next_pass);
      finished_pair <= pair;
      finished_pass <= pass;
      if (pass == LAST_PASS) begin
        pair <= pair + 5'd1;
      end
      if (row_end) begin
        running <= 1'b0;
      end
    end else begin
      cycle <= cycle + 7'd1;
    end
  end

  // word requests, reference on even cycles, compared on odd cycles
  assign slot_index = {2'b00, cycle[6:1]};
  assign reference_index = slot_index - FILL_WORDS;
  assign compared_index = slot_index + pass_offset;
  assign word_index = cycle[0] ? compared_index : reference_index;
  assign word_in_range = running & (word_index[7:5] == 3'b000);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_p <= 5'd0;
      read_j <= 5'd0;
      tag_reference <= '0;
      tag_compared <= '0;
      tag_use <= '0;
      tag_shift <= '0;
      tag_final <= '0;
    end else begin
      read_valid <= word_in_range;
      read_p <= cycle[0] ? pair + 5'd2 : pair;
      read_j <= word_index[4:0];
      tag_reference <= {tag_reference[3:1], running & ~cycle[0]};
      tag_compared <= {tag_compared[3:1], running & cycle[0]};
      tag_use <= {tag_use[3:1], word_in_range};
      tag_shift <= {tag_shift[3:1], pass_shift};
      tag_final <= {tag_final[3:1], row_end};
    end
  end

  // the last request's data is on read_data now
  assign done = tag_final[4];

  // word registers, zero for words outside the frame
  always_ff @(posedge reference_clk) begin
    reference_word <= tag_use[4] ? read_data : 64'd0;
  end

  always_ff @(posedge compared_clk) begin
    compared_word <= tag_use[4] ? read_data : 64'd0;
    compared_previous <= compared_word[63:32];
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_loaded <= 1'b0;
      compared_loaded <= 1'b0;
      compared_late <= 1'b0;
    end else begin
      reference_loaded <= tag_reference[4];
      compared_loaded <= tag_compared[4];
      if (tag_compared[4]) begin
        compared_late <= tag_shift[4];
      end
    end
  end

  // sample streams
  assign reference_sample = reference_loaded ? reference_word[31:0] : reference_word[63:32];

  always_comb begin
    case ({compared_late, compared_loaded})
      2'b01: compared_sample = compared_word[31:0];
      2'b00: compared_sample = compared_word[63:32];
      2'b11: compared_sample = compared_previous;
      default: compared_sample = compared_word[31:0];
    endcase
  end

  // reference broadcast register and compared delay line
  always_ff @(posedge control_clk) begin
    reference_left <= reference_sample[15:4];
    reference_right <= reference_sample[31:20];
    stage_left[0] <= compared_sample[15:4];
    stage_right[0] <= compared_sample[31:20];
    for (int s = 1; s < LANES; s++) begin
      stage_left[s] <= stage_left[s-1];
      stage_right[s] <= stage_right[s-1];
    end
  end

  // step flags, aligned with the reference register
  assign step_accumulate = running & (cycle >= FIRST_STEP);
  assign step_clear = running & (cycle == FIRST_STEP);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_pipe <= '0;
      clear_pipe <= '0;
      energy_reference_pipe <= '0;
      energy_compared_pipe <= '0;
      collect_pipe <= '0;
    end else begin
      accumulate_pipe <= {accumulate_pipe[REFERENCE_DELAY-1:1], step_accumulate};
      clear_pipe <= {clear_pipe[REFERENCE_DELAY-1:1], step_clear};
      energy_reference_pipe <= {energy_reference_pipe[REFERENCE_DELAY-1:1], step_accumulate & (pass == LAST_PASS)};
      energy_compared_pipe <= {energy_compared_pipe[REFERENCE_DELAY-1:1], step_accumulate & (pass == ENERGY_COMPARED_PASS)};
      collect_pipe <= {collect_pipe[COLLECT_DELAY-1:1], pass_end};
    end
  end

  assign lane_accumulate = accumulate_pipe[REFERENCE_DELAY];
  assign lane_clear = clear_pipe[REFERENCE_DELAY];

  // lanes in lag order, lane k takes lag tau0 + k from delay stage LANES-1-k
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    sws_corr_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .hold      (hold),
      .scan_en   (scan_en),
      .clear     (lane_clear),
      .accumulate(lane_accumulate),
      .ref_left  (reference_left),
      .ref_right (reference_right),
      .cmp_left  (stage_left[LANES-1-k]),
      .cmp_right (stage_right[LANES-1-k]),
      .sum_left  (lane_sum_left[k]),
      .sum_right (lane_sum_right[k])
    );
  end

  // energies, reference in the last pass, compared in the pass that holds lag 0,
  // where the lag 0 tap carries the compared samples 0 to 63 in order
  always_ff @(posedge control_clk) begin
    square_input_left <= energy_compared_pipe[REFERENCE_DELAY] ? stage_left[ZERO_STAGE] : reference_left;
    square_input_right <= energy_compared_pipe[REFERENCE_DELAY] ? stage_right[ZERO_STAGE] : reference_right;
    square_left <= square_input_left * square_input_left;
    square_right <= square_input_right * square_input_right;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_input_valid <= 1'b0;
      square_input_clear <= 1'b0;
      square_input_reference <= 1'b0;
      square_valid <= 1'b0;
      square_clear <= 1'b0;
      square_reference <= 1'b0;
      added_reference <= 1'b0;
      added_compared <= 1'b0;
    end else begin
      added_reference <= add_reference;
      added_compared <= add_compared;
      square_input_valid <= energy_reference_pipe[REFERENCE_DELAY] | energy_compared_pipe[REFERENCE_DELAY];
      square_input_clear <= clear_pipe[REFERENCE_DELAY];
      square_input_reference <= energy_reference_pipe[REFERENCE_DELAY];
      square_valid <= square_input_valid;
      square_clear <= square_input_clear;
      square_reference <= square_input_reference;
    end
  end

  // energy sums in two halves, the carry between them added a cycle later as in the lanes
  assign add_reference = square_valid & square_reference;
  assign add_compared = square_valid & ~square_reference;
  assign finish_reference = added_reference & ~add_reference;
  assign finish_compared = added_compared & ~add_compared;

  assign reference_term_left = add_reference ? square_left[22:0] : 23'd0;
  assign reference_term_right = add_reference ? square_right[22:0] : 23'd0;
  assign compared_term_left = add_compared ? square_left[22:0] : 23'd0;
  assign compared_term_right = add_compared ? square_right[22:0] : 23'd0;

  assign reference_low_sum_left = {1'b0, square_clear ? 15'd0 : reference_low_left} + {1'b0, reference_term_left[14:0]};
  assign reference_low_sum_right = {1'b0, square_clear ? 15'd0 : reference_low_right} + {1'b0, reference_term_right[14:0]};
  assign compared_low_sum_left = {1'b0, square_clear ? 15'd0 : compared_low_left} + {1'b0, compared_term_left[14:0]};
  assign compared_low_sum_right = {1'b0, square_clear ? 15'd0 : compared_low_right} + {1'b0, compared_term_right[14:0]};

  always_ff @(posedge energy_reference_clk) begin
    reference_low_left <= reference_low_sum_left[14:0];
    reference_low_right <= reference_low_sum_right[14:0];
    reference_carry_left <= reference_low_sum_left[15];
    reference_carry_right <= reference_low_sum_right[15];
    reference_high_left <= (square_clear ? 14'd0 : reference_high_left) + {6'd0, reference_term_left[22:15]} + {13'd0, reference_carry_left & ~square_clear};
    reference_high_right <= (square_clear ? 14'd0 : reference_high_right) + {6'd0, reference_term_right[22:15]} + {13'd0, reference_carry_right & ~square_clear};
  end

  always_ff @(posedge energy_compared_clk) begin
    compared_low_left <= compared_low_sum_left[14:0];
    compared_low_right <= compared_low_sum_right[14:0];
    compared_carry_left <= compared_low_sum_left[15];
    compared_carry_right <= compared_low_sum_right[15];
    compared_high_left <= (square_clear ? 14'd0 : compared_high_left) + {6'd0, compared_term_left[22:15]} + {13'd0, compared_carry_left & ~square_clear};
    compared_high_right <= (square_clear ? 14'd0 : compared_high_right) + {6'd0, compared_term_right[22:15]} + {13'd0, compared_carry_right & ~square_clear};
  end

  assign energy_reference_left = {reference_high_left, reference_low_left};
  assign energy_reference_right = {reference_high_right, reference_low_right};
  assign energy_compared_left = {compared_high_left, compared_low_left};
  assign energy_compared_right = {compared_high_right, compared_low_right};

  // lag results, one lane a cycle, before the next pass clears the accumulators
  assign collect_lag = 5'(finished_pass * LANES) + {2'b00, collect_lane};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      collect_lane <= 3'd0;
      lag_valid <= 1'b0;
      lag_index <= 4'd0;
      lag_pair <= 5'd0;
    end else begin
      if (collect_pipe[COLLECT_DELAY]) begin
        collecting <= 1'b1;
        collect_lane <= 3'd0;
      end else if (collecting) begin
        collect_lane <= collect_lane + 3'd1;
        if (collect_lane == LAST_LANE) begin
          collecting <= 1'b0;
        end
      end
      lag_valid <= collecting & (collect_lag <= 5'd14);
      lag_index <= collect_lag[3:0];
      lag_pair <= finished_pair;
    end
  end

  always_ff @(posedge control_clk) begin
    lag_left <= lane_sum_left[collect_lane];
    lag_right <= lane_sum_right[collect_lane];
  end

  sws_peak u_peak (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hold                  (hold),
    .scan_en               (scan_en),
    .lag_valid             (lag_valid),
    .lag_index             (lag_index),
    .lag_pair              (lag_pair),
    .lag_left              (lag_left),
    .lag_right             (lag_right),
    .energy_reference_left (energy_reference_left),
    .energy_reference_right(energy_reference_right),
    .energy_compared_left  (energy_compared_left),
    .energy_compared_right (energy_compared_right),
    .peak_valid            (peak_valid),
    .peak_pair             (peak_pair),
    .time_left             (time_left),
    .time_right            (time_right),
    .confidence_left       (confidence_left),
    .confidence_right      (confidence_right)
  );

  sws_compound u_compound (
    .clk             (clk),
    .rst_n           (rst_n),
    .hold            (hold),
    .scan_en         (scan_en),
    .conf_floor      (conf_floor),
    .peak_valid      (peak_valid),
    .peak_pair       (peak_pair),
    .time_left       (time_left),
    .time_right      (time_right),
    .confidence_left (confidence_left),
    .confidence_right(confidence_right),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_last     (result_last)
  );

  // no start while a row is being read
  always_ff @(posedge clk) begin
    if (rst_n & ~hold) begin
      assert (!(start & running));
    end
  end

endmodule
