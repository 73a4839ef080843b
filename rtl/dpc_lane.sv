module dpc_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [11:0] pixel,
  input  logic [7:0]  weight,
  input  logic        operand_valid,
  input  logic        partial_valid,
  output logic [19:0] product
);

  logic [11:0] operand_pixel;
  logic [7:0]  operand_weight;
  logic [15:0] partial_low;
  logic [15:0] partial_high;
  logic        operand_clk;
  logic        partial_clk;
  logic        product_clk;

  dpc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  dpc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  dpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // operands are registered beside the lane, because the weight wire from
  // the bank channel crosses the die and needs a stage to itself
  always_ff @(posedge operand_clk) begin
    operand_pixel  <= pixel;
    operand_weight <= weight;
  end

  // weight nibbles
  always_ff @(posedge partial_clk) begin
    partial_low  <= operand_pixel * operand_weight[3:0];
    partial_high <= operand_pixel * operand_weight[7:4];
  end

  always_ff @(posedge product_clk) begin
    product <= {4'd0, partial_low} + {partial_high, 4'd0};
  end

endmodule
