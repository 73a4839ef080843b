module dpc_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [11:0] pixel,
  input  logic [7:0]  weight,
  input  logic        partial_valid,
  output logic [19:0] product
);

  logic [15:0] partial_low;
  logic [15:0] partial_high;
  logic        partial_clk;
  logic        product_clk;

  dpc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  dpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // weight nibbles
  always_ff @(posedge partial_clk) begin
    partial_low  <= pixel * weight[3:0];
    partial_high <= pixel * weight[7:4];
  end

  always_ff @(posedge product_clk) begin
    product <= {4'd0, partial_low} + {partial_high, 4'd0};
  end

endmodule
