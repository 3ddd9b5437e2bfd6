module sws_out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        result_last,
  output logic        almost_full,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic [63:0] buffer_data [2];
  logic        buffer_last [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        output_free;
  logic        bypass;
  logic        take;
  logic [1:0]  count_next;
  logic [1:0]  occupancy_next;
  logic        output_valid_next;

  // the output register loads whenever it is empty or being taken
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign bypass = result_valid & (count == 2'd0) & output_free;
  assign take = output_free & (count != 2'd0);

  always_comb begin
    count_next = count;
    if (result_valid & ~bypass & ~take) begin
      count_next = count + 2'd1;
    end else if (take & ~result_valid) begin
      count_next = count - 2'd1;
    end
    output_valid_next = output_free ? (take | bypass) : m_axis_tvalid;
    occupancy_next = count_next + {1'b0, output_valid_next};
  end

  // an incoming result is always written at the write pointer, which only
  // moves when the result stays in the buffer
  always_ff @(posedge clk) begin
    if (result_valid) begin
      buffer_data[write_pointer] <= result_data;
      buffer_last[write_pointer] <= result_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      almost_full <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (result_valid & ~bypass) begin
        write_pointer <= ~write_pointer;
      end
      if (take) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      almost_full <= (occupancy_next >= 2'd2);
      m_axis_tvalid <= output_valid_next;
      if (take) begin
        m_axis_tlast <= buffer_last[read_pointer];
      end else if (bypass) begin
        m_axis_tlast <= result_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      m_axis_tdata <= buffer_data[read_pointer];
    end else if (bypass) begin
      m_axis_tdata <= result_data;
    end
  end

  // no result may arrive with the buffer full and the output register stalled
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_valid & (count == 2'd2) & ~output_free));
    end
  end

endmodule
