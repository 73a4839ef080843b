module dpc_adder_tree (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           valid,
  input  logic [319:0]   products,
  input  logic           group_valid,
  input  logic           pair_valid,
  output logic [23:0]    word_sum,
  output logic [26:0]    word_moment
);

  logic [21:0] group_sum [4];
  logic [22:0] group_moment [4];
  logic [22:0] pair_sum [2];
  logic [24:0] pair_moment [2];
  logic        group_clk;
  logic        pair_clk;
  logic        word_clk;

  function automatic logic [19:0] lane(input int k);
    lane = products[20*k +: 20];
  endfunction

  dpc_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  dpc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  dpc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // groups of four lanes, moment about the group's first lane
  always_ff @(posedge group_clk) begin
    for (int group = 0; group < 4; group++) begin
      group_sum[group]    <= 22'(lane(4*group)) + 22'(lane(4*group+1)) + 22'(lane(4*group+2)) + 22'(lane(4*group+3));
      group_moment[group] <= 23'(lane(4*group+1)) + 23'(lane(4*group+3)) + {2'd0, lane(4*group+2), 1'b0} + {2'd0, lane(4*group+3), 1'b0};
    end
  end

  // pairs of groups, the upper group four lanes further out
  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_sum[pair]    <= 23'(group_sum[2*pair]) + 23'(group_sum[2*pair+1]);
      pair_moment[pair] <= 25'(group_moment[2*pair]) + 25'(group_moment[2*pair+1]) + {1'd0, group_sum[2*pair+1], 2'd0};
    end
  end

  // word sum M and lane moment K
  always_ff @(posedge word_clk) begin
    word_sum    <= 24'(pair_sum[0]) + 24'(pair_sum[1]);
    word_moment <= 27'(pair_moment[0]) + 27'(pair_moment[1]) + {1'd0, pair_sum[1], 3'd0};
  end

endmodule
