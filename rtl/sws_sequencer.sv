module sws_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frame_ready,
  output logic             buffer_release,
  input  logic             almost_full,
  output logic             hold,

  output logic             settings_request,
  input  logic             settings_acknowledge,
  input  logic [21:0]      settings_snapshot,
  output logic [4:0]       band_lo,
  output logic [4:0]       band_hi,
  output logic [11:0]      confidence_floor,

  output logic [3:0]       work_enable,
  output logic [3:0]       work_write,
  output logic [3:0][7:0]  work_address,
  output logic [3:0][63:0] work_write_data,
  output logic [3:0]       work_collision,
  input  logic [3:0][63:0] work_read_data,

  output logic [1:0]       input_enable,
  output logic [7:0]       input_address,
  input  logic [1:0][63:0] input_read_data,

  output logic [31:0]      lane0_a,
  output logic [31:0]      lane0_b,
  output logic [31:0]      lane1_a,
  output logic [31:0]      lane1_b,
  output logic [4:0]       twiddle_index0,
  output logic [4:0]       twiddle_index1,
  output logic             inverse,

  output logic             mask_apply,
  output logic             mask_inner,
  output logic [4:0]       mask_p_a,
  output logic [4:0]       mask_j_a,
  output logic [4:0]       mask_p_b,
  output logic [4:0]       mask_j_b,
  input  logic [63:0]      word_a,
  input  logic [63:0]      word_b,

  output logic             corr_start,
  input  logic             corr_done,
  input  logic             corr_read_valid,
  input  logic [4:0]       corr_read_p,
  input  logic [4:0]       corr_read_j,
  output logic [63:0]      corr_read_data
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_RUN = 3'd1;
  localparam logic [2:0] PHASE_DRAIN = 3'd2;
  localparam logic [2:0] PHASE_CORR_START = 3'd3;
  localparam logic [2:0] PHASE_CORR_WAIT = 3'd4;

  localparam logic [4:0] LAST_STEP = 5'd22;
  localparam logic [8:0] LAST_COUNT = 9'd511;
  localparam logic [8:0] LAST_DRAIN = 9'd6;

  localparam logic [4:0] RESET_BAND_LO = 5'd1;
  localparam logic [4:0] RESET_BAND_HI = 5'd31;
  localparam logic [11:0] RESET_FLOOR = 12'd0;

  logic        run_enable;
  logic        control_clk;
  logic        pipeline_enable;
  logic        pipeline_clk;

  logic [2:0]  phase;
  logic [4:0]  step;
  logic [8:0]  count;
  logic [2:0]  phase_next;
  logic [4:0]  step_next;
  logic [8:0]  count_next;
  logic        row_start;
  logic        row_start_taken;
  logic        corr_start_taken;

  logic        cfg_load;
  logic        cfg_slow;
  logic        cfg_inner;
  logic        cfg_inverse;
  logic        cfg_apply;
  logic        cfg_drain;
  logic [4:0]  cfg_insert;
  logic [3:0]  cfg_low;
  logic [2:0]  cfg_shift;
  logic        next_load;
  logic        next_slow;
  logic        next_inner;
  logic        next_inverse;
  logic        next_apply;
  logic        next_drain;
  logic [4:0]  next_insert;
  logic [2:0]  next_shift;

  logic [3:0]  pair_index;
  logic [4:0]  group_index;
  logic [4:0]  gray_index;
  logic [4:0]  cfg_high;
  logic [4:0]  inserted;
  logic [4:0]  partner;
  logic [4:0]  next_p_a;
  logic [4:0]  next_j_a;
  logic [4:0]  next_p_b;
  logic [4:0]  next_j_b;
  logic        issue_active;

  logic        issue_work;
  logic        issue_load;
  logic        issue_slow;
  logic        issue_inner;
  logic        issue_inverse;
  logic        issue_apply;
  logic [2:0]  issue_shift;
  logic [4:0]  issue_p_a;
  logic [4:0]  issue_j_a;
  logic [4:0]  issue_p_b;
  logic [4:0]  issue_j_b;
  logic [3:0]  issue_bank_a;
  logic [3:0]  issue_bank_b;
  logic [7:0]  issue_address_a;
  logic [7:0]  issue_address_b;

  logic [4:0]  lane1_j;
  logic [4:0]  twiddle_source0;
  logic [4:0]  twiddle_source1;
  logic [4:0]  twiddle_next0;
  logic [4:0]  twiddle_next1;

  logic [3:1]  early_work;
  logic [3:1]  early_load;
  logic [3:1]  early_inner;
  logic [3:1]  early_inverse;
  logic [3:1]  early_apply;
  logic [3:1][4:0] early_p_a;
  logic [3:1][4:0] early_j_a;
  logic [3:1][4:0] early_p_b;
  logic [3:1][4:0] early_j_b;
  logic [3:1][3:0] early_bank_a;
  logic [3:1][3:0] early_bank_b;
  logic [3:1][4:0] early_twiddle0;
  logic [3:1][4:0] early_twiddle1;

  logic [7:4]  late_work;
  logic [7:4][3:0] late_bank_a;
  logic [7:4][3:0] late_bank_b;
  logic [7:4][7:0] late_address_a;
  logic [7:4][7:0] late_address_b;

  logic [7:0]  load_address;
  logic [63:0] load_beat;
  logic [63:0] load_word_a;
  logic [63:0] load_word_b;
  logic [63:0] read_word_a;
  logic [63:0] read_word_b;
  logic [3:0]  read_select_a;
  logic [63:0] source_word_a;
  logic [63:0] source_word_b;

  logic [3:0]  read_a;
  logic [3:0]  read_b;
  logic [3:0]  load_write_a;
  logic [3:0]  load_write_b;
  logic [3:0]  work_write_a;
  logic [3:0]  work_write_b;
  logic [3:0]  corr_read;
  logic [3:0][6:0] bank_sources;
  logic [7:0]  corr_address;
  logic [3:1][3:0] corr_bank;

  logic        acknowledge_sync;
  logic        loaded_valid;
  logic        loaded_enable;
  logic        loaded_clk;
  logic        active_enable;
  logic        active_clk;
  logic        floor_enable;
  logic        floor_clk;
  logic [4:0]  loaded_band_lo;
  logic [4:0]  loaded_band_hi;
  logic [11:0] loaded_floor;
  logic [11:0] active_floor;

  function automatic logic [3:0] bank_select(input logic [4:0] position, input logic [4:0] column);
    logic [1:0] bank;
    bank = {^position, ^column};
    bank_select = 4'b0001 << bank;
  endfunction

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    reverse5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // hold register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= almost_full;
    end
  end

  assign run_enable = ~hold;

  sws_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (run_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // pipeline registers tick only while a pass is running or draining
  assign pipeline_enable = run_enable & (phase == PHASE_RUN | phase == PHASE_DRAIN | phase == PHASE_CORR_START);

  sws_clock_gate u_gate_pipeline (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // row phases
  assign row_start = (phase == PHASE_IDLE) & frame_ready & loaded_valid;
  assign row_start_taken = row_start & run_enable;
  assign corr_start_taken = (phase == PHASE_CORR_START) & run_enable;

  always_comb begin
    phase_next = phase;
    step_next = step;
    count_next = count;
    case (phase)
      PHASE_IDLE: begin
        if (row_start) begin
          phase_next = PHASE_RUN;
          step_next = 5'd0;
          count_next = 9'd0;
        end
      end
      PHASE_RUN: begin
        count_next = count + 9'd1;
        if (count == LAST_COUNT) begin
          if (cfg_drain) begin
            phase_next = PHASE_DRAIN;
          end else begin
            step_next = step + 5'd1;
          end
        end
      end
      PHASE_DRAIN: begin
        count_next = count + 9'd1;
        if (count == LAST_DRAIN) begin
          count_next = 9'd0;
          if (step == LAST_STEP) begin
            phase_next = PHASE_CORR_START;
          end else begin
            phase_next = PHASE_RUN;
            step_next = step + 5'd1;
          end
        end
      end
      PHASE_CORR_START: begin
        phase_next = PHASE_CORR_WAIT;
      end
      PHASE_CORR_WAIT: begin
        if (corr_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= 5'd0;
      count <= 9'd0;
    end else begin
      phase <= phase_next;
      step <= step_next;
      count <= count_next;
    end
  end

  assign corr_start = (phase == PHASE_CORR_START);

  // stage configuration by step
  always_comb begin
    next_load = 1'b0;
    next_slow = 1'b0;
    next_inner = 1'b0;
    next_inverse = 1'b0;
    next_apply = 1'b0;
    next_drain = 1'b0;
    next_insert = 5'b00001;
    next_shift = 3'd0;
    case (step_next)
      5'd0: {next_load, next_drain} = 2'b11;
      5'd1: {next_slow, next_insert, next_shift} = {1'b1, 5'b10000, 3'd0};
      5'd2: {next_slow, next_insert, next_shift} = {1'b1, 5'b01000, 3'd1};
      5'd3: {next_slow, next_insert, next_shift} = {1'b1, 5'b00100, 3'd2};
      5'd4: {next_slow, next_insert, next_shift} = {1'b1, 5'b00010, 3'd3};
      5'd5: {next_slow, next_insert, next_shift} = {1'b1, 5'b00001, 3'd4};
      5'd6: {next_slow, next_inner, next_drain, next_insert, next_shift} = {3'b111, 5'b00001, 3'd5};
      5'd7: {next_insert, next_shift} = {5'b10000, 3'd1};
      5'd8: {next_insert, next_shift} = {5'b01000, 3'd2};
      5'd9: {next_insert, next_shift} = {5'b00100, 3'd3};
      5'd10: {next_insert, next_shift} = {5'b00010, 3'd4};
      5'd11: {next_apply, next_drain, next_insert, next_shift} = {2'b11, 5'b00001, 3'd5};
      5'd12: {next_inverse, next_insert, next_shift} = {1'b1, 5'b00001, 3'd1};
      5'd13: {next_inverse, next_insert, next_shift} = {1'b1, 5'b00010, 3'd2};
      5'd14: {next_inverse, next_insert, next_shift} = {1'b1, 5'b00100, 3'd3};
      5'd15: {next_inverse, next_insert, next_shift} = {1'b1, 5'b01000, 3'd4};
      5'd16: {next_inverse, next_drain, next_insert, next_shift} = {2'b11, 5'b10000, 3'd5};
      5'd17: {next_inverse, next_slow, next_inner, next_insert, next_shift} = {3'b111, 5'b00001, 3'd0};
      5'd18: {next_inverse, next_slow, next_insert, next_shift} = {2'b11, 5'b00001, 3'd1};
      5'd19: {next_inverse, next_slow, next_insert, next_shift} = {2'b11, 5'b00010, 3'd2};
      5'd20: {next_inverse, next_slow, next_insert, next_shift} = {2'b11, 5'b00100, 3'd3};
      5'd21: {next_inverse, next_slow, next_insert, next_shift} = {2'b11, 5'b01000, 3'd4};
      5'd22: {next_inverse, next_slow, next_drain, next_insert, next_shift} = {3'b111, 5'b10000, 3'd5};
      default: next_load = 1'b0;
    endcase
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load <= 1'b1;
      cfg_slow <= 1'b0;
      cfg_inner <= 1'b0;
      cfg_inverse <= 1'b0;
      cfg_apply <= 1'b0;
      cfg_drain <= 1'b1;
      cfg_insert <= 5'b00001;
      cfg_shift <= 3'd0;
    end else begin
      cfg_load <= next_load;
      cfg_slow <= next_slow;
      cfg_inner <= next_inner;
      cfg_inverse <= next_inverse;
      cfg_apply <= next_apply;
      cfg_drain <= next_drain;
      cfg_insert <= next_insert;
      cfg_shift <= next_shift;
    end
  end

  // word pair of the cycle
  // the group index is Gray coded, so the parity of the swept index alternates every cycle
  assign pair_index = count[8:5];
  assign group_index = count[4:0];
  assign gray_index = group_index ^ (group_index >> 1);
  // bits below the inserted bit, formed from cfg_insert, since a register of their own
  // duplicated cfg_insert[4]
  assign cfg_low = {cfg_insert[4], |cfg_insert[4:3], |cfg_insert[4:2], |cfg_insert[4:1]};
  assign cfg_high = ~({1'b0, cfg_low} | cfg_insert);
  assign inserted = {1'b0, pair_index & cfg_low} | ({pair_index, 1'b0} & cfg_high);
  assign partner = inserted | cfg_insert;

  always_comb begin
    if (cfg_load) begin
      next_p_a = count[8:4];
      next_j_a = {count[3:0], 1'b0};
      next_p_b = count[8:4];
      next_j_b = {count[3:0], 1'b1};
    end else if (cfg_slow) begin
      next_p_a = gray_index;
      next_j_a = inserted;
      next_p_b = gray_index;
      next_j_b = partner;
    end else begin
      next_p_a = inserted;
      next_j_a = gray_index;
      next_p_b = partner;
      next_j_b = gray_index;
    end
  end

  assign issue_active = (phase == PHASE_RUN);

  // issue register, the requests of cycle n
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_work <= 1'b0;
      issue_load <= 1'b0;
    end else begin
      issue_work <= issue_active & ~cfg_load;
      issue_load <= issue_active & cfg_load;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    issue_slow <= cfg_slow;
    issue_inner <= cfg_inner;
    issue_inverse <= cfg_inverse;
    issue_apply <= cfg_apply;
    issue_shift <= cfg_shift;
    issue_p_a <= next_p_a;
    issue_j_a <= next_j_a;
    issue_p_b <= next_p_b;
    issue_j_b <= next_j_b;
    issue_bank_a <= bank_select(next_p_a, next_j_a);
    issue_bank_b <= bank_select(next_p_b, next_j_b);
  end

  assign issue_address_a = {issue_p_a[4:1], issue_j_a[4:1]};
  assign issue_address_b = {issue_p_b[4:1], issue_j_b[4:1]};

  // twiddle indices per lane
  // the forward index is shifted left, the inverse index is bit-reversed first
  assign lane1_j = issue_inner ? issue_j_b : issue_j_a;

  always_comb begin
    if (issue_slow) begin
      if (issue_inverse) begin
        twiddle_source0 = reverse5(issue_j_a);
        twiddle_source1 = reverse5(lane1_j);
      end else begin
        twiddle_source0 = {issue_j_a[3:0], 1'b0};
        twiddle_source1 = {issue_j_a[3:0], 1'b1};
      end
    end else begin
      if (issue_inverse) begin
        twiddle_source0 = reverse5(issue_p_a);
        twiddle_source1 = reverse5(issue_p_a);
      end else begin
        twiddle_source0 = issue_p_a;
        twiddle_source1 = issue_p_a;
      end
    end
  end

  assign twiddle_next0 = twiddle_source0 << issue_shift;
  assign twiddle_next1 = twiddle_source1 << issue_shift;

  // delay line to the lane input register (cycle n+3)
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_work <= '0;
      early_load <= '0;
    end else begin
      early_work <= {early_work[2:1], issue_work};
      early_load <= {early_load[2:1], issue_load};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    early_inner <= {early_inner[2:1], issue_inner};
    early_inverse <= {early_inverse[2:1], issue_inverse};
    early_apply <= {early_apply[2:1], issue_apply};
    early_p_a <= {early_p_a[2:1], issue_p_a};
    early_j_a <= {early_j_a[2:1], issue_j_a};
    early_p_b <= {early_p_b[2:1], issue_p_b};
    early_j_b <= {early_j_b[2:1], issue_j_b};
    early_bank_a <= {early_bank_a[2:1], issue_bank_a};
    early_bank_b <= {early_bank_b[2:1], issue_bank_b};
    early_twiddle0 <= {early_twiddle0[2:1], twiddle_next0};
    early_twiddle1 <= {early_twiddle1[2:1], twiddle_next1};
  end

  // delay line to the write access register (cycle n+7)
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_work <= '0;
    end else begin
      late_work <= {late_work[6:4], early_work[3]};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    late_bank_a <= {late_bank_a[6:4], early_bank_a[3]};
    late_bank_b <= {late_bank_b[6:4], early_bank_b[3]};
    late_address_a <= {late_address_a[6:4], early_p_a[3][4:1], early_j_a[3][4:1]};
    late_address_b <= {late_address_b[6:4], early_p_b[3][4:1], early_j_b[3][4:1]};
  end

  // butterfly and mask inputs, word A also returns the correlation reads
  assign read_select_a = (early_bank_a[3] & {4{early_work[3]}}) | corr_bank[3];

  always_comb begin
    read_word_a = '0;
    read_word_b = '0;
    for (int k = 0; k < 4; k++) begin
      read_word_a = read_word_a | (work_read_data[k] & {64{read_select_a[k]}});
      read_word_b = read_word_b | (work_read_data[k] & {64{early_bank_b[3][k]}});
    end
  end

  // at distance one each lane takes both samples of one word
  assign lane0_a = read_word_a[31:0];
  assign lane0_b = early_inner[3] ? read_word_a[63:32] : read_word_b[31:0];
  assign lane1_a = early_inner[3] ? read_word_b[31:0] : read_word_a[63:32];
  assign lane1_b = read_word_b[63:32];
  assign twiddle_index0 = early_twiddle0[3];
  assign twiddle_index1 = early_twiddle1[3];
  assign inverse = early_inverse[3];

  assign mask_apply = early_apply[3];
  assign mask_inner = early_inner[3];
  assign mask_p_a = early_p_a[3];
  assign mask_j_a = early_j_a[3];
  assign mask_p_b = early_p_b[3];
  assign mask_j_b = early_j_b[3];

  // load pass, one input word to two working words with zero imaginary parts
  assign input_address = {issue_p_a, issue_j_a[4:2]};
  assign input_enable = {issue_load & issue_j_a[1], issue_load & ~issue_j_a[1]};
  assign load_beat = early_j_a[3][1] ? input_read_data[1] : input_read_data[0];
  assign load_word_a = {16'd0, load_beat[31:16], 16'd0, load_beat[15:0]};
  assign load_word_b = {16'd0, load_beat[63:48], 16'd0, load_beat[47:32]};
  assign load_address = {early_p_a[3][4:1], early_j_a[3][4:1]};

  // write data, the load pass and the butterflies never write in one cycle
  assign source_word_a = early_load[3] ? load_word_a : word_a;
  assign source_word_b = early_load[3] ? load_word_b : word_b;

  // working bank requests
  // reads of cycle n, load writes of cycle n+3 and butterfly writes of cycle n+7 never meet in one bank
  assign corr_address = {corr_read_p[4:1], corr_read_j[4:1]};
  assign corr_read = bank_select(corr_read_p, corr_read_j) & {4{corr_read_valid}};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_a[k] = issue_work & issue_bank_a[k];
      read_b[k] = issue_work & issue_bank_b[k];
      load_write_a[k] = early_load[3] & early_bank_a[3][k];
      load_write_b[k] = early_load[3] & early_bank_b[3][k];
      work_write_a[k] = late_work[7] & late_bank_a[7][k];
      work_write_b[k] = late_work[7] & late_bank_b[7][k];
      work_enable[k] = read_a[k] | read_b[k] | load_write_a[k] | load_write_b[k] | work_write_a[k] | work_write_b[k] | corr_read[k];
      work_write[k] = load_write_a[k] | load_write_b[k] | work_write_a[k] | work_write_b[k];
      work_address[k] = (issue_address_a & {8{read_a[k]}})
                      | (issue_address_b & {8{read_b[k]}})
                      | (load_address & {8{load_write_a[k] | load_write_b[k]}})
                      | (late_address_a[7] & {8{work_write_a[k]}})
                      | (late_address_b[7] & {8{work_write_b[k]}})
                      | (corr_address & {8{corr_read[k]}});
      work_write_data[k] = (load_write_a[k] | work_write_a[k]) ? source_word_a : source_word_b;
    end
  end

  // more than one source on a bank, checked at the macro
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_sources[k] = {read_a[k], read_b[k], load_write_a[k], load_write_b[k], work_write_a[k], work_write_b[k], corr_read[k]};
      work_collision[k] = |(bank_sources[k] & (bank_sources[k] - 7'd1));
    end
  end

  // correlation reads return from the bank read three cycles earlier
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_bank <= '0;
    end else begin
      corr_bank <= {corr_bank[2:1], corr_read};
    end
  end

  assign corr_read_data = read_word_a;

  // release the input banks once the load pass has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_release <= 1'b0;
    end else begin
      buffer_release <= run_enable & (phase == PHASE_DRAIN) & (step == 5'd0) & (count == LAST_DRAIN);
    end
  end

  // settings handshake with the ring, four-phase, both sides idle low
  sws_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (settings_acknowledge),
    .q    (acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_request <= 1'b0;
      loaded_valid <= 1'b0;
    end else begin
      if (settings_request & acknowledge_sync) begin
        settings_request <= 1'b0;
        loaded_valid <= 1'b1;
      end else if ((phase == PHASE_IDLE) & frame_ready & ~loaded_valid & ~acknowledge_sync) begin
        settings_request <= 1'b1;
      end
      if (row_start_taken) begin
        loaded_valid <= 1'b0;
      end
    end
  end

  assign loaded_enable = settings_request & acknowledge_sync;

  sws_clock_gate u_gate_loaded (
    .clk        (clk),
    .enable     (loaded_enable),
    .test_enable(scan_en),
    .gated_clk  (loaded_clk)
  );

  always_ff @(posedge loaded_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_band_lo <= RESET_BAND_LO;
      loaded_band_hi <= RESET_BAND_HI;
      loaded_floor <= RESET_FLOOR;
    end else begin
      loaded_band_lo <= settings_snapshot[4:0];
      loaded_band_hi <= settings_snapshot[9:5];
      loaded_floor <= settings_snapshot[21:10];
    end
  end

  // active settings from the row start
  assign active_enable = row_start_taken;

  sws_clock_gate u_gate_active (
    .clk        (clk),
    .enable     (active_enable),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_lo <= RESET_BAND_LO;
      band_hi <= RESET_BAND_HI;
      active_floor <= RESET_FLOOR;
    end else begin
      band_lo <= loaded_band_lo;
      band_hi <= loaded_band_hi;
      active_floor <= loaded_floor;
    end
  end

  // the previous row's last pair is still compounded after the next row starts,
  // so compounding takes its floor from a copy made at the correlation start
  assign floor_enable = corr_start_taken;

  sws_clock_gate u_gate_floor (
    .clk        (clk),
    .enable     (floor_enable),
    .test_enable(scan_en),
    .gated_clk  (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      confidence_floor <= RESET_FLOOR;
    end else begin
      confidence_floor <= active_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & run_enable) begin
      assert (!(corr_read_valid & (phase != PHASE_CORR_WAIT) & (phase != PHASE_CORR_START)))
        else $error("correlation read outside the correlation phase");
    end
  end

endmodule
