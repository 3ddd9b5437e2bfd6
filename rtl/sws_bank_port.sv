module sws_bank_port #(
  parameter bit STREAM = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  input  logic        request_enable,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_write_data,
  input  logic        request_collision,

  input  logic        stream_write,
  input  logic [7:0]  stream_address,
  input  logic [63:0] stream_write_data,

  output logic [63:0] read_data
);

  logic        stream_take;
  logic        control_enable;
  logic        address_enable;
  logic        data_enable;
  logic        read_enable;
  logic        control_clk;
  logic        address_clk;
  logic        data_clk;
  logic        read_clk;

  logic        access_enable;
  logic        access_write;
  logic [7:0]  access_address;
  logic [63:0] access_write_data;
  logic        read_pending;
  logic        access_collision;
  logic        sram_enable;
  logic [63:0] sram_read_data;

  // input-stream writes bypass the hold enable
  assign stream_take = STREAM & stream_write;

  assign control_enable = ~hold | stream_take;
  assign address_enable = (~hold & request_enable) | stream_take;
  assign data_enable = (~hold & request_enable & request_write) | stream_take;
  assign read_enable = ~hold & read_pending;

  sws_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  sws_clock_gate u_gate_address (
    .clk        (clk),
    .enable     (address_enable),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  sws_clock_gate u_gate_data (
    .clk        (clk),
    .enable     (data_enable),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  sws_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // access register
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
      access_collision <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      access_enable <= request_enable | stream_take;
      access_write <= request_write | stream_take;
      access_collision <= request_collision | (stream_take & request_enable);
      read_pending <= access_enable & ~access_write;
    end
  end

  always_ff @(posedge address_clk) begin
    access_address <= stream_take ? stream_address : request_address;
  end

  always_ff @(posedge data_clk) begin
    access_write_data <= stream_take ? stream_write_data : request_write_data;
  end

  // a held read or butterfly write waits with the macro disabled
  assign sram_enable = access_enable & (~hold | (STREAM & access_write));

  sws_sram u_sram (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (access_write),
    .address   (access_address),
    .write_data(access_write_data),
    .read_data (sram_read_data),
    .collision (access_collision & sram_enable)
  );

  // read register at the macro pins
  always_ff @(posedge read_clk) begin
    read_data <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n & STREAM & stream_write) begin
      assert (!(hold & ((access_enable & ~access_write) | read_pending)))
        else $error("input-bank read held while the stream writes");
    end
  end

endmodule
