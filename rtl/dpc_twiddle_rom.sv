module dpc_twiddle_rom (
  input  logic        [3:0]  index,
  output logic signed [16:0] twiddle_real,
  output logic signed [16:0] twiddle_difference,
  output logic signed [16:0] twiddle_sum
);

  logic [33:0] entry;

  // index 0 is the unit twiddle, held as an exact 1.0 (32768) in 17 bits
  always_comb begin
    case (index)
      4'd0:    entry = {17'sd32768, 17'sd0};
      4'd1:    entry = {17'sd32138, -17'sd6393};
      4'd2:    entry = {17'sd30274, -17'sd12540};
      4'd3:    entry = {17'sd27246, -17'sd18205};
      4'd4:    entry = {17'sd23170, -17'sd23170};
      4'd5:    entry = {17'sd18205, -17'sd27246};
      4'd6:    entry = {17'sd12540, -17'sd30274};
      4'd7:    entry = {17'sd6393, -17'sd32138};
      4'd8:    entry = {17'sd0, -17'sd32768};
      4'd9:    entry = {-17'sd6393, -17'sd32138};
      4'd10:   entry = {-17'sd12540, -17'sd30274};
      4'd11:   entry = {-17'sd18205, -17'sd27246};
      4'd12:   entry = {-17'sd23170, -17'sd23170};
      4'd13:   entry = {-17'sd27246, -17'sd18205};
      4'd14:   entry = {-17'sd30274, -17'sd12540};
      default: entry = {-17'sd32138, -17'sd6393};
    endcase
  end

  logic signed [16:0] twiddle_imag;

  // operands of the three-product complex multiply; every sum fits in 17 bits
  assign twiddle_real = entry[33:17];
  assign twiddle_imag = entry[16:0];
  assign twiddle_difference = twiddle_imag - twiddle_real;
  assign twiddle_sum = twiddle_real + twiddle_imag;

endmodule
