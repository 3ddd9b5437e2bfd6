module sws_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        request,
  output logic        acknowledge,
  output logic [21:0] snapshot
);

  // band_lo 1, band_hi 31, conf_floor 0
  localparam logic [21:0] SETTINGS_RESET = {12'd0, 5'd31, 5'd1};

  logic [21:0] settings;
  logic [21:0] shift_register;

  // update, shift, or capture for read-back
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settings <= SETTINGS_RESET;
      shift_register <= 22'd0;
    end else if (ring_update) begin
      settings <= shift_register;
    end else if (ring_shift) begin
      shift_register <= {ring_sdi, shift_register[21:1]};
    end else begin
      shift_register <= settings;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sdo <= 1'b0;
    end else begin
      ring_sdo <= shift_register[0];
    end
  end

  // request crossing
  logic request_sync;

  sws_sync #(
    .WIDTH(1)
  ) request_synchronizer (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(request),
    .q(request_sync)
  );

  // The snapshot is loaded once per request and acknowledge rises one edge later, so the
  // core never samples bits that change. The snapshot has no reset and keeps its contents
  // through a ring reset.
  logic loaded;
  logic load;

  assign load = request_sync & ~loaded;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      loaded <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      loaded <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      loaded <= 1'b1;
      acknowledge <= loaded;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load) begin
      snapshot <= settings;
    end
  end

endmodule
