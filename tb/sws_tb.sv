`timescale 1ns / 1ps

module sws_tb;

  localparam int BEATS = 512;
  localparam int PAIRS = 30;
  localparam int CASE_SLOTS = 48;
  localparam logic [21:0] RESET_SETTINGS = {12'd0, 5'd31, 5'd1};
  localparam int RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;

  // The bench cannot read CORR_LANES, so the lane count of the design as built
  // is stated here. The workload run checks it against the spacing of the
  // output beats, which is ceil(15 / lanes) passes of 64 cycles a pair. Five and
  // six lanes both take three passes and cannot be told apart at the ports.
  localparam int LANES = 2;

  // ring_sdo is sr[0] delayed by one edge
  localparam int SDO_DELAY = 1;

  // Handshake sweep lengths. A transfer takes at most 4 ring_clk periods and
  // 4 clk cycles to the core's load and about as long again for the
  // acknowledge to fall, under 80 clk cycles in all.
  localparam int CORE_SWEEP = 80;
  localparam int RING_SWEEP = 24;

  // a kept frame holds the input buffer through the handshake and load pass
  localparam int BUFFER_BUSY = 400;

  // When a row start waits for the output, the input buffer frees 522 edges
  // after the first beat leaves. Almost-full falls at that edge and hold at
  // the next, the row starts at the second, and the load pass with its drain
  // takes the specification's 520 cycles. The agent sees the rise one sample
  // later.
  localparam int HELD_START_RELEASE = 523;

  // properties checked on top of the model's results
  localparam int CHECK_NONE = 0;
  localparam int CHECK_NO_CONFIDENCE = 1;
  localparam int CHECK_LEFT_ZERO = 2;
  localparam int CHECK_SATURATED = 3;

  typedef struct {
    string label;
    int first;
    int second;
    int check;
  } row_t;

  typedef struct {
    logic [63:0] data;
    bit last;
    bit ends_row;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_sdi = 1'b0;
  wire ring_sdo;
  wire [8:0] scan_out;

  sws dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 6.99;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 6.99;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // the ring clock starts 17.3 ns late so that its edges drift against the core's
  initial begin
    #17.3;
    forever begin
      #25.0;
      ring_clk = ~ring_clk;
    end
  end

  // results
  int errors = 0;

  function automatic void stop_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void report(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 40) begin
      $display("too many errors, run stopped");
      stop_run();
    end
  endfunction

  function automatic string fields(logic [63:0] beat);
    return $sformatf("p %0d valid %0d t %0d cL %0d cR %0d tL %0d tR %0d top %0d",
                     beat[60:56], beat[61], $signed(beat[11:0]), beat[23:12], beat[35:24],
                     $signed(beat[45:36]), $signed(beat[55:46]), beat[63:62]);
  endfunction

  // reference cases
  string case_name [CASE_SLOTS];
  logic [63:0] case_input [CASE_SLOTS][BEATS];
  logic [63:0] case_result [CASE_SLOTS][PAIRS];
  logic [21:0] case_settings [CASE_SLOTS];
  int case_count = 0;

  logic [63:0] input_words [BEATS];
  logic [63:0] result_words [PAIRS];
  logic [21:0] settings_words [1];

  function automatic bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
           || (character >= "A" && character <= "F");
  endfunction

  // count the data lines so that a short or long file is caught, not padded
  function automatic int data_lines(string path);
    int handle;
    int count;
    string line;
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) > 0) begin
      int position;
      position = 0;
      while (position < line.len() && (line[position] == 8'h20 || line[position] == 8'h09))
        position++;
      if (position < line.len() && is_hex(line[position]))
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic void check_file(string path, int lines);
    int found;
    found = data_lines(path);
    if (found < 0) begin
      report($sformatf("reference file %s is missing", path));
      stop_run();
    end
    if (found != lines) begin
      report($sformatf("reference file %s holds %0d lines, expected %0d", path, found, lines));
      stop_run();
    end
  endfunction

  function automatic int load_case(string name);
    string base;
    for (int index = 0; index < case_count; index++)
      if (case_name[index] == name)
        return index;
    if (case_count == CASE_SLOTS) begin
      report("too many reference cases for the bench's table");
      stop_run();
    end
    base = {"tests/cases/", name};
    check_file({base, ".in.hex"}, BEATS);
    check_file({base, ".out.hex"}, PAIRS);
    check_file({base, ".cfg.hex"}, 1);
    $readmemh({base, ".in.hex"}, input_words);
    $readmemh({base, ".out.hex"}, result_words);
    $readmemh({base, ".cfg.hex"}, settings_words);
    for (int beat = 0; beat < BEATS; beat++)
      case_input[case_count][beat] = input_words[beat];
    for (int pair = 0; pair < PAIRS; pair++)
      case_result[case_count][pair] = result_words[pair];
    case_settings[case_count] = settings_words[0];
    case_name[case_count] = name;
    case_count++;
    return case_count - 1;
  endfunction

  function automatic string settings_text(logic [21:0] value);
    return $sformatf("band %0d..%0d floor %0d", value[4:0], value[9:5], value[21:10]);
  endfunction

  function automatic row_t single_row(int index, int check = CHECK_NONE);
    row_t row;
    row.label = case_name[index];
    row.first = index;
    row.second = -1;
    row.check = check;
    return row;
  endfunction

  // Either of two results for one input, each the model's at one set of settings.
  function automatic row_t either_row(int first, int second);
    row_t row;
    for (int beat = 0; beat < BEATS; beat++)
      if (case_input[first][beat] !== case_input[second][beat]) begin
        report($sformatf("cases %s and %s differ in input beat %0d", case_name[first],
                         case_name[second], beat));
        stop_run();
      end
    row.label = {case_name[first], " or ", case_name[second]};
    row.first = first;
    row.second = second;
    row.check = CHECK_NONE;
    return row;
  endfunction

  // first result beat in which two cases differ, PAIRS when none does
  function automatic int first_difference(int first, int second);
    for (int pair = 0; pair < PAIRS; pair++)
      if (case_result[first][pair] !== case_result[second][pair])
        return pair;
    return PAIRS;
  endfunction

  function automatic bit has_property(int check, logic [63:0] beats [PAIRS], int count,
                                      output string problem);
    bit saturated;
    saturated = 1'b0;
    problem = "";
    for (int pair = 0; pair < count; pair++) begin
      if (check == CHECK_NO_CONFIDENCE
          && (beats[pair][23:12] != 0 || beats[pair][35:24] != 0 || beats[pair][61]
              || beats[pair][11:0] != 0)) begin
        problem = $sformatf("beat %0d is not invalid with zero confidences: %s", pair,
                            fields(beats[pair]));
        return 1'b0;
      end
      if (check == CHECK_LEFT_ZERO && beats[pair][23:12] != 0) begin
        problem = $sformatf("beat %0d has a left confidence: %s", pair, fields(beats[pair]));
        return 1'b0;
      end
      if (beats[pair][23:12] == 12'hfff || beats[pair][35:24] == 12'hfff)
        saturated = 1'b1;
    end
    if (check == CHECK_SATURATED && !saturated) begin
      problem = "no confidence reaches 4095";
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // a case named for a property must show it in the model's results too
  function automatic int load_checked_case(string name, int check);
    int index;
    logic [63:0] beats [PAIRS];
    string problem;
    index = load_case(name);
    for (int pair = 0; pair < PAIRS; pair++)
      beats[pair] = case_result[index][pair];
    if (!has_property(check, beats, PAIRS, problem))
      report($sformatf("case %s: the model's results lack the case's property, %s", name, problem));
    return index;
  endfunction

  // stream agents
  longint cycle = 0;
  longint watchdog_limit = 0;
  string activity = "start-up";
  event progress;

  beat_t input_queue [$];
  row_t frame_rows [$];
  row_t expected_rows [$];
  bit offering = 1'b0;
  int gap_percent = 0;
  int long_gap_chance = 0;
  longint gap_until = 0;
  longint accepted_beats = 0;
  int frame_beats = 0;
  longint tlast_count = 0;
  longint kept_cycle = -1000000;
  int beats_after_kept = 0;

  int ready_percent = 100;
  int stall_chance = 0;
  longint stall_until = 0;
  bit output_blocked = 1'b0;
  bit ready_before = 1'b0;
  longint ready_rise_cycle = 0;

  logic [63:0] row_beats [PAIRS];
  longint row_beat_cycle [PAIRS];
  int row_fill = 0;
  int rows_checked = 0;
  int last_match = 0;
  longint output_beats = 0;
  longint words_checked = 0;
  longint input_gap_cycles = 0;
  longint input_wait_cycles = 0;
  longint output_stall_cycles = 0;
  longint row_end_cycle [$];
  bit output_waiting = 1'b0;
  logic [63:0] waiting_data = '0;
  bit waiting_last = 1'b0;

  function automatic bit gap_over();
    if (cycle < gap_until)
      return 1'b0;
    if (long_gap_chance > 0 && $urandom_range(9999) < long_gap_chance) begin
      gap_until = cycle + $urandom_range(400, 40);
      return 1'b0;
    end
    return $urandom_range(99) >= gap_percent;
  endfunction

  function automatic logic output_ready();
    if (output_blocked || cycle < stall_until)
      return 1'b0;
    if (stall_chance > 0 && $urandom_range(9999) < stall_chance) begin
      stall_until = cycle + $urandom_range(3000, 300);
      return 1'b0;
    end
    return $urandom_range(99) < ready_percent;
  endfunction

  function automatic int count_differences(int source, int count);
    int differences;
    differences = 0;
    for (int pair = 0; pair < count; pair++)
      if (row_beats[pair] !== case_result[source][pair])
        differences++;
    return differences;
  endfunction

  // compare the beats received so far with the row's expected results
  function automatic void compare_row(row_t row, int count);
    int first_differences;
    int second_differences;
    int shown;
    string problem;
    first_differences = count_differences(row.first, count);
    words_checked += count;
    second_differences = row.second < 0 ? -1 : count_differences(row.second, count);
    last_match = 0;
    if (first_differences == 0) begin
      last_match = 1;
      $display("[%0t] row %0d %s: %0d beats match %s", $time, rows_checked, row.label, count,
               case_name[row.first]);
    end
    else if (second_differences == 0) begin
      last_match = 2;
      $display("[%0t] row %0d %s: %0d beats match %s", $time, rows_checked, row.label, count,
               case_name[row.second]);
    end
    else begin
      if (row.second < 0)
        report($sformatf("row %0d %s: %0d of %0d beats differ from the model", rows_checked,
                         row.label, first_differences, count));
      else
        report($sformatf("row %0d %s: %0d of %0d beats differ from %s and %0d from %s",
                         rows_checked, row.label, first_differences, count,
                         case_name[row.first], second_differences, case_name[row.second]));
      shown = 0;
      for (int pair = 0; pair < count && shown < 4; pair++)
        if (row_beats[pair] !== case_result[row.first][pair]) begin
          $display("    beat %0d expected %016h  %s", pair, case_result[row.first][pair],
                   fields(case_result[row.first][pair]));
          $display("    beat %0d actual   %016h  %s", pair, row_beats[pair], fields(row_beats[pair]));
          shown++;
        end
    end
    if (count == PAIRS && !has_property(row.check, row_beats, count, problem))
      report($sformatf("row %0d %s: %s", rows_checked, row.label, problem));
  endfunction

  function automatic void finish_row();
    row_end_cycle.push_back(cycle);
    if (expected_rows.size() == 0) begin
      report($sformatf("output row %0d with no kept frame behind it, first beat %016h  %s",
                       rows_checked, row_beats[0], fields(row_beats[0])));
    end
    else begin
      row_t row;
      row = expected_rows.pop_front();
      compare_row(row, row_fill);
    end
    rows_checked++;
    row_fill = 0;
  endfunction

  function automatic void take_output(logic [63:0] data, logic last);
    row_beats[row_fill] = data;
    row_beat_cycle[row_fill] = cycle;
    row_fill++;
    output_beats++;
    if (last && row_fill < PAIRS)
      report($sformatf("m_axis_tlast on beat %0d of a row, expected on beat %0d only", row_fill - 1,
                       PAIRS - 1));
    if (!last && row_fill == PAIRS)
      report($sformatf("beat %0d of a row without m_axis_tlast", PAIRS - 1));
    if (last || row_fill == PAIRS)
      finish_row();
  endfunction

  // Inputs change on the falling edge and ports are sampled half a nanosecond
  // later, so a transfer counted here is the one the rising edge will make.
  initial begin : stream_agent
    forever begin
      @(negedge clk);
      cycle++;
      if (watchdog_limit > 0 && cycle > watchdog_limit) begin
        report($sformatf("watchdog after %0d cycles while %s: %0d rows checked, %0d expected, %0d beats queued, %0d beats of a row out",
                         cycle, activity, rows_checked, expected_rows.size(), input_queue.size(),
                         row_fill));
        stop_run();
      end

      if (!offering) begin
        if (input_queue.size() > 0 && gap_over()) begin
          s_axis_tdata = input_queue[0].data;
          s_axis_tlast = input_queue[0].last;
          s_axis_tvalid = 1'b1;
          offering = 1'b1;
        end
        else begin
          s_axis_tdata = {$urandom, $urandom};
          s_axis_tlast = $urandom_range(1);
          s_axis_tvalid = 1'b0;
        end
      end
      m_axis_tready = output_ready();

      #0.5;
      if (!rst_n) begin
        if (s_axis_tready !== 1'b0)
          report("s_axis_tready high while rst_n is low");
        if (m_axis_tvalid !== 1'b0)
          report("m_axis_tvalid high while rst_n is low");
      end

      // stalls as the next rising edge sees them
      if (rst_n) begin
        if (!s_axis_tvalid && input_queue.size() > 0)
          input_gap_cycles++;
        if (s_axis_tvalid && !s_axis_tready)
          input_wait_cycles++;
        if (m_axis_tvalid && !m_axis_tready)
          output_stall_cycles++;
      end

      if (s_axis_tready && !ready_before)
        ready_rise_cycle = cycle;
      ready_before = s_axis_tready;

      if (s_axis_tvalid && s_axis_tready) begin
        beat_t beat;
        beat = input_queue.pop_front();
        offering = 1'b0;
        accepted_beats++;
        if (cycle - kept_cycle <= BUFFER_BUSY) begin
          beats_after_kept++;
          if (beats_after_kept == 2)
            report($sformatf("input beat taken %0d cycles after the TLAST of a kept frame, with the buffer full and the skid beat taken",
                             cycle - kept_cycle));
        end
        if (beat.ends_row) begin
          expected_rows.push_back(frame_rows.pop_front());
          kept_cycle = cycle;
          beats_after_kept = 0;
        end
        if (beat.last) begin
          frame_beats = 0;
          tlast_count++;
        end
        else begin
          frame_beats++;
        end
        -> progress;
      end

      // AXI4-Stream: an offered beat stays, unchanged, until it is taken
      if (output_waiting && rst_n) begin
        if (m_axis_tvalid !== 1'b1)
          report("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== waiting_data || m_axis_tlast !== waiting_last)
          report($sformatf("output beat changed while waiting: %016h to %016h", waiting_data,
                           m_axis_tdata));
      end
      output_waiting = m_axis_tvalid && !m_axis_tready;
      waiting_data = m_axis_tdata;
      waiting_last = m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        take_output(m_axis_tdata, m_axis_tlast);
        -> progress;
      end
    end
  end

  initial begin : ring_monitor
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n && ring_sdo !== 1'b0)
        report("ring_sdo high while ring_rst_n is low");
    end
  end

  // input frames
  function automatic void push_beats(int source, int first, int count, int last_at);
    beat_t beat;
    for (int index = 0; index < count; index++) begin
      beat.data = case_input[source][(first + index) % BEATS];
      beat.last = index == last_at;
      beat.ends_row = 1'b0;
      input_queue.push_back(beat);
    end
  endfunction

  function automatic void push_row_beats(row_t row, int first, int count);
    beat_t beat;
    for (int index = first; index < first + count; index++) begin
      beat.data = case_input[row.first][index];
      beat.last = index == BEATS - 1;
      beat.ends_row = index == BEATS - 1;
      input_queue.push_back(beat);
    end
    if (first + count == BEATS)
      frame_rows.push_back(row);
  endfunction

  function automatic bit traffic_pending();
    return input_queue.size() > 0 || frame_rows.size() > 0 || expected_rows.size() > 0
           || row_fill > 0 || offering;
  endfunction

  // a run may take the given number of rows at the limit, plus a margin
  function automatic void set_watchdog(int rows);
    watchdog_limit = cycle + longint'(rows) * (14300 + 28800 / LANES) + 20000;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_rows(int count);
    while (rows_checked < count)
      @(progress);
  endtask

  task automatic wait_accepted(longint count);
    while (accepted_beats < count)
      @(progress);
  endtask

  task automatic wait_output(longint count);
    while (output_beats < count)
      @(progress);
  endtask

  // nothing left over, and no output that no frame asked for
  task automatic settle(int count);
    activity = "waiting for stray output";
    wait_cycles(count);
    if (input_queue.size() != 0)
      report($sformatf("%0d input beats were never taken", input_queue.size()));
    if (expected_rows.size() != 0 || row_fill != 0)
      report($sformatf("%0d kept frames gave no complete row (%0d beats of a row out)",
                       expected_rows.size(), row_fill));
  endtask

  // register ring
  logic [21:0] ring_value = RESET_SETTINGS;

  task automatic ring_write(logic [21:0] value);
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_update = 1'b0;
      ring_sdi = value[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    ring_sdi = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_value = value;
  endtask

  // With now set the read starts on the current falling edge, its capture
  // edge being the next rising one.
  task automatic ring_read(output logic [21:0] value, input bit now = 1'b0);
    value = '0;
    if (!now)
      @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    for (int step = 0; step < 22 + SDO_DELAY; step++) begin
      @(negedge ring_clk);
      if (step >= SDO_DELAY)
        value[step - SDO_DELAY] = ring_sdo;
      ring_shift = 1'b1;
      ring_sdi = $urandom_range(1);
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
  endtask

  task automatic ring_check(logic [21:0] expected, string when, bit now = 1'b0);
    logic [21:0] value;
    ring_read(value, now);
    if (value !== expected)
      report($sformatf("ring read-back %s: expected %06h (%s), read %06h (%s)", when, expected,
                       settings_text(expected), value, settings_text(value)));
    else
      $display("[%0t] ring read-back %s: %06h", $time, when, value);
  endtask

  // resets
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    if (row_fill > 0 && expected_rows.size() > 0) begin
      $display("[%0t] core reset after %0d beats of a row", $time, row_fill);
      compare_row(expected_rows[0], row_fill);
    end
    input_queue.delete();
    frame_rows.delete();
    expected_rows.delete();
    offering = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    row_fill = 0;
    frame_beats = 0;
    output_waiting = 1'b0;
    kept_cycle = -1000000;
  endtask

  // rst_n has been low since the falling edge of core_reset_assert. The core
  // leaves reset at the second rising edge after the pin rises, and tready
  // rises at the third, since the input buffer is then empty.
  task automatic core_reset_release();
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(negedge clk);
      #0.6;
      if (s_axis_tready !== (edge_count == 3))
        report($sformatf("s_axis_tready %0d after rising edge %0d since rst_n rose, expected %0d",
                         s_axis_tready, edge_count, edge_count == 3));
    end
  endtask

  task automatic core_reset();
    core_reset_assert();
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_value = RESET_SETTINGS;
    #1;
    if (ring_sdo !== 1'b0)
      report("ring_sdo high right after ring_rst_n fell");
  endtask

  task automatic ring_reset_release();
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_up();
    activity = "start-up reset";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES + 1) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    wait_cycles(4);
  endtask

  // Settings change only where no row can be taking them: right away when
  // nothing is in flight, otherwise once 64 beats of this frame are in, which
  // needs the earlier row's load pass and so its settings transfer to be over.
  // The last 64 beats wait for the write, so this row cannot start before it.
  task automatic send_row(row_t row);
    logic [21:0] settings;
    longint first_beat;
    settings = case_settings[row.first];
    if (settings === ring_value) begin
      push_row_beats(row, 0, BEATS);
    end
    else if (!traffic_pending()) begin
      ring_write(settings);
      push_row_beats(row, 0, BEATS);
    end
    else begin
      first_beat = accepted_beats + input_queue.size();
      push_row_beats(row, 0, BEATS - 64);
      wait_accepted(first_beat + 64);
      ring_write(settings);
      push_row_beats(row, BEATS - 64, 64);
    end
  endtask

  task automatic run_cases(string names [$], int checks [$]);
    int start;
    start = rows_checked;
    for (int index = 0; index < names.size(); index++) begin
      activity = $sformatf("sending %s", names[index]);
      send_row(single_row(load_checked_case(names[index], checks[index]), checks[index]));
    end
    activity = "waiting for rows";
    wait_rows(start + names.size());
  endtask

  // tests
  task automatic test_row();
    set_watchdog(2);
    run_cases('{"row"}, '{CHECK_NONE});
    settle(2000);
  endtask

  task automatic test_random();
    set_watchdog(6);
    gap_percent = 10;
    ready_percent = 90;
    run_cases('{"random0", "random1", "random2", "random3"},
              '{CHECK_NONE, CHECK_NONE, CHECK_NONE, CHECK_NONE});
    settle(2000);
  endtask

  // The figure of the lane count is the constant above, checked against the
  // output spacing of the second row, because the row time cannot tell five
  // lanes from six.
  task automatic test_workload();
    int first;
    int second;
    longint row_cycles;
    longint pair_cycles;
    int passes;
    int limit;
    set_watchdog(4);
    first = load_case("workload0");
    second = load_case("workload1");
    gap_percent = 0;
    ready_percent = 100;
    activity = "sending the workload";
    send_row(single_row(first));
    send_row(single_row(second));
    activity = "waiting for the workload rows";
    wait_rows(2);

    row_cycles = row_end_cycle[1] - row_end_cycle[0];
    pair_cycles = (row_beat_cycle[PAIRS - 1] - row_beat_cycle[1]) / (PAIRS - 2);
    // a pass is 64 samples plus a fill of a few cycles, so whole passes are the quotient
    passes = int'(pair_cycles / 64);
    limit = 14300 + 28800 / LANES;
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE lanes %0d", LANES);
    $display("row cycles %0d, limit %0d, output beats every %0d cycles (%0d passes of 64)",
             row_cycles, limit, pair_cycles, passes);
    if (passes != (15 + LANES - 1) / LANES)
      report($sformatf("output beats every %0d cycles, %0d correlation passes a pair, but %0d lanes take %0d",
                       pair_cycles, passes, LANES, (15 + LANES - 1) / LANES));
    if (row_cycles > limit)
      report($sformatf("row takes %0d cycles, over the limit of %0d at %0d lanes", row_cycles,
                       limit, LANES));
    settle(2000);
  endtask

  task automatic test_backpressure();
    int first;
    int second;
    longint beats_before;
    set_watchdog(7);
    first = load_case("backpressure0");
    second = load_case("backpressure1");
    gap_percent = 30;
    long_gap_chance = 20;
    ready_percent = 40;
    activity = "sending the first frame";
    send_row(single_row(first));
    activity = "waiting for the first result";
    wait_output(1);

    // the next frame streams in while the output is stalled for about eight pairs
    stall_until = cycle + 2000;
    beats_before = accepted_beats;
    activity = "sending the second frame during a stall";
    send_row(single_row(second));
    wait_cycles(int'(stall_until - cycle));
    $display("[%0t] %0d input beats taken during a 2000-cycle output stall", $time,
             accepted_beats - beats_before);
    if (accepted_beats - beats_before < 256)
      report($sformatf("only %0d input beats taken during a 2000-cycle output stall",
                       accepted_beats - beats_before));

    // a stall at the end of the row holds the engine while the next row is due
    stall_chance = 4;
    activity = "stalling the end of the first row";
    wait_output(PAIRS - 4);
    stall_until = cycle + 3000;
    activity = "waiting for both rows";
    wait_rows(2);
    stall_chance = 0;
    ready_percent = 100;
    held_row_start(first, second);
    settle(2000);
    sustained_rows(first, second);
    settle(2000);
  endtask

  // Both frames are queued at once, so the second frame waits at the source
  // for the input buffer and the rows follow back to back. Only the random
  // gaps and the random backpressure on the output pace them.
  task automatic sustained_rows(int first, int second);
    int start;
    longint begin_cycle;
    longint words_before;
    longint gaps_before;
    longint waits_before;
    longint stalls_before;
    longint first_row;
    longint second_row;
    longint words;
    longint gaps;
    longint waits;
    longint stalls;
    set_watchdog(5);
    if (case_settings[first] !== case_settings[second])
      report("the sustained rows need two cases with the same settings");
    activity = "sustained rows under backpressure";
    start = rows_checked;
    words_before = words_checked;
    gaps_before = input_gap_cycles;
    waits_before = input_wait_cycles;
    stalls_before = output_stall_cycles;
    gap_percent = 30;
    long_gap_chance = 20;
    ready_percent = 40;
    stall_chance = 4;
    begin_cycle = cycle;
    send_row(single_row(first));
    send_row(single_row(second));
    wait_rows(start + 2);
    stall_chance = 0;
    ready_percent = 100;

    first_row = row_end_cycle[start] - begin_cycle;
    second_row = row_end_cycle[start + 1] - row_end_cycle[start];
    words = words_checked - words_before;
    gaps = input_gap_cycles - gaps_before;
    waits = input_wait_cycles - waits_before;
    stalls = output_stall_cycles - stalls_before;
    $display("FIGURE sustained_first_row_cycles %0d", first_row);
    $display("FIGURE sustained_row_cycles %0d", second_row);
    $display("FIGURE sustained_words %0d", words);
    $display("FIGURE sustained_input_gaps %0d", gaps);
    $display("FIGURE sustained_input_waits %0d", waits);
    $display("FIGURE sustained_output_stalls %0d", stalls);
    $display("sustained rows: %0d and %0d cycles, %0d result words checked, input idle %0d cycles with a beat waiting and held %0d cycles by s_axis_tready, output held %0d cycles by m_axis_tready",
             first_row, second_row, words, gaps, waits, stalls);
    if (words != 2 * PAIRS)
      report($sformatf("sustained rows: %0d result words checked, expected %0d", words, 2 * PAIRS));
    if (gaps == 0)
      report("sustained rows: the input had no gap");
    if (waits == 0)
      report("sustained rows: the second frame never waited for the input buffer");
    if (stalls == 0)
      report("sustained rows: the output was never stalled");
  endtask

  // The output keeps the last two results of a row, so the engine is held
  // when the next frame arrives, and its row starts only once a beat leaves.
  // The 4000 cycles cover two pairs at any lane count. The results of the
  // first row then leave one per cycle.
  task automatic held_row_start(int first, int second);
    longint frames;
    longint tlast_cycle;
    longint release_cycle;
    longint beats_before;
    int start;
    activity = "holding a row start";
    start = rows_checked;
    beats_before = output_beats;
    send_row(single_row(first));
    wait_output(beats_before + PAIRS - 2);
    output_blocked = 1'b1;
    wait_cycles(4000);
    frames = tlast_count;
    send_row(single_row(second));
    while (tlast_count == frames)
      @(progress);
    tlast_cycle = cycle;
    wait_cycles(400);
    if (output_beats != beats_before + PAIRS - 2 || !m_axis_tvalid)
      report($sformatf("%0d beats of the held row left while the output was blocked",
                       output_beats - beats_before - (PAIRS - 2)));

    output_blocked = 1'b0;
    wait_output(beats_before + PAIRS - 1);
    release_cycle = row_beat_cycle[PAIRS - 2];
    if (ready_rise_cycle > tlast_cycle)
      report($sformatf("s_axis_tready rose %0d cycles after the TLAST, while the row start was held",
                       ready_rise_cycle - tlast_cycle));
    while (ready_rise_cycle <= release_cycle && cycle < release_cycle + 2000)
      @(negedge clk);
    if (ready_rise_cycle <= release_cycle)
      report("held row start: s_axis_tready stayed low for 2000 cycles after the first beat left");
    else if (ready_rise_cycle - release_cycle != HELD_START_RELEASE)
      report($sformatf("held row start: the input buffer freed %0d cycles after the first beat left, expected %0d",
                       ready_rise_cycle - release_cycle, HELD_START_RELEASE));
    else
      $display("[%0t] held row start: s_axis_tready rose %0d cycles after the first beat left", $time,
               ready_rise_cycle - release_cycle);
    wait_rows(start + 2);
  endtask

  task automatic test_band();
    set_watchdog(8);
    run_cases('{"band_edge", "band_inverted", "bin_f16", "right_k8", "focus0", "focus1"},
              '{CHECK_NONE, CHECK_NO_CONFIDENCE, CHECK_NONE, CHECK_LEFT_ZERO, CHECK_NONE, CHECK_NONE});
    settle(2000);
  endtask

  task automatic test_confidence();
    set_watchdog(12);
    run_cases('{"conf_saturate", "silent", "antiphase", "antiphase_left", "both_waves", "floor_below",
                "floor_equal", "floor_above", "lag_edge"},
              '{CHECK_SATURATED, CHECK_NO_CONFIDENCE, CHECK_NO_CONFIDENCE, CHECK_NO_CONFIDENCE, CHECK_NONE,
                CHECK_NONE, CHECK_NONE, CHECK_NONE, CHECK_NONE});
    settle(2000);
  endtask

  // Dropped frames carry other cases' beats, so a frame kept by mistake shows
  // up as a wrong row rather than a repeated right one.
  task automatic test_tlast();
    int good;
    int other;
    int third;
    int early;
    set_watchdog(4);
    good = load_case("row");
    other = load_case("random2");
    third = load_case("random3");
    early = $urandom_range(509, 1);
    activity = "sending frames with a bad TLAST";
    ring_write(case_settings[good]);
    push_beats(other, 0, early + 1, early);
    push_beats(other, 0, BEATS - 1, BEATS - 2);
    push_beats(third, 0, BEATS, -1);
    push_beats(other, 0, BEATS, BEATS - 1);
    push_row_beats(single_row(good), 0, BEATS);
    push_beats(third, 0, 1, 0);
    push_row_beats(single_row(good), 0, BEATS);
    activity = "waiting for the good rows";
    wait_rows(2);
    settle(3000);
  endtask

  // floor_below and floor_above share one input and differ in four results,
  // so each of their rows shows which settings the core took
  task automatic test_settings();
    int below;
    int above;
    int other;
    int start;
    set_watchdog(8);
    below = load_case("floor_below");
    above = load_case("floor_above");
    other = load_case("band_edge");
    void'(either_row(below, above));
    if (first_difference(below, above) == PAIRS)
      report("floor_below and floor_above give the same results");
    activity = "ring read-back after reset";
    ring_check(RESET_SETTINGS, "after reset");

    activity = "settings written once";
    ring_write(case_settings[below]);
    ring_check(case_settings[below], "after one write");
    send_row(single_row(below));
    wait_rows(1);

    activity = "settings written twice";
    ring_write(case_settings[other]);
    ring_write(case_settings[above]);
    ring_check(case_settings[above], "after two writes");
    send_row(single_row(above));

    // a write after the row's first result applies to the next row only
    activity = "settings written during a row";
    wait_output(PAIRS + 1);
    ring_write(case_settings[below]);
    ring_check(case_settings[below], "after a write during a row");
    send_row(single_row(below));
    wait_rows(3);

    activity = "settings after a core reset";
    core_reset();
    ring_check(case_settings[below], "after a core reset");
    start = rows_checked;
    send_row(single_row(below));
    wait_rows(start + 1);

    // a write that lands while the core is held in reset is taken normally
    activity = "settings written during a core reset";
    core_reset_assert();
    ring_write(case_settings[above]);
    core_reset_release();
    ring_check(case_settings[above], "after a write during a core reset");
    start = rows_checked;
    send_row(single_row(above));
    wait_rows(start + 1);
    settle(2000);
  endtask

  task automatic test_core_reset();
    int first;
    int second;
    int third;
    int cut;
    int start;
    longint frames;
    set_watchdog(7);
    first = load_case("random0");
    second = load_case("random1");
    third = load_case("random2");

    // during input: the rest of the cut frame is offered through the reset and
    // from the first cycle after it, counts from beat 0, ends early and is dropped
    activity = "core reset during input";
    ring_write(case_settings[first]);
    send_row(single_row(first));
    cut = $urandom_range(480, 1);
    while (frame_beats < cut)
      @(progress);
    core_reset_assert();
    $display("[%0t] core reset after input beat %0d", $time, cut - 1);
    push_beats(first, cut, BEATS - cut, BEATS - cut - 1);
    core_reset_release();
    ring_check(case_settings[first], "after a core reset during input");
    start = rows_checked;
    send_row(single_row(first));
    wait_rows(start + 1);

    // during output, with the next frame partly in
    activity = "core reset during output";
    send_row(single_row(second));
    cut = $urandom_range(PAIRS - 2, 1);
    wait_output(output_beats + cut);
    gap_percent = 50;
    push_beats(third, 0, BEATS, BEATS - 1);
    wait_cycles($urandom_range(250, 60));
    core_reset();
    gap_percent = 0;
    start = rows_checked;
    send_row(single_row(third));
    wait_rows(start + 1);

    // during the transform
    activity = "core reset during the transform";
    frames = tlast_count;
    send_row(single_row(first));
    while (tlast_count == frames)
      @(progress);
    cut = $urandom_range(12000, 10);
    wait_cycles(cut);
    $display("[%0t] core reset %0d cycles after the TLAST", $time, cut);
    core_reset();
    ring_check(case_settings[first], "after a core reset during the transform");
    start = rows_checked;
    send_row(single_row(first));
    wait_rows(start + 1);
    settle(2000);
  endtask

  // The reset cuts a write short, so only the reset decides the next row's
  // settings. The read in the first ring cycle after it returns zeros, because
  // the ring ignores edges 1 and 2 after the pin rises and never captures.
  task automatic test_ring_reset();
    int first;
    int second;
    int written;
    longint frame_start;
    logic [21:0] partial;
    set_watchdog(4);
    first = load_case("random1");
    second = load_case("row");
    if (case_settings[first] === RESET_SETTINGS || case_settings[second] !== RESET_SETTINGS) begin
      report("the ring reset test needs random1 away from and row at the reset settings");
      stop_run();
    end
    activity = "ring reset during traffic";
    ring_write(case_settings[first]);
    send_row(single_row(first));
    gap_percent = 50;
    frame_start = accepted_beats + input_queue.size();
    push_row_beats(single_row(second), 0, BEATS);
    wait_accepted(frame_start + 64);

    written = $urandom_range(21, 1);
    partial = case_settings[first] ^ 22'h2aa55;
    for (int bit_index = 0; bit_index < written; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_sdi = partial[bit_index];
    end
    ring_reset_assert();
    $display("[%0t] ring reset after %0d bits of a write, %0d beats of the next frame in", $time,
             written, accepted_beats - frame_start);
    ring_reset_release();
    ring_check(22'd0, "started in the first ring cycle after ring_rst_n", 1'b1);
    ring_check(RESET_SETTINGS, "after a ring reset");
    activity = "rows after a ring reset";
    wait_rows(2);
    gap_percent = 0;
    settle(2000);
  endtask

  // A write started in the first ring cycle after the release loses its first
  // two bits to the ignored edges, so the settings take bits 21..2 of it over
  // the two zeros that sr held in reset.
  task automatic test_both_resets();
    int first;
    int second;
    int third;
    int delay;
    int start;
    logic [21:0] early;
    set_watchdog(5);
    first = load_case("random1");
    second = load_case("random2");
    third = load_case("random3");
    gap_percent = 20;
    ready_percent = 70;
    activity = "traffic before both resets";
    ring_write(case_settings[first]);
    send_row(single_row(first));
    send_row(single_row(second));
    delay = $urandom_range(30000, 0);
    wait_cycles(delay);
    $display("[%0t] both resets %0d cycles into the traffic", $time, delay);

    activity = "both resets";
    core_reset_assert();
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_value = RESET_SETTINGS;
    early = 22'h2b5a7;
    fork
      core_reset_release();
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_shift = 1'b1;
        ring_sdi = early[0];
        for (int bit_index = 1; bit_index < 22; bit_index++) begin
          @(negedge ring_clk);
          ring_sdi = early[bit_index];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
      end
    join
    ring_value = {early[21:2], 2'b00};
    ring_check(ring_value, "after a write started in the first ring cycle after both resets");
    activity = "traffic after both resets";
    start = rows_checked;
    send_row(single_row(third));
    send_row(single_row(first));
    wait_rows(start + 2);
    settle(2000);
  endtask

  // Each point sends the frame, resets at a set distance from its TLAST, and
  // checks the first results of the row that follows, as far as the first one
  // that tells the two settings apart; a core reset then ends that row.
  //
  // rst_n sweep: the reset falls 1 to CORE_SWEEP cycles after the rising edge
  // that takes the TLAST, one cycle apart, which covers the transfer from the
  // rise of the request to the fall of the acknowledge. The frame is lost, the
  // host writes the other floor setting and sends the frame again, and the row
  // must use the new setting, since a stale snapshot would show the old one.
  //
  // ring_rst_n sweep: the reset falls at RING_SWEEP successive ring_clk falling
  // edges from about eight ring cycles before the TLAST to about fifteen after
  // it, so the first points end before the transfer starts, some cover its
  // start, and the rest fall in each of its ring cycles and after it. The row
  // must use floor_below, taken before the reset, or the reset values, and the
  // reset values only when the reset ended before the TLAST.
  task automatic test_handshake_reset();
    int below;
    int above;
    int reset_case;
    int current;
    int next;
    int need;
    longint frames;
    longint beats_out;
    bit ended_before;
    int taken_before;
    set_watchdog(CORE_SWEEP + RING_SWEEP);
    below = load_case("floor_below");
    above = load_case("floor_above");
    reset_case = load_case("floor_default");
    void'(either_row(below, above));
    void'(either_row(below, reset_case));
    if (case_settings[reset_case] !== RESET_SETTINGS)
      report("floor_default is not at the reset settings");
    need = first_difference(below, above);
    if (first_difference(below, reset_case) > need)
      need = first_difference(below, reset_case);
    if (need == PAIRS) begin
      report("the floor cases do not tell their settings apart");
      stop_run();
    end
    need++;

    current = below;
    ring_write(case_settings[current]);
    for (int offset = 0; offset < CORE_SWEEP; offset++) begin
      activity = $sformatf("rst_n sweep point %0d", offset);
      next = current == below ? above : below;
      frames = tlast_count;
      push_beats(below, 0, BEATS, BEATS - 1);
      while (tlast_count == frames)
        @(progress);
      wait_cycles(offset);
      core_reset();
      ring_write(case_settings[next]);
      current = next;
      beats_out = output_beats;
      push_row_beats(single_row(current), 0, BEATS);
      wait_output(beats_out + need);
      core_reset();
    end

    taken_before = 0;
    ring_write(case_settings[below]);
    for (int step = 0; step < RING_SWEEP; step++) begin
      activity = $sformatf("ring_rst_n sweep point %0d", step);
      if (ring_value !== case_settings[below])
        ring_write(case_settings[below]);
      frames = tlast_count;
      push_row_beats(either_row(below, reset_case), 0, BEATS);
      while (frame_beats < BEATS - 64)
        @(progress);
      repeat (step) @(negedge ring_clk);
      ring_reset_assert();
      ring_reset_release();
      ended_before = tlast_count == frames;
      beats_out = output_beats;
      wait_output(beats_out + need);
      core_reset();
      if (last_match == 1 && ended_before)
        report($sformatf("ring_rst_n sweep point %0d: the reset ended before the TLAST, yet the row used the settings from before it",
                         step));
      if (last_match == 1)
        taken_before++;
      $display("[%0t] ring_rst_n sweep point %0d: reset ended %0s the TLAST, row used %0s", $time,
               step, ended_before ? "before" : "after",
               last_match == 1 ? "the earlier settings" : "the reset values");
    end
    $display("handshake sweep: %0d rst_n points, %0d ring_rst_n points, %0d of them kept the settings from before the ring reset",
             CORE_SWEEP, RING_SWEEP, taken_before);
    settle(2000);
  endtask

  // run selection
  initial begin : main
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "row";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d clock %0.3f ns", test, seed, clk_period);
    start_up();
    case (test)
      "row": test_row();
      "random": test_random();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "band": test_band();
      "confidence": test_confidence();
      "tlast": test_tlast();
      "settings": test_settings();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "handshake_reset": test_handshake_reset();
      default: report($sformatf("unknown test %s", test));
    endcase
    $display("%0d rows checked in %0d cycles", rows_checked, cycle);
    $display("%0d result words checked, input idle %0d cycles with a beat waiting and held %0d cycles by s_axis_tready, output held %0d cycles by m_axis_tready",
             words_checked, input_gap_cycles, input_wait_cycles, output_stall_cycles);
    stop_run();
  end

endmodule
