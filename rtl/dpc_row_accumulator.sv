module dpc_row_accumulator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [2:0]  column [3],
  input  logic [23:0] word_sum,
  input  logic [26:0] word_moment,
  output logic [26:0] row_sum,
  output logic [29:0] row_moment,
  output logic [28:0] row_column_sum
);

  logic        row_clk;
  logic [2:0]  first;
  logic [26:0] column_product;

  dpc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : g_first
    assign first[copy] = (column[copy] == 3'd0);
  end

  // column times word sum, three shifted terms
  assign column_product = ({27{column[2][0]}} & {3'd0, word_sum}) + ({27{column[2][1]}} & {2'd0, word_sum, 1'b0}) + ({27{column[2][2]}} & {1'd0, word_sum, 2'd0});

  always_ff @(posedge row_clk) begin
    row_sum        <= (first[0] ? 27'd0 : row_sum) + {3'd0, word_sum};
    row_moment     <= (first[1] ? 30'd0 : row_moment) + {3'd0, word_moment};
    row_column_sum <= (first[2] ? 29'd0 : row_column_sum) + {2'd0, column_product};
  end

endmodule
