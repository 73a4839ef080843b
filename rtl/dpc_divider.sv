module dpc_divider (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               step,
  input  logic [50:0]        numerator,
  input  logic [34:0]        divisor,
  input  logic [36:0]        divisor_triple,
  output logic [15:0]        quotient
);

  logic        divider_clk;
  logic [34:0] remainder;
  logic [15:0] digits;
  logic [36:0] shifted;
  logic [37:0] less_one;
  logic [37:0] less_two;
  logic [37:0] less_three;
  logic [1:0]  digit;
  logic [34:0] next_remainder;
  logic [5:0]  unused_bits;

  dpc_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  // radix 4 step against D, 2D and 3D
  assign shifted    = {remainder, digits[15:14]};
  assign less_one   = {1'b0, shifted} - {3'd0, divisor};
  assign less_two   = {1'b0, shifted} - {2'd0, divisor, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, divisor_triple};

  assign unused_bits = {less_one[36:35], less_two[36:35], less_three[36:35]};

  always_comb begin
    if (!less_three[37]) begin
      digit          = 2'd3;
      next_remainder = less_three[34:0];
    end else if (!less_two[37]) begin
      digit          = 2'd2;
      next_remainder = less_two[34:0];
    end else if (!less_one[37]) begin
      digit          = 2'd1;
      next_remainder = less_one[34:0];
    end else begin
      digit          = 2'd0;
      next_remainder = shifted[34:0];
    end
  end

  // the quotient is below 2^16, so the top of the numerator is already below D
  always_ff @(posedge divider_clk) begin
    if (load) begin
      remainder <= numerator[50:16];
      digits    <= numerator[15:0];
    end else begin
      remainder <= next_remainder;
      digits    <= {digits[13:0], digit};
    end
  end

  assign quotient = digits;

endmodule
