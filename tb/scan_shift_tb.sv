`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ring_sdo;

  sws dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_sdi(1'b0),
    .ring_sdo(ring_sdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // flop probes, written per run from the database's chain order
  `include "scan_shift_probes.svh"

  logic [8:0] pattern [0:65535];
  integer cycles;
  integer probes;
  integer out_file;
  integer probe_file;
  string pattern_path;
  string out_path;
  string probe_path;

  // Both clocks shift at the same rate. Inputs change at the falling edge, and scan_out and the
  // probes are read just before the next rising edge, so sample t is the chain after t shift edges.
  // Two flops that changed places hold each other's bits, so several probes are taken to avoid
  // missing a pair that happens to hold equal bits.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("probes=%d", probes)
        || !$value$plusargs("out=%s", out_path) || !$value$plusargs("probe=%s", probe_path)) begin
      $display("FAIL missing plusargs");
      $finish;
    end
    $readmemb(pattern_path, pattern);
    out_file = $fopen(out_path, "w");
    probe_file = $fopen(probe_path, "w");
    for (int t = 0; t <= cycles; t++) begin
      scan_in = pattern[t];
      #(PERIOD / 2 - 1.0);
      $fwrite(out_file, "%b\n", scan_out);
      if (t > cycles - probes) begin
        write_probes(probe_file);
      end
      #1.0;
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    $fclose(out_file);
    $fclose(probe_file);
    $display("DONE %0d shift cycles", cycles);
    $finish;
  end

endmodule
