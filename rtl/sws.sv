module sws #(
  parameter int CORR_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic              core_rst_n;
  logic              ring_reset_n;
  logic              hold;

  logic              frame_ready;
  logic              buffer_release;
  logic              stream_write;
  logic              stream_bank;
  logic [7:0]        stream_address;
  logic [63:0]       stream_data;
  logic [1:0]        stream_write_bank;

  logic              settings_request;
  logic              settings_acknowledge;
  logic [21:0]       settings_snapshot;
  logic [4:0]        band_lo;
  logic [4:0]        band_hi;
  logic [11:0]       confidence_floor;

  logic [3:0]        work_enable;
  logic [3:0]        work_write;
  logic [3:0][7:0]   work_address;
  logic [3:0][63:0]  work_write_data;
  logic [3:0]        work_collision;
  logic [3:0][63:0]  work_read_data;
  logic [1:0]        input_enable;
  logic [7:0]        input_address;
  logic [1:0][63:0]  input_read_data;

  logic [31:0]       lane0_a;
  logic [31:0]       lane0_b;
  logic [31:0]       lane1_a;
  logic [31:0]       lane1_b;
  logic [4:0]        twiddle_index0;
  logic [4:0]        twiddle_index1;
  logic [31:0]       twiddle0;
  logic [31:0]       twiddle1;
  logic              inverse;
  logic [31:0]       lane0_top;
  logic [31:0]       lane0_bottom;
  logic [31:0]       lane1_top;
  logic [31:0]       lane1_bottom;

  logic              mask_apply;
  logic              mask_inner;
  logic [4:0]        mask_p_a;
  logic [4:0]        mask_j_a;
  logic [4:0]        mask_p_b;
  logic [4:0]        mask_j_b;
  logic [63:0]       word_a;
  logic [63:0]       word_b;

  logic              corr_start;
  logic              corr_done;
  logic              corr_read_valid;
  logic [4:0]        corr_read_p;
  logic [4:0]        corr_read_j;
  logic [63:0]       corr_read_data;
  logic              result_valid;
  logic [63:0]       result_data;
  logic              result_last;
  logic              almost_full;

  // chains are stitched after placement
  assign scan_out = 9'd0;

  // resets
  sws_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_n_out(core_rst_n)
  );

  sws_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset_n_out(ring_reset_n)
  );

  // input stream and input banks
  sws_in_stream u_in_stream (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .buffer_release(buffer_release),
    .frame_ready   (frame_ready),
    .write_valid   (stream_write),
    .write_bank    (stream_bank),
    .write_address (stream_address),
    .write_data    (stream_data)
  );

  assign stream_write_bank = {stream_write & stream_bank, stream_write & ~stream_bank};

  sws_bank_port #(
    .STREAM(1'b1)
  ) u_bank_i0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (hold),
    .scan_en           (scan_en),
    .request_enable    (input_enable[0]),
    .request_write     (1'b0),
    .request_address   (input_address),
    .request_write_data(64'd0),
    .request_collision (1'b0),
    .stream_write      (stream_write_bank[0]),
    .stream_address    (stream_address),
    .stream_write_data (stream_data),
    .read_data         (input_read_data[0])
  );

  sws_bank_port #(
    .STREAM(1'b1)
  ) u_bank_i1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (hold),
    .scan_en           (scan_en),
    .request_enable    (input_enable[1]),
    .request_write     (1'b0),
    .request_address   (input_address),
    .request_write_data(64'd0),
    .request_collision (1'b0),
    .stream_write      (stream_write_bank[1]),
    .stream_address    (stream_address),
    .stream_write_data (stream_data),
    .read_data         (input_read_data[1])
  );

  // working banks
  sws_bank_port u_bank_w0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (hold),
    .scan_en           (scan_en),
    .request_enable    (work_enable[0]),
    .request_write     (work_write[0]),
    .request_address   (work_address[0]),
    .request_write_data(work_write_data[0]),
    .request_collision (work_collision[0]),
    .stream_write      (1'b0),
    .stream_address    (8'd0),
    .stream_write_data (64'd0),
    .read_data         (work_read_data[0])
  );

  sws_bank_port u_bank_w1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (hold),
    .scan_en           (scan_en),
    .request_enable    (work_enable[1]),
    .request_write     (work_write[1]),
    .request_address   (work_address[1]),
    .request_write_data(work_write_data[1]),
    .request_collision (work_collision[1]),
    .stream_write      (1'b0),
    .stream_address    (8'd0),
    .stream_write_data (64'd0),
    .read_data         (work_read_data[1])
  );

  sws_bank_port u_bank_w2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (hold),
    .scan_en           (scan_en),
    .request_enable    (work_enable[2]),
    .request_write     (work_write[2]),
    .request_address   (work_address[2]),
    .request_write_data(work_write_data[2]),
    .request_collision (work_collision[2]),
    .stream_write      (1'b0),
    .stream_address    (8'd0),
    .stream_write_data (64'd0),
    .read_data         (work_read_data[2])
  );

  sws_bank_port u_bank_w3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (hold),
    .scan_en           (scan_en),
    .request_enable    (work_enable[3]),
    .request_write     (work_write[3]),
    .request_address   (work_address[3]),
    .request_write_data(work_write_data[3]),
    .request_collision (work_collision[3]),
    .stream_write      (1'b0),
    .stream_address    (8'd0),
    .stream_write_data (64'd0),
    .read_data         (work_read_data[3])
  );

  // row control
  sws_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .frame_ready         (frame_ready),
    .buffer_release      (buffer_release),
    .almost_full         (almost_full),
    .hold                (hold),
    .settings_request    (settings_request),
    .settings_acknowledge(settings_acknowledge),
    .settings_snapshot   (settings_snapshot),
    .band_lo             (band_lo),
    .band_hi             (band_hi),
    .confidence_floor    (confidence_floor),
    .work_enable         (work_enable),
    .work_write          (work_write),
    .work_address        (work_address),
    .work_write_data     (work_write_data),
    .work_collision      (work_collision),
    .work_read_data      (work_read_data),
    .input_enable        (input_enable),
    .input_address       (input_address),
    .input_read_data     (input_read_data),
    .lane0_a             (lane0_a),
    .lane0_b             (lane0_b),
    .lane1_a             (lane1_a),
    .lane1_b             (lane1_b),
    .twiddle_index0      (twiddle_index0),
    .twiddle_index1      (twiddle_index1),
    .inverse             (inverse),
    .mask_apply          (mask_apply),
    .mask_inner          (mask_inner),
    .mask_p_a            (mask_p_a),
    .mask_j_a            (mask_j_a),
    .mask_p_b            (mask_p_b),
    .mask_j_b            (mask_j_b),
    .word_a              (word_a),
    .word_b              (word_b),
    .corr_start          (corr_start),
    .corr_done           (corr_done),
    .corr_read_valid     (corr_read_valid),
    .corr_read_p         (corr_read_p),
    .corr_read_j         (corr_read_j),
    .corr_read_data      (corr_read_data)
  );

  // transform
  sws_twiddle u_twiddle (
    .index0  (twiddle_index0),
    .index1  (twiddle_index1),
    .twiddle0(twiddle0),
    .twiddle1(twiddle1)
  );

  sws_butterfly u_butterfly0 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .hold   (hold),
    .scan_en(scan_en),
    .a      (lane0_a),
    .b      (lane0_b),
    .twiddle(twiddle0),
    .inverse(inverse),
    .top    (lane0_top),
    .bottom (lane0_bottom)
  );

  sws_butterfly u_butterfly1 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .hold   (hold),
    .scan_en(scan_en),
    .a      (lane1_a),
    .b      (lane1_b),
    .twiddle(twiddle1),
    .inverse(inverse),
    .top    (lane1_top),
    .bottom (lane1_bottom)
  );

  sws_mask u_mask (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (hold),
    .scan_en     (scan_en),
    .apply       (mask_apply),
    .inner       (mask_inner),
    .p_a         (mask_p_a),
    .j_a         (mask_j_a),
    .p_b         (mask_p_b),
    .j_b         (mask_j_b),
    .band_lo     (band_lo),
    .band_hi     (band_hi),
    .lane0_top   (lane0_top),
    .lane0_bottom(lane0_bottom),
    .lane1_top   (lane1_top),
    .lane1_bottom(lane1_bottom),
    .word_a      (word_a),
    .word_b      (word_b)
  );

  // correlation, peak picking and compounding
  sws_corr_feed #(
    .LANES(CORR_LANES)
  ) u_corr_feed (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (hold),
    .scan_en     (scan_en),
    .start       (corr_start),
    .done        (corr_done),
    .read_valid  (corr_read_valid),
    .read_p      (corr_read_p),
    .read_j      (corr_read_j),
    .read_data   (corr_read_data),
    .conf_floor  (confidence_floor),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_last (result_last)
  );

  // output stream
  sws_out_stream u_out_stream (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last),
    .almost_full  (almost_full),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // register ring
  sws_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .request    (settings_request),
    .acknowledge(settings_acknowledge),
    .snapshot   (settings_snapshot)
  );

endmodule
