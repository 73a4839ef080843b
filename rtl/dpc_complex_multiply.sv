module dpc_complex_multiply (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [16:0] x_real,
  input  logic signed [16:0] x_imag,
  input  logic signed [17:0] x_sum,
  input  logic signed [17:0] w_real,
  input  logic signed [17:0] w_difference,
  input  logic signed [17:0] w_sum,
  output logic               out_valid,
  output logic signed [33:0] out_real,
  output logic signed [33:0] out_imag
);

  // three products: k1 = wr (xr + xi), k2 = xr (wi - wr), k3 = xi (wr + wi)
  logic signed [17:0] multiplicand [3];
  logic signed [17:0] multiplier [3];

  assign multiplicand[0] = x_sum;
  assign multiplicand[1] = 18'(x_real);
  assign multiplicand[2] = 18'(x_imag);
  assign multiplier[0] = w_real;
  assign multiplier[1] = w_difference;
  assign multiplier[2] = w_sum;

  logic               valid_partial;
  logic               valid_product;
  logic               gclk_partial;
  logic               gclk_product;
  logic               gclk_sum;
  logic signed [23:0] partial_low [3];
  logic signed [23:0] partial_middle [3];
  logic signed [21:0] partial_high [3];
  logic signed [33:0] product [3];

  dpc_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gclk_partial)
  );

  dpc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_partial),
    .test_enable (scan_en),
    .gated_clk   (gclk_product)
  );

  dpc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (scan_en),
    .gated_clk   (gclk_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_partial <= in_valid;
      valid_product <= valid_partial;
      out_valid <= valid_product;
    end
  end

  // partial products on three 6-bit slices of the multiplier, top slice signed
  always_ff @(posedge gclk_partial) begin
    for (int p = 0; p < 3; p++) begin
      partial_low[p] <= multiplicand[p] * $signed({1'b0, multiplier[p][5:0]});
      partial_middle[p] <= multiplicand[p] * $signed({1'b0, multiplier[p][11:6]});
      partial_high[p] <= multiplicand[p] * $signed(multiplier[p][17:12]);
    end
  end

  // every result fits in 34 bits, so the sums are taken modulo 2^34
  always_ff @(posedge gclk_product) begin
    for (int p = 0; p < 3; p++) begin
      product[p] <= (34'(partial_high[p]) <<< 12) + (34'(partial_middle[p]) <<< 6) + 34'(partial_low[p]);
    end
  end

  always_ff @(posedge gclk_sum) begin
    out_real <= product[0] - product[2];
    out_imag <= product[0] + product[1];
  end

endmodule
