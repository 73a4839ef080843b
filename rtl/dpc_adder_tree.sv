module dpc_adder_tree (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           valid,
  input  logic [319:0]   products,
  input  logic           partial_valid,
  output logic [23:0]    word_sum,
  output logic [26:0]    word_moment
);

  logic [22:0] odd_sum;
  logic [22:0] even_sum;
  logic [22:0] bit1_sum;
  logic [22:0] bit2_sum;
  logic [22:0] bit3_sum;
  logic        partial_clk;
  logic        sum_clk;

  function automatic logic [22:0] sum8(input logic [19:0] a0, input logic [19:0] a1,
                                       input logic [19:0] a2, input logic [19:0] a3,
                                       input logic [19:0] a4, input logic [19:0] a5,
                                       input logic [19:0] a6, input logic [19:0] a7);
    logic [20:0] p01;
    logic [20:0] p23;
    logic [20:0] p45;
    logic [20:0] p67;
    logic [21:0] p03;
    logic [21:0] p47;
    p01   = {1'b0, a0} + {1'b0, a1};
    p23   = {1'b0, a2} + {1'b0, a3};
    p45   = {1'b0, a4} + {1'b0, a5};
    p67   = {1'b0, a6} + {1'b0, a7};
    p03   = {1'b0, p01} + {1'b0, p23};
    p47   = {1'b0, p45} + {1'b0, p67};
    sum8  = {1'b0, p03} + {1'b0, p47};
  endfunction

  function automatic logic [19:0] lane(input int k);
    lane = products[20*k +: 20];
  endfunction

  dpc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  dpc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // sums over lane index bits
  always_ff @(posedge partial_clk) begin
    even_sum <= sum8(lane(0), lane(2), lane(4), lane(6), lane(8), lane(10), lane(12), lane(14));
    odd_sum  <= sum8(lane(1), lane(3), lane(5), lane(7), lane(9), lane(11), lane(13), lane(15));
    bit1_sum <= sum8(lane(2), lane(3), lane(6), lane(7), lane(10), lane(11), lane(14), lane(15));
    bit2_sum <= sum8(lane(4), lane(5), lane(6), lane(7), lane(12), lane(13), lane(14), lane(15));
    bit3_sum <= sum8(lane(8), lane(9), lane(10), lane(11), lane(12), lane(13), lane(14), lane(15));
  end

  // word sum M and lane moment K
  always_ff @(posedge sum_clk) begin
    word_sum    <= {1'b0, odd_sum} + {1'b0, even_sum};
    word_moment <= ({4'd0, odd_sum} + {3'd0, bit1_sum, 1'b0}) + ({2'd0, bit2_sum, 2'd0} + {1'd0, bit3_sum, 3'd0});
  end

endmodule
