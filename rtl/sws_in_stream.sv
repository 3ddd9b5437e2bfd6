module sws_in_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        buffer_release,
  output logic        frame_ready,

  output logic        write_valid,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  localparam logic [8:0] LAST_BEAT = 9'd511;

  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_last;
  logic        ready_sampled;

  logic        skid_clk;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid;

  logic [8:0]  beat_count;
  logic        discard;
  logic        full;

  logic        accepted;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_taken;
  logic        skid_load;
  logic        final_beat;
  logic        frame_kept;
  logic        full_next;
  logic        skid_next;
  logic        write_next;
  logic        write_clk;

  // pin registers
  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid;
      pin_last <= s_axis_tlast;
      ready_sampled <= s_axis_tready;
    end
  end

  // a beat was accepted at the edge that filled the pin registers
  assign accepted = pin_valid & ready_sampled;

  assign beat_valid = skid_valid | accepted;
  assign beat_data = skid_valid ? skid_data : pin_data;
  assign beat_last = skid_valid ? skid_last : pin_last;
  assign beat_taken = beat_valid & ~full;

  // tready is a register, so one beat can still arrive after the buffer fills
  assign skid_load = accepted & full;

  sws_clock_gate u_gate_skid (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pin_data;
    skid_last <= pin_last;
  end

  // frame check
  assign final_beat = (beat_count == LAST_BEAT);
  assign frame_kept = beat_taken & ~discard & beat_last & final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
      discard <= 1'b0;
    end else if (beat_taken) begin
      if (discard) begin
        if (beat_last) begin
          discard <= 1'b0;
        end
      end else if (beat_last | final_beat) begin
        beat_count <= 9'd0;
        discard <= ~beat_last;
      end else begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  assign full_next = frame_kept | (full & ~buffer_release);
  assign skid_next = skid_load | (skid_valid & full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      full <= full_next;
      skid_valid <= skid_next;
      s_axis_tready <= ~full_next & ~skid_next;
    end
  end

  // input-bank write register
  // The bank access registers sit in the channel beyond the working-bank row, so each write is
  // registered here first and frame_ready waits one cycle more, which keeps the last write of a
  // frame ahead of the load pass.
  assign write_next = beat_taken & ~discard;

  sws_clock_gate u_gate_write (
    .clk        (clk),
    .enable     (write_next),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      write_valid <= write_next;
      frame_ready <= full;
    end
  end

  always_ff @(posedge write_clk) begin
    write_bank <= beat_count[0];
    write_address <= beat_count[8:1];
    write_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_valid & accepted))
        else $error("input beat accepted while the skid register is occupied");
      assert (!(buffer_release & ~full))
        else $error("input buffer released while not full");
    end
  end

endmodule
