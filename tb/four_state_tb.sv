`timescale 1ns/10ps

module four_state_tb;

  localparam real CLK_PERIOD = 6.99;
  localparam real RING_PERIOD = 50.0;
  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ring_sdo;
  wire [8:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // idle inputs: no beat offered, results always taken, ring quiet, scan off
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
    .m_axis_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_sdi(1'b0),
    .ring_sdo(ring_sdo),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // resets for their minimum length, from the first edge of each clock
  initial begin
    repeat (4) @(posedge clk);
    #1.0 rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
  end

  int failures = 0;
  int data_unknown = 0;
  int valid_cycles = 0;

  task automatic check(string name, logic [63:0] value, int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL cycle %0d: %s is unknown (%h)", cycle, name, value);
      end
    end
  endtask

  // every output read just before each rising clk edge after both resets have ended
  initial begin
    wait (rst_n && ring_rst_n);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD - 0.5);
      check("s_axis_tready", s_axis_tready, cycle);
      check("m_axis_tvalid", m_axis_tvalid, cycle);
      check("m_axis_tlast", m_axis_tlast, cycle);
      check("ring_sdo", ring_sdo, cycle);
      check("scan_out", scan_out, cycle);
      if (m_axis_tvalid === 1'b1) begin
        valid_cycles++;
        check("m_axis_tdata with m_axis_tvalid high", m_axis_tdata, cycle);
      end else if ($isunknown(m_axis_tdata)) begin
        data_unknown++;
      end
    end
    $display("checked %0d clk cycles after both resets: %0d cycles with m_axis_tvalid high, m_axis_tdata unknown in %0d cycles with m_axis_tvalid low",
             CHECK_CYCLES, valid_cycles, data_unknown);
    $display("s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b ring_sdo %b scan_out %b at the end",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sdo, scan_out);
    if (failures == 0) begin
      $display("PASS no control output unknown");
    end else begin
      $display("FAIL %0d unknown control output samples", failures);
    end
    $finish;
  end

endmodule
