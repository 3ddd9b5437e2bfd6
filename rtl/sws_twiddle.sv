module sws_twiddle (
  input  logic [4:0]  index0,
  input  logic [4:0]  index1,
  output logic [31:0] twiddle0,
  output logic [31:0] twiddle1
);

  // W64^k as {im, re} in Q1.15, +1.0 held as 32767
  function automatic logic [31:0] entry(input logic [4:0] index);
    case (index)
      5'd0:  entry = {16'h0000, 16'h7fff};
      5'd1:  entry = {16'hf374, 16'h7f62};
      5'd2:  entry = {16'he707, 16'h7d8a};
      5'd3:  entry = {16'hdad8, 16'h7a7d};
      5'd4:  entry = {16'hcf04, 16'h7642};
      5'd5:  entry = {16'hc3a9, 16'h70e3};
      5'd6:  entry = {16'hb8e3, 16'h6a6e};
      5'd7:  entry = {16'haecc, 16'h62f2};
      5'd8:  entry = {16'ha57e, 16'h5a82};
      5'd9:  entry = {16'h9d0e, 16'h5134};
      5'd10: entry = {16'h9592, 16'h471d};
      5'd11: entry = {16'h8f1d, 16'h3c57};
      5'd12: entry = {16'h89be, 16'h30fc};
      5'd13: entry = {16'h8583, 16'h2528};
      5'd14: entry = {16'h8276, 16'h18f9};
      5'd15: entry = {16'h809e, 16'h0c8c};
      5'd16: entry = {16'h8000, 16'h0000};
      5'd17: entry = {16'h809e, 16'hf374};
      5'd18: entry = {16'h8276, 16'he707};
      5'd19: entry = {16'h8583, 16'hdad8};
      5'd20: entry = {16'h89be, 16'hcf04};
      5'd21: entry = {16'h8f1d, 16'hc3a9};
      5'd22: entry = {16'h9592, 16'hb8e3};
      5'd23: entry = {16'h9d0e, 16'haecc};
      5'd24: entry = {16'ha57e, 16'ha57e};
      5'd25: entry = {16'haecc, 16'h9d0e};
      5'd26: entry = {16'hb8e3, 16'h9592};
      5'd27: entry = {16'hc3a9, 16'h8f1d};
      5'd28: entry = {16'hcf04, 16'h89be};
      5'd29: entry = {16'hdad8, 16'h8583};
      5'd30: entry = {16'he707, 16'h8276};
      5'd31: entry = {16'hf374, 16'h809e};
    endcase
  endfunction

  assign twiddle0 = entry(index0);
  assign twiddle1 = entry(index1);

endmodule
